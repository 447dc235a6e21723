"""Deliberate test bug: STATUS.input_pending ignores the FIFO's words and rises one clk cycle late."""

import sys

path = sys.argv[1]
text = open(path).read()
line = "assign input_pending = !read_flush && (!read_empty || beat_valid);"
if text.count(line) != 1:
    sys.exit(f"{path}: the input_pending assignment is not there exactly once")
open(path, "w").write(text.replace(line, "assign input_pending = !read_flush && beat_valid;"))
print(f"{path}: input_pending now follows the beat registers alone")
