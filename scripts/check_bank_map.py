#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.bank_map import (MACRO_WORDS, boundary_addresses, boundary_regions,  # noqa: E402
                            channel_address, edge_addresses)
from model.code import RATE_NAMES, get_code  # noqa: E402
from model.cycles import group_sizes  # noqa: E402
from model.decoder import get_decoder  # noqa: E402


class MapError(Exception):
    pass


# TABLE PARSING
def simple_tables(text):
    """Yield (caption, header, rows) for every simple table under a table directive."""
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\s*\.\. table::\s*(.*)", lines[index])
        if not match:
            index += 1
            continue
        caption = match.group(1).strip()
        index += 1
        while index < len(lines) and not lines[index].strip():
            index += 1
        rule = lines[index]
        if not re.fullmatch(r"\s*=+( +=+)*\s*", rule):
            raise MapError("table '%s' is not a simple table" % caption)
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", rule)]
        rules = 0
        rows = []
        while index < len(lines) and rules < 3:
            line = lines[index]
            if line.strip() == rule.strip():
                rules += 1
            elif line.strip():
                cells = []
                for number, (start, end) in enumerate(spans):
                    stop = len(line) if number == len(spans) - 1 else spans[number + 1][0]
                    cells.append(line[start:stop].strip())
                rows.append(cells)
            index += 1
        if rules != 3:
            raise MapError("table '%s' is not closed" % caption)
        yield caption, rows[0], rows[1:]


def span(text):
    match = re.fullmatch(r"(\d+)-(\d+)", text)
    if not match:
        raise MapError("range not understood: '%s'" % text)
    return int(match.group(1)), int(match.group(2))


def read_document(path):
    macros = {}
    rates = {}
    for caption, header, rows in simple_tables(path.read_text()):
        if header[0] == "macro":
            for cells in rows:
                name, group, lanes, parity = cells[:4]
                if name == "channel":
                    macros[name] = None
                    continue
                first, last = span(lanes)
                if parity not in ("even", "odd"):
                    raise MapError("macro %s: parity '%s'" % (name, parity))
                macros[name] = dict(group=int(group), lanes=range(first, last + 1),
                                    parity=0 if parity == "even" else 1)
        elif header[0] == "block":
            match = re.search(r"rate (\d/\d)", caption)
            if not match:
                raise MapError("table '%s' names no rate" % caption)
            blocks = []
            regions = {}
            for cells in rows:
                region = re.fullmatch(r"region (\d)", cells[0])
                if region:
                    regions[int(region.group(1))] = dict(words=span(cells[4]),
                                                         addresses=span(cells[5]))
                else:
                    blocks.append(dict(block=int(cells[0]), column=int(cells[1]),
                                       row=int(cells[2]), entry=cells[3],
                                       words=span(cells[4]), addresses=span(cells[5])))
            rates[match.group(1)] = dict(blocks=blocks, regions=regions)
    return macros, rates


# CHECKS
def macro_for(macros, lane, word):
    found = [name for name, m in macros.items()
             if m is not None and lane in m["lanes"] and m["parity"] == word & 1]
    if len(found) != 1:
        raise MapError("lane %d of word %d matches macros %s" % (lane, word, found))
    return found[0]


def within(value, limits):
    return limits[0] <= value <= limits[1]


