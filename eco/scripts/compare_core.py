"""Compares the partition in two top-level GDS files, and its view files with a list of their checksums."""

import argparse
import hashlib
import sys

import klayout.db as kdb


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def partition(path, name):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"compare core: no cell {name} in {path}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_gds", help="top-level GDS of the release before")
    parser.add_argument("gds", help="top-level GDS after the change")
    parser.add_argument("--cell", default="ldpc_core")
    parser.add_argument("--views", required=True, help="sha256sum list of the partition's views, written before the change")
    args = parser.parse_args()
    failures = 0

    # LAYOUT
    # The partition's cell and every cell below it, shape by shape.
    reference_layout, reference_cell = partition(args.reference_gds, args.cell)
    layout, cell = partition(args.gds, args.cell)
    same = kdb.LayoutDiff().compare(reference_cell, cell, kdb.LayoutDiff.Silent)
    print(f"compare core: {args.cell} in {args.gds} {'equals' if same else 'differs from'} {args.reference_gds}")
    failures += not same

    # VIEWS
    count = 0
    for line in open(args.views):
        if not line.strip():
            continue
        expected, path = line.split(maxsplit=1)
        path = path.strip().lstrip("*")
        actual = digest(path)
        count += 1
        if actual != expected:
            print(f"compare core: {path} changed")
            failures += 1
    if count == 0:
        print(f"compare core: {args.views} lists no view")
        failures += 1
    print(f"compare core: {count} views checked, {failures} differences")
    sys.exit(1 if failures else 0)


main()
