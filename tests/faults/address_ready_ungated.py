"""Deliberate test bug: s_axil_awready ignores the synchronized axil_rst_n and falls one axil_clk edge late."""

import sys

path = sys.argv[1]
text = open(path).read()
line = "assign s_axil_awready = address_ready && axil_rst_n;"
if text.count(line) != 1:
    sys.exit(f"{path}: the s_axil_awready assignment is not there exactly once")
open(path, "w").write(text.replace(line, "assign s_axil_awready = address_ready;"))
print(f"{path}: s_axil_awready now ignores the synchronized axil_rst_n")