def check_rate(rate, macros, table, errors):
    code = get_code(rate)
    blocks = table["blocks"]
    if [b["block"] for b in blocks] != list(range(len(code.stored))):
        errors.append("rate %s: table lists blocks %s" % (rate, [b["block"] for b in blocks]))
        return
    for row, block in zip(blocks, code.stored):
        if (row["column"], row["row"], row["entry"]) != (block.column, block.row, block.name):
            errors.append("rate %s block %d: table says column %d row %d %s"
                          % (rate, row["block"], row["column"], row["row"], row["entry"]))

    occupied = {}
    seen_words = {}
    seen_addresses = {}

    def place(kind, macro, address, lane):
        key = (macro, address, lane)
        if key in occupied:
            errors.append("rate %s: %s and %s share %s address %d lane %d"
                          % (rate, occupied[key], kind, macro, address, lane))
        occupied[key] = kind
        if address >= MACRO_WORDS:
            errors.append("rate %s: %s at %s address %d" % (rate, kind, macro, address))

    edges = edge_addresses(rate)
    if len(edges) != len(code.stored) * code.M:
        errors.append("rate %s: model gives %d edges" % (rate, len(edges)))
    for edge in edges:
        row = blocks[edge["block"]]
        kind = "block %d" % edge["block"]
        macro = macro_for(macros, edge["lane"], edge["word"])
        if macro != edge["macro"]:
            errors.append("rate %s %s: model uses %s, table gives %s"
                          % (rate, kind, edge["macro"], macro))
        if edge["address"] != edge["word"] >> 1:
            errors.append("rate %s %s: address %d of word %d"
                          % (rate, kind, edge["address"], edge["word"]))
        if not within(edge["word"], row["words"]):
            errors.append("rate %s %s: word %d outside %d-%d"
                          % (rate, kind, edge["word"], *row["words"]))
        if not within(edge["address"], row["addresses"]):
            errors.append("rate %s %s: %s address %d outside %d-%d"
                          % (rate, kind, macro, edge["address"], *row["addresses"]))
        seen_words.setdefault(kind, []).append(edge["word"])
        seen_addresses.setdefault(kind, []).append(edge["address"])
        place(kind, macro, edge["address"], edge["lane"])

    regions = table["regions"]
    if sorted(regions) != [0, 1]:
        errors.append("rate %s: boundary rows for regions %s" % (rate, sorted(regions)))
    for metric in boundary_addresses(rate):
        kind = "region %d" % metric["region"]
        region = regions.get(metric["region"])
        if region is None:
            continue
        macro = macro_for(macros, metric["lane"], metric["word"])
        if macro != metric["macro"]:
            errors.append("rate %s %s: model uses %s, table gives %s"
                          % (rate, kind, metric["macro"], macro))
        if not within(metric["word"], region["words"]):
            errors.append("rate %s %s: word %d outside %d-%d"
                          % (rate, kind, metric["word"], *region["words"]))
        if not within(metric["address"], region["addresses"]):
            errors.append("rate %s %s: %s address %d outside %d-%d"
                          % (rate, kind, macro, metric["address"], *region["addresses"]))
        seen_words.setdefault(kind, []).append(metric["word"])
        seen_addresses.setdefault(kind, []).append(metric["address"])
        place("%s %s(%d)" % (kind, metric["kind"], metric["window"]), macro,
              metric["address"], metric["lane"])

    # Ranges must be tight over the four macros and must not overlap.
    ranges = [("block %d" % r["block"], r) for r in blocks]
    ranges += [("region %d" % number, regions[number]) for number in sorted(regions)]
    for kind, row in ranges:
        words = seen_words.get(kind, [])
        addresses = seen_addresses.get(kind, [])
        if not words or (min(words), max(words)) != row["words"]:
            errors.append("rate %s %s: table words %d-%d, model uses %s"
                          % (rate, kind, *row["words"],
                             "%d-%d" % (min(words), max(words)) if words else "none"))
        if not addresses or (min(addresses), max(addresses)) != row["addresses"]:
            errors.append("rate %s %s: table addresses %d-%d, model uses %s"
                          % (rate, kind, *row["addresses"],
                             "%d-%d" % (min(addresses), max(addresses)) if addresses else "none"))
    ordered = sorted(ranges, key=lambda item: item[1]["addresses"][0])
    for (kind_a, a), (kind_b, b) in zip(ordered, ordered[1:]):
        if a["addresses"][1] >= b["addresses"][0]:
            errors.append("rate %s: %s and %s overlap" % (rate, kind_a, kind_b))

    # Channel bank, both halves
    places = set()
    for half in (0, 1):
        for position in range(code.n_sent):
            word, bits = channel_address(position, half)
            if word >= MACRO_WORDS or (word, bits) in places:
                errors.append("rate %s: channel position %d half %d at word %d"
                              % (rate, position, half, word))
            places.add((word, bits))

    return len(edges)


# WRAP GROUPS
def sides(offsets, size):
    """Split a group's offsets at the sub-block wrap."""
    first = offsets[0]
    before = [o for o in offsets if o >= first]
    after = [o for o in offsets if o < first]
    return [side for side in (before, after) if side]


def check_reads(rate, kind, words_by_side, errors):
    for words in words_by_side:
        distinct = sorted(set(words))
        if len(distinct) > 2 or (len(distinct) == 2 and distinct[1] - distinct[0] != 1):
            errors.append("rate %s %s: one side reads words %s" % (rate, kind, distinct))


def check_wrap_groups(rate, errors):
    """Each side of a group must read at most two adjacent words, one per macro."""
    code = get_code(rate)
    word_of = {}
    for edge in edge_addresses(rate):
        word_of[(edge["block"], edge["sub_block"] * code.Z + edge["offset"])] = edge["word"]
    groups = 0
    for index, block in enumerate(code.stored):
        if block.row == 1:
            continue
        for j in range(4):
            for group, count in enumerate(group_sizes(code)):
                checks = [j * code.Z + 12 * group + lane for lane in range(count)]
                positions = [int(block.pi[c]) for c in checks]
                offsets = [p % code.Z for p in positions]
                split = sides(offsets, code.Z)
                words = [[word_of[(index, p)] for p, o in zip(positions, offsets) if o in side]
                         for side in split]
                check_reads(rate, "block %d sub-block %d group %d" % (index, j, group),
                            words, errors)
                groups += 1
    decoder = get_decoder(rate)
    boundary = {(m["region"], m["kind"], m["window"]): m["word"]
                for m in boundary_addresses(rate)}
    for group, count in enumerate(group_sizes(code)):
        windows = [12 * group + lane for lane in range(count)]
        for k in range(5):
            positions = [int(decoder.chain[k][w]) for w in windows]
            offsets = [p % code.Z for p in positions]
            for block in (code.v5_identity, code.v5_pi1):
                words = [[word_of[(block, p)] for p, o in zip(positions, offsets) if o in side]
                         for side in sides(offsets, code.Z)]
                check_reads(rate, "window group %d a_%d" % (group, k), words, errors)
        for region in (0, 1):
            for kind, targets in (("forward", decoder.chain[4]),
                                  ("backward", decoder.predecessor)):
                offsets = [int(targets[w]) for w in windows]
                words = [[boundary[(region, kind, o)] for o in side]
                         for side in sides(offsets, code.Z)]
                check_reads(rate, "window group %d %s region %d" % (group, kind, region),
                            words, errors)
        groups += 1
    return groups


