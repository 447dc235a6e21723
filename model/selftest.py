import pathlib
import re
import sys
import traceback

import numpy as np

from model import cycles
from model.bank_map import boundary_addresses, boundary_regions, edge_addresses
from model.channel import quantize, random_frame
from model.code import INFO_BITS, RATE_NAMES, get_code
from model.decoder import Settings, decode, min_pair, sat5
from model.registers import READ_ONLY, REVISION_ADDRESS, REVISION_MAJOR, REVISION_MINOR

EXPECTED = {
    "1/2": dict(blocks=15, edges=7680, sent=2048, words=616),
    "2/3": dict(blocks=23, edges=5888, sent=1536, words=528),
    "4/5": dict(blocks=39, edges=4992, sent=1280, words=456),
}


def test_counts():
    for rate in RATE_NAMES:
        code = get_code(rate)
        expected = EXPECTED[rate]
        assert len(code.blocks) == expected["blocks"], rate
        assert len(code.blocks) * code.M == expected["edges"], rate
        # Overlapping permutations would cancel in the XOR and lose edges.
        assert int(code.parity_matrix().sum()) == expected["edges"], rate
        assert code.n_sent == expected["sent"], rate
        assert code.v3 * code.M == INFO_BITS, rate
        assert 4 * code.W * len(code.stored) == expected["words"], rate


def test_syndrome():
    rng = np.random.default_rng(1)
    for rate in RATE_NAMES:
        code = get_code(rate)
        H = code.parity_matrix().astype(np.int64)
        for _ in range(2):
            info, codeword, _ = random_frame(code, None, rng)
            assert np.array_equal(codeword[:INFO_BITS], info), rate
            assert not ((H @ codeword) % 2).any(), rate
        wrong = codeword.copy()
        wrong[INFO_BITS + 7] ^= 1
        assert ((H @ wrong) % 2).any(), rate


def test_arithmetic():
    assert list(sat5(np.array([-40, -15, 0, 15, 40]))) == [-15, -15, 0, 15, 15]
    assert list(min_pair(np.array([3, -3, 0, -7]), np.array([-5, -2, -4, -8]))) \
        == [-3, 2, 0, 7]
    assert list(quantize(np.array([-2.0, -0.25, 0.0, 0.1, 1.2]))) == [-8, -1, 0, 1, 7]
    assert Settings.parse("i10o1e1") == Settings(10, 1, True)
    for label in ("i0o1e1", "i32o1e1", "i10o4e1", "i10o1e2", "i010o1e1"):
        try:
            Settings.parse(label)
        except ValueError:
            continue
        raise AssertionError("accepted %s" % label)


def test_noise_free():
    # A noise-free frame stops after two iterations. In the first one every
    # punctured v5 node has a zero total, so its decision is 0 and the parity
    # check fails wherever v5 carries a 1.
    rng = np.random.default_rng(2)
    for rate in RATE_NAMES:
        code = get_code(rate)
        info, _, soft = random_frame(code, None, rng)
        result = decode(rate, soft, Settings(10, 1, True))
        assert np.array_equal(result.bits, info), rate
        assert result.parity_good and result.iterations == 2, (rate, result.iterations)
        result = decode(rate, soft, Settings(1, 1, False))
        assert np.array_equal(result.bits, info), rate
        assert not result.parity_good, rate
        result = decode(rate, soft, Settings(10, 1, False))
        assert result.parity_good and result.iterations == 10, rate


def test_bank_map():
    for rate in RATE_NAMES:
        code = get_code(rate)
        places = {(e["macro"], e["address"], e["lane"]) for e in edge_addresses(rate)}
        assert len(places) == len(code.stored) * code.M, rate
        metrics = {(m["macro"], m["address"], m["lane"]) for m in boundary_addresses(rate)}
        assert len(metrics) == 4 * code.Z and not metrics & places, rate
        assert max(address for _, address, _ in places | metrics) < 512, rate
    assert [boundary_regions(i) for i in (1, 2, 3)] == [(0, 1), (1, 0), (0, 1)]


def test_cycles():
    for rate in RATE_NAMES:
        count = cycles.count(rate)
        code = get_code(rate)
        assert count["variable_reads"] == EXPECTED[rate]["words"], rate
        _, crossing, _ = cycles.wrap_counts(code)
        assert count["check_reads"] == 4 * code.W * (len(code.stored) - 2) + crossing, rate
        assert count["total"] <= cycles.ITERATION_BOUND, (rate, count["total"])
        # The boundary region changes from one iteration to the next, the count must not.
        assert cycles.count(rate, 1) == cycles.count(rate, 2), rate


def test_registers():
    # Release 1.1
    assert READ_ONLY == {0x00: 0x4C445043, 0x2C: 0x0103}
    assert READ_ONLY[REVISION_ADDRESS] >> 16 == 0
    rtl = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "ldpc_register_file.sv"
    numbers = dict(re.findall(r"REVISION_(MAJOR|MINOR) = 8'd(\d+);", rtl.read_text()))
    assert numbers == {"MAJOR": str(REVISION_MAJOR), "MINOR": str(REVISION_MINOR)}, numbers


TESTS = [test_counts, test_syndrome, test_arithmetic, test_noise_free,
         test_bank_map, test_cycles, test_registers]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print("ok   %s" % test.__name__)
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc(file=sys.stdout)
    print("%d passed, %d failed" % (len(TESTS) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
