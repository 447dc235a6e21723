import argparse
import functools
import pathlib
import re
from collections import defaultdict

from model.bank_map import boundary_regions, boundary_word, edge_word
from model.code import RATE_NAMES, get_code
from model.decoder import get_decoder

# SCHEDULE CONSTANTS
WALKER_FILL = 4             # walker start to its first read
PHASE_TURN = 2              # last read of a sweep to the start of the next phase
READ_LATENCY = 5            # read request to node unit input or accumulator slot
NODE_LATENCY = 2            # last input of a group to its first output
WRITE_REGISTER = 1          # node or accumulator output to the bank write register
CHANNEL_LATENCY = 3         # accumulator channel request to its data
ACCUMULATOR_SLOTS = 2       # window groups read ahead of the compute
ACCUMULATOR_STEPS = 8       # four recursion steps, four decision steps
PARITY_LATENCY = 2          # backward step to its row-1 parity at the parity count
ITERATION_BOUND = 1400


def group_sizes(code):
    return [min(12, code.Z - 12 * group) for group in range(code.W)]


def split_at_wrap(positions, size):
    """Split a group's positions where their offsets pass the end of the sub-block."""
    first = positions[0] % size
    head = [p for p in positions if p % size >= first]
    tail = [p for p in positions if p % size < first]
    return [side for side in (head, tail) if side]


def block_accesses(code, block, positions):
    return [frozenset(edge_word(code, block, p) for p in side)
            for side in split_at_wrap(positions, code.Z)]


# SWEEP ACCESSES
# A group is the list of word sets that its accesses touch, in read order.
# Its writes go to the same words in the same order.
def variable_groups(code):
    groups = []
    for column in range(code.columns):
        blocks = [i for i, b in enumerate(code.stored) if b.column == column]
        if not blocks:
            continue
        for sub_block in range(4):
            for group in range(code.W):
                position = sub_block * code.Z + 12 * group
                groups.append([frozenset([edge_word(code, block, position)])
                               for block in blocks])
    return groups


def check_groups(code):
    groups = []
    for row in (2, 3):
        blocks = [i for i, b in enumerate(code.stored) if b.row == row]
        for sub_block in range(4):
            for group, size in enumerate(group_sizes(code)):
                checks = [sub_block * code.Z + 12 * group + lane for lane in range(size)]
                accesses = []
                for block in blocks:
                    positions = [int(code.stored[block].pi[c]) for c in checks]
                    accesses += block_accesses(code, block, positions)
                groups.append(accesses)
    return groups


