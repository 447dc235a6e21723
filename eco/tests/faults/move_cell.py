"""Deliberate test bug: moves one logic cell of a DEF two sites east, in place."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
components = text.index("\nCOMPONENTS ")
pattern = re.compile(r"(- u_register_file\.\S+ sg13g2_\w+\s+\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))")
match = pattern.search(text, components)
if match is None:
    sys.exit("no register file cell in the DEF's components")
moved = f"{match.group(1)}{int(match.group(2)) + 960} {match.group(3)}{match.group(4)}"
print(f"moved: {match.group(0)} -> {moved}")
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