# BOUNDARY PASSES
def check_passes(rate, errors, passes=3):
    """Every boundary metric read in a pass must come from the pass before."""
    code = get_code(rate)
    decoder = get_decoder(rate)
    place = {(m["region"], m["kind"], m["window"]): (m["macro"], m["address"], m["lane"])
             for m in boundary_addresses(rate)}
    writer = {}
    for iteration in range(1, passes + 1):
        read, written = boundary_regions(iteration)
        for group, count in enumerate(group_sizes(code)):
            windows = range(12 * group, 12 * group + count)
            if iteration > 1:
                for kind in ("forward", "backward"):
                    for window in windows:
                        found = writer.get(place[(read, kind, window)])
                        if found != iteration - 1:
                            errors.append("rate %s iteration %d group %d: %s metric of "
                                          "window %d was written in iteration %s"
                                          % (rate, iteration, group, kind, window, found))
            for window in windows:
                writer[place[(written, "forward", int(decoder.chain[4][window]))]] = iteration
                writer[place[(written, "backward", int(decoder.predecessor[window]))]] = iteration


# CORRUPTED MAPS
# Each one changes the tables after they are read, so that a run shows the
# check failing on a wrong map.
CORRUPTIONS = {
    "swap-macros": "lanes of g0_odd and g1_odd swapped",
    "swap-blocks": "ranges of blocks 8 and 9 (v5's I and Pi1 of row 1) swapped at rate 1/2",
    "shift-region": "region 1 moved up by one word and one macro address at rate 4/5",
}


def corrupt(kind, macros, rates):
    try:
        if kind == "swap-macros":
            first, second = macros["g0_odd"], macros["g1_odd"]
            for key in ("group", "lanes"):
                first[key], second[key] = second[key], first[key]
        elif kind == "swap-blocks":
            blocks = rates["1/2"]["blocks"]
            for key in ("words", "addresses"):
                blocks[8][key], blocks[9][key] = blocks[9][key], blocks[8][key]
        elif kind == "shift-region":
            region = rates["4/5"]["regions"][1]
            for key in ("words", "addresses"):
                region[key] = (region[key][0] + 1, region[key][1] + 1)
    except (KeyError, IndexError, TypeError) as error:
        raise MapError("cannot corrupt the map with %s: %s is missing" % (kind, error))
    print("corrupted map: %s" % CORRUPTIONS[kind])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document", nargs="?", type=pathlib.Path,
                        default=ROOT / "doc" / "bank_map.rst")
    parser.add_argument("--corrupt", choices=sorted(CORRUPTIONS),
                        help="check a wrongly changed copy of the tables, which must fail")
    arguments = parser.parse_args()
    errors = []
    try:
        macros, rates = read_document(arguments.document)
        if arguments.corrupt:
            corrupt(arguments.corrupt, macros, rates)
        edge_macros = [name for name, m in macros.items() if m is not None]
        if len(edge_macros) != 4 or "channel" not in macros:
            raise MapError("macro table lists %s" % sorted(macros))
        for name in edge_macros:
            m = macros[name]
            if m["group"] != m["lanes"][0] // 6:
                errors.append("macro %s: lane group %d with lanes %d-%d"
                              % (name, m["group"], m["lanes"][0], m["lanes"][-1]))
        for rate in RATE_NAMES:
            if rate not in rates:
                raise MapError("no table for rate %s" % rate)
            count = check_rate(rate, macros, rates[rate], errors)
            groups = check_wrap_groups(rate, errors)
            check_passes(rate, errors)
            print("rate %s: %d edges and %d groups checked" % (rate, count, groups))
    except (OSError, ValueError, IndexError, MapError) as error:
        errors.append(str(error))
    for error in errors[:20]:
        print("FAIL: %s" % error)
    if len(errors) > 20:
        print("FAIL: %d more" % (len(errors) - 20))
    print("bank map FAILED, %d errors" % len(errors) if errors else "bank map passed")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
