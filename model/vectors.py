import argparse
import pathlib
import sys

import numpy as np

from model.channel import quantize, random_frame, raw_errors
from model.code import INFO_BITS, RATE_NAMES, RATES, get_code
from model.decoder import Settings, decode

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
OUTPUT_BEATS = INFO_BITS // 32
V3_ERRORS = (5, 100, 301, 302, 777, 1000)
V3_ERROR_VALUE = 3
# Two weak errors in column 0 of rate 1/2 leave exactly two unsatisfied checks
# in one lane group of each of rows 2 and 3 after the first iteration. They sit
# in lanes 0 and 1, then 5 and 6.
PAIR_ERRORS = ((0, 1), (17, 18))
PAIR_ERROR_VALUE = 2

# CASES
# name, seed, settings labels, expected outcome, frames as (rate, Eb/N0)
# with None for a noise-free frame
CASES = [
    ("r12", 11, ["i10o1e1", "i10o1e0"], "decode", [("1/2", 3.5)] * 3),
    ("r23", 12, ["i10o1e1", "i10o1e0"], "decode", [("2/3", 3.5)] * 3),
    ("r45", 13, ["i10o1e1", "i10o1e0"], "decode", [("4/5", 4.5)] * 3),
    ("workload", 14, ["i10o1e0", "i10o1e1"], "decode",
     [("1/2", 3.5)] * 8 + [("2/3", 3.5)] * 2 + [("4/5", 4.5)] * 2),
    ("v3err", 15, ["i10o1e1"], "decode", [("1/2", None)] * 2),
    ("settings", 16, ["i10o1e1", "i3o2e0", "i20o0e0", "i1o1e0"], "any",
     [("1/2", 3.5)] * 4),
    ("noisy", 17, ["i10o1e1"], "fail", [("1/2", 1.0)] * 2),
    ("checkpair", 18, ["i10o1e1"], "decode", [("1/2", None)] * 2),
]


def input_beats(rate, soft):
    code = get_code(rate)
    nibbles = (np.asarray(soft, dtype=np.int64) & 0xF).reshape(-1, 8)
    beats = nibbles @ (1 << (4 * np.arange(8, dtype=np.int64)))
    lines = []
    for index, data in enumerate(beats):
        last = int(index == len(beats) - 1)
        user = (code.rate_code << 1) | int(index == 0)
        lines.append("%09x" % ((last << 35) | (user << 32) | int(data)))
    return lines


def output_beats(result):
    words = result.bits.reshape(OUTPUT_BEATS, 32).astype(np.int64)
    data = words @ (1 << np.arange(32, dtype=np.int64))
    user = (int(result.parity_good) << 5) | result.iterations
    lines = []
    for index, word in enumerate(data):
        last = int(index == OUTPUT_BEATS - 1)
        lines.append("%010x" % ((last << 38) | (user << 32) | int(word)))
    return lines


def v3_error_frame(code, rng):
    info, codeword, soft = random_frame(code, None, rng)
    for index in V3_ERRORS:
        position = code.v3 * code.M + index
        soft[position] = V3_ERROR_VALUE if codeword[position] else -V3_ERROR_VALUE
    return info, codeword, soft


# The frame is all zeros, because only then are the punctured bits right
# after the first iteration, when their decisions come from zero totals.
def pair_error_frame(code, positions):
    info = np.zeros(INFO_BITS, dtype=np.uint8)
    codeword = code.encode(info)
    soft = quantize(1.0 - 2.0 * codeword[:code.n_sent])
    soft[list(positions)] = -PAIR_ERROR_VALUE
    return info, codeword, soft


def build_case(name, seed, labels, expect, frames):
    rng = np.random.default_rng(seed)
    inputs = []
    outputs = {label: [] for label in labels}
    for number, (rate, ebn0) in enumerate(frames):
        code = get_code(rate)
        if name == "v3err":
            info, codeword, soft = v3_error_frame(code, rng)
        elif name == "checkpair":
            info, codeword, soft = pair_error_frame(code, PAIR_ERRORS[number])
        else:
            info, codeword, soft = random_frame(code, ebn0, rng)
        inputs += input_beats(rate, soft)
        for label in labels:
            result = decode(rate, soft, Settings.parse(label))
            outputs[label] += output_beats(result)
            good = bool(result.parity_good) and np.array_equal(result.bits, info)
            errors = int(np.count_nonzero(result.bits != info))
            print("%-8s frame %2d rate %s %-7s raw errors %4d decoded errors %4d "
                  "iterations %2d parity %s"
                  % (name, number, rate, label, raw_errors(code, codeword, soft),
                     errors, result.iterations,
                     "good" if result.parity_good else "bad"))
            first = label == labels[0]
            if first and expect == "decode" and not good:
                raise SystemExit("%s frame %d does not decode" % (name, number))
            if first and expect == "fail" and result.parity_good:
                raise SystemExit("%s frame %d decodes" % (name, number))
    return inputs, outputs


