"""Deliberate test bug: s_axis_tready ignores the synchronized dmd_rst_n and falls one dmd_clk edge late."""

import sys

path = sys.argv[1]
text = open(path).read()
line = "assign s_axis_tready = write_ready && core_rst_n_at_write && dmd_rst_n;"
if text.count(line) != 1:
    sys.exit(f"{path}: the s_axis_tready assignment is not there exactly once")
open(path, "w").write(text.replace(line, "assign s_axis_tready = write_ready && core_rst_n_at_write;"))
print(f"{path}: s_axis_tready now ignores the synchronized dmd_rst_n")