# ACCUMULATOR ACCESSES
def accumulator_groups(code, iteration):
    decoder = get_decoder(code.rate)
    chain = decoder.chain
    identity = code.v5_identity
    pi1 = code.v5_pi1
    read_region, write_region = boundary_regions(iteration)
    groups = []
    for group, size in enumerate(group_sizes(code)):
        windows = list(range(12 * group, 12 * group + size))

        def metrics(region, kind, targets):
            offsets = [int(targets[w]) for w in windows]
            return [frozenset(boundary_word(code, region, kind, o) for o in side)
                    for side in split_at_wrap(offsets, code.Z)]

        def edges(block, k):
            return block_accesses(code, block, [int(chain[k][w]) for w in windows])

        reads = metrics(read_region, "forward", range(code.Z))
        reads += metrics(read_region, "backward", range(code.Z))
        for block, k in ((identity, 0), (identity, 1), (identity, 2), (identity, 3),
                         (pi1, 4)):
            reads += edges(block, k)

        channel = [len({int(chain[k][w]) // 8 for w in windows}) for k in range(4)]

        # f_k is formed in step k and b_k in step 3 - k
        items = [(("f", 0), edges(pi1, 1)),
                 (("f", 1), edges(pi1, 2)),
                 (("f", 2), edges(pi1, 3)),
                 (("f", 3), metrics(write_region, "forward", chain[4])),
                 (("f", 3), edges(pi1, 4)),
                 (("b", 3), edges(identity, 3)),
                 (("b", 2), edges(identity, 2)),
                 (("b", 1), edges(identity, 1)),
                 (("b", 0), metrics(write_region, "backward", decoder.predecessor)),
                 (("b", 0), edges(identity, 0))]
        writes = []
        for index, (value, accesses) in enumerate(items):
            final = all(other != value for other, _ in items[index + 1:])
            for number, words in enumerate(accesses):
                writes.append((value, words, final and number == len(accesses) - 1))
        groups.append(dict(reads=reads, channel=channel, writes=writes))
    return groups


# SWEEP TIMING
def sweep(groups, start, bank_writes, previous_last=None, previous_size=0):
    """One read a cycle, held by a write to the same word or by group spacing."""
    cycle = start + WALKER_FILL
    spacing = 0
    collisions = 0
    reads = 0
    for group in groups:
        for index, words in enumerate(group):
            last = index == len(group) - 1
            while True:
                if words & bank_writes[cycle]:
                    collisions += 1
                elif last and previous_last is not None and cycle < previous_last + previous_size:
                    spacing += 1
                else:
                    break
                cycle += 1
            reads += 1
            cycle += 1
        read_last = cycle - 1
        first_write = read_last + READ_LATENCY + NODE_LATENCY + WRITE_REGISTER
        for index, words in enumerate(group):
            bank_writes[first_write + index] |= words
        previous_last = read_last
        previous_size = len(group)
    return dict(reads=reads, last_read=previous_last, last_size=previous_size,
                last_write=previous_last + READ_LATENCY + NODE_LATENCY
                + WRITE_REGISTER + previous_size - 1,
                spacing=spacing, collisions=collisions)


# ACCUMULATOR TIMING
def accumulator(code, iteration, start, sweep_last_write, bank_writes):
    """Cycle by cycle: reads, channel fetch, compute and writes of the window groups."""
    groups = accumulator_groups(code, iteration)
    reads = [(g, words, i == len(group["reads"]) - 1)
             for g, group in enumerate(groups) for i, words in enumerate(group["reads"])]
    fetches = [(g, k == 3 and i == words - 1)
               for g, group in enumerate(groups)
               for k, words in enumerate(group["channel"]) for i in range(words)]
    writes = [(g,) + write for g, group in enumerate(groups) for write in group["writes"]]

    edges_ready = {}
    channel_ready = {}
    pending = set()
    request = None
    next_read = next_fetch = next_write = 0
    compute_group = compute_step = 0
    collisions = 0
    last_write = None
    parity = []
    cycle = start + 1
    while next_write < len(writes):
        if cycle > start + 100 * len(writes):
            raise RuntimeError("accumulator of rate %s does not finish" % code.rate)

        # Read request register to the banks
        issued = False
        if request is not None:
            group, words, last = request
            if words & bank_writes[cycle]:
                collisions += 1
            else:
                issued = True
                request = None
                if last:
                    edges_ready[group] = cycle + READ_LATENCY + 1
        if next_read < len(reads) and (request is None or issued):
            if reads[next_read][0] < compute_group + ACCUMULATOR_SLOTS:
                request = reads[next_read]
                next_read += 1

        # Channel words
        if next_fetch < len(fetches):
            group, last = fetches[next_fetch]
            if group < compute_group + ACCUMULATOR_SLOTS:
                next_fetch += 1
                if last:
                    channel_ready[group] = cycle + CHANNEL_LATENCY + 1

        # Compute
        formed = set()
        advance = False
        if compute_group < len(groups):
            ready = (edges_ready.get(compute_group, cycle + 1) <= cycle
                     and channel_ready.get(compute_group, cycle + 1) <= cycle)
            if compute_step < 4:
                value = ("f", compute_step)
            else:
                value = ("b", ACCUMULATOR_STEPS - 1 - compute_step)
            if ready and value not in pending:
                formed = {value}
                advance = True
                if compute_step >= 4:
                    parity.append(cycle + PARITY_LATENCY)

        # Writes, after the sweep's last write
        written = set()
        if cycle + WRITE_REGISTER > sweep_last_write:
            _, value, words, final = writes[next_write]
            if value in pending:
                bank_writes[cycle + WRITE_REGISTER] |= words
                last_write = cycle
                next_write += 1
                if final:
                    written.add(value)

        pending = (pending - written) | formed
        if advance:
            compute_step += 1
            if compute_step == ACCUMULATOR_STEPS:
                compute_step = 0
                compute_group += 1
        cycle += 1
    return dict(last_write=last_write, collisions=collisions, parity=tuple(parity),
                reads=len(reads), writes=len(writes), fetches=len(fetches))


# ITERATION
@functools.lru_cache(maxsize=None)
def count(rate, iteration=2):
    code = get_code(rate)
    bank_writes = defaultdict(set)

    variable = sweep(variable_groups(code), 0, bank_writes)
    check_start = variable["last_read"] + PHASE_TURN
    check = sweep(check_groups(code), check_start, bank_writes,
                  variable["last_read"], variable["last_size"] + WALKER_FILL)
    accumulator_start = check["last_read"] + PHASE_TURN
    recursion = accumulator(code, iteration, accumulator_start,
                            check["last_write"], bank_writes)
    end = recursion["last_write"] + 2

    phases = dict(variable=check_start,
                  check=accumulator_start - check_start,
                  accumulator=end - accumulator_start,
                  end=1)
    return dict(rate=rate, **phases, total=sum(phases.values()),
                variable_reads=variable["reads"], check_reads=check["reads"],
                accumulator_reads=recursion["reads"],
                accumulator_writes=recursion["writes"],
                spacing=variable["spacing"] + check["spacing"],
                collisions=variable["collisions"] + check["collisions"]
                + recursion["collisions"],
                parity=recursion["parity"], bound=ITERATION_BOUND)


def wrap_counts(code):
    """Check-sweep block groups, those that cross a wrap, and those that a
    single select would read from three words."""
    groups = crossing = three_words = 0
    for block in code.stored:
        if block.row == 1:
            continue
        for sub_block in range(4):
            for group, size in enumerate(group_sizes(code)):
                checks = [sub_block * code.Z + 12 * group + lane for lane in range(size)]
                offsets = [int(block.pi[c]) % code.Z for c in checks]
                groups += 1
                crossing += len(split_at_wrap(offsets, code.Z)) == 2
                three_words += len({o // 12 for o in offsets}) == 3
    return groups, crossing, three_words


# TABLES
PHASE_COLUMNS = [("rate", "rate"), ("variable", "variable"), ("check", "check"),
                 ("accumulator", "accumulator"), ("end", "end"),
                 ("total", "iteration"), ("spacing", "spacing stalls"),
                 ("collisions", "collision stalls")]

ACCESS_COLUMNS = ["rate", "check block groups", "groups crossing a wrap",
                  "three-word groups", "check reads", "accumulator reads",
                  "accumulator writes"]


def access_rows():
    rows = []
    for rate in RATE_NAMES:
        counted = count(rate)
        rows.append([rate, *wrap_counts(get_code(rate)), counted["check_reads"],
                     counted["accumulator_reads"], counted["accumulator_writes"]])
    return rows


def phase_rows():
    rows = []
    for rate in RATE_NAMES:
        counted = count(rate)
        rows.append([counted[key] for key, _ in PHASE_COLUMNS])
    return rows


def text_table(titles, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(titles, *rows)]
    lines = ["  ".join(str(cell).rjust(w) for cell, w in zip(titles, widths))]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(w) for cell, w in zip(row, widths)))
    return "\n".join(lines)


def list_table(titles, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [titles] + rows:
        for index, cell in enumerate(row):
            text = "{:,}".format(cell) if isinstance(cell, int) else str(cell)
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines)


def table():
    return text_table([title for _, title in PHASE_COLUMNS], phase_rows())


# COMPARISON WITH THE CORE TESTBENCH
TESTBENCH_PHASES = re.compile(
    r"rate (\d): (\d+) iterations, (\d+) cycles an iteration: variable (\d+) "
    r"check (\d+) accumulator (\d+) other (\d+)$")
TESTBENCH_STALLS = re.compile(
    r"rate (\d): stalls an iteration: group spacing (\d+), "
    r"read-write collision (\d+), walker fill (\d+)$")


def compare(path):
    measured = {}
    for line in path.read_text().splitlines():
        if not line.startswith("rate "):
            continue
        phases = TESTBENCH_PHASES.match(line)
        stalls = TESTBENCH_STALLS.match(line)
        if phases:
            rate = RATE_NAMES[int(phases.group(1))]
            figures = [int(x) for x in phases.groups()[2:]]
            measured.setdefault(rate, {}).update(
                zip(("total", "variable", "check", "accumulator", "end"), figures))
        elif stalls:
            rate = RATE_NAMES[int(stalls.group(1))]
            measured.setdefault(rate, {}).update(
                spacing=int(stalls.group(2)), collisions=int(stalls.group(3)))
        else:
            raise ValueError("line not understood: %s" % line)

    failures = 0
    for rate in RATE_NAMES:
        counted = count(rate)
        if len(measured.get(rate, {})) != 7:
            print("FAIL rate %s: no complete figures in %s" % (rate, path))
            failures += 1
            continue
        for key, title in PHASE_COLUMNS[1:]:
            same = measured[rate][key] == counted[key]
            failures += not same
            print("%s rate %s %s: model %d, testbench %d"
                  % ("ok  " if same else "FAIL", rate, title, counted[key],
                     measured[rate][key]))
    print("%d failed" % failures)
    return failures


# ROW-1 PARITY FOR THE CORE TESTBENCH
# One block of 64 words for each rate code and written region, at
# 64 * (2 * rate + region): the number of parity words of the iteration,
# then the cycle of each, counted from the iteration's first cycle.
PARITY_BLOCK = 64


def write_parity(path):
    lines = []
    for code, rate in enumerate(RATE_NAMES):
        for region in (0, 1):
            cycles = count(rate, 2 - region)["parity"]
            if len(cycles) >= PARITY_BLOCK:
                raise ValueError("rate %s has %d parity words" % (rate, len(cycles)))
            lines.append("// rate %s, region %d written" % (rate, region))
            lines.append("@%x" % (PARITY_BLOCK * (2 * code + region)))
            lines += ["%04x" % value for value in (len(cycles),) + cycles]
            print("rate %s region %d: %d parity words, cycles %d to %d"
                  % (rate, region, len(cycles), cycles[0], cycles[-1]))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("--compare", type=pathlib.Path)
    parser.add_argument("--parity", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.parity:
        write_parity(arguments.parity)
        return
    if arguments.compare:
        try:
            failures = compare(arguments.compare)
        except (OSError, ValueError, IndexError) as error:
            print("FAIL: %s" % error)
            failures = 1
        raise SystemExit(1 if failures else 0)
    if arguments.rst:
        print(list_table([title for _, title in PHASE_COLUMNS], phase_rows()))
        print()
        print(list_table(ACCESS_COLUMNS, access_rows()))
        return
    print(table())
    print()
    print(text_table(ACCESS_COLUMNS, access_rows()))
    worst = max(row[5] for row in phase_rows())
    if worst > ITERATION_BOUND:
        print("FAIL: %d cycles per iteration exceeds %d" % (worst, ITERATION_BOUND))
        raise SystemExit(1)
    print("worst %d cycles per iteration, bound %d" % (worst, ITERATION_BOUND))


if __name__ == "__main__":
    main()
