"""Counts the cells that a layout added, removed, moved or resized against its start, from the components of two DEF files."""

import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"compare cells: no COMPONENTS section in {path}")
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    if not cells:
        sys.exit(f"compare cells: no component read from {path}")
    return cells


start = components(sys.argv[1])
final = components(sys.argv[2])
added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
common = set(start) & set(final)
resized = sorted(name for name in common if start[name][0] != final[name][0])
moved = sorted(name for name in common if start[name][1] != final[name][1])
print(f"compare cells: {len(start)} cells at the start, {len(added)} added, {len(removed)} removed, "
      f"{len(resized)} resized, {len(moved)} moved or replaced")
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    for name in names[:20]:
        print(f"compare cells: {label} {name}")
sys.exit(1 if added or removed or resized or moved else 0)