def manifest_line(name, seed, labels, frames, beats):
    rates = []
    levels = []
    for rate, ebn0 in frames:
        if rate not in rates:
            rates.append(rate)
            levels.append("inf" if ebn0 is None else "%.1f" % ebn0)
    return "%s %s %d %d %s %s %d" % (name, ",".join(rates), len(frames), beats,
                                     ",".join(labels), ",".join(levels), seed)


def generate(directory):
    directory.mkdir(parents=True, exist_ok=True)
    manifest = []
    for name, seed, labels, expect, frames in CASES:
        inputs, outputs = build_case(name, seed, labels, expect, frames)
        (directory / ("%s.in.hex" % name)).write_text("\n".join(inputs) + "\n")
        for label, lines in outputs.items():
            path = directory / ("%s_%s.out.hex" % (name, label))
            path.write_text("\n".join(lines) + "\n")
        manifest.append(manifest_line(name, seed, labels, frames, len(inputs)))
    (directory / "manifest.txt").write_text("\n".join(manifest) + "\n")


# CHECK
def read_hex(path, digits):
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if len(text) != digits:
            raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
        values.append(int(text, 16))
    return values


def split_frames(path, beats):
    frames = []
    index = 0
    while index < len(beats):
        user = (beats[index] >> 32) & 0x7
        if not user & 1:
            raise ValueError("%s: beat %d does not start a frame" % (path, index))
        rate = RATE_NAMES[user >> 1]
        code = get_code(rate)
        count = code.n_sent // 8
        frame = beats[index:index + count]
        if len(frame) != count:
            raise ValueError("%s: frame at beat %d is short" % (path, index))
        for offset, beat in enumerate(frame):
            last = beat >> 35
            user = (beat >> 32) & 0x7
            if last != (offset == count - 1) or (user >> 1) != RATES[rate]["code"] \
                    or (user & 1) != (offset == 0):
                raise ValueError("%s: bad side band at beat %d" % (path, index + offset))
        nibbles = np.array([(beat >> (4 * i)) & 0xF for beat in frame for i in range(8)])
        soft = np.where(nibbles >= 8, nibbles - 16, nibbles)
        frames.append((rate, soft))
        index += count
    return frames


def check(directory):
    failures = 0
    compared = 0
    manifest = directory / "manifest.txt"
    for line in manifest.read_text().splitlines():
        fields = line.split()
        if len(fields) != 7:
            raise ValueError("manifest line not understood: %s" % line)
        name, rates, frame_count, beat_count, labels = fields[:5]
        beats = read_hex(directory / ("%s.in.hex" % name), 9)
        if len(beats) != int(beat_count):
            raise ValueError("%s: %d beats, manifest says %s" % (name, len(beats), beat_count))
        frames = split_frames(name, beats)
        if len(frames) != int(frame_count):
            raise ValueError("%s: %d frames, manifest says %s" % (name, len(frames), frame_count))
        if sorted({rate for rate, _ in frames}) != sorted(rates.split(",")):
            raise ValueError("%s: rates differ from manifest" % name)
        for label in labels.split(","):
            expected = read_hex(directory / ("%s_%s.out.hex" % (name, label)), 10)
            produced = []
            for rate, soft in frames:
                produced += [int(text, 16) for text in
                             output_beats(decode(rate, soft, Settings.parse(label)))]
            if len(expected) != len(produced):
                print("FAIL %s %s: %d output beats, model gives %d"
                      % (name, label, len(expected), len(produced)))
                failures += 1
                continue
            for beat, (want, got) in enumerate(zip(expected, produced)):
                if want != got:
                    print("FAIL %s %s: beat %d file %010x model %010x"
                          % (name, label, beat, want, got))
                    failures += 1
                    break
            else:
                print("ok   %s %s: %d frames" % (name, label, len(frames)))
            compared += 1
    if compared == 0:
        print("FAIL: no case compared")
        failures += 1
    print("%d passed, %d failed" % (compared - failures, failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("--dir", type=pathlib.Path, default=CASES_DIR)
    arguments = parser.parse_args()
    if arguments.action == "generate":
        generate(arguments.dir)
    else:
        try:
            ok = check(arguments.dir)
        except (OSError, ValueError) as error:
            print("FAIL: %s" % error)
            ok = False
        sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
