"""Deliberate test bug: the clk reset synchronizer samples rst_n again, so the clk domain can enter reset before s_axis_tready falls."""

import sys

path = sys.argv[1]
text = open(path).read()
line = "    .rst_n_in    (core_rst_n_at_input),"
if text.count(line) != 1:
    sys.exit(f"{path}: the clk reset synchronizer's input is not there exactly once")
open(path, "w").write(text.replace(line, "    .rst_n_in    (rst_n),"))
print(f"{path}: the clk reset synchronizer now samples rst_n")
