#!/usr/bin/env python3
import math
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import gnss_model as model

WIDTHS = (14, 15, 16)
REVERSED = [model.bit_reverse(address) for address in range(model.POINTS)]

# First ten chips of PRN 1 to 32, octal
FIRST_CHIPS = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
)


def random_points(generator, limit):
    values = generator.integers(-limit, limit, size=(model.POINTS, 2))
    return [(int(re), int(im)) for re, im in values]


def as_complex(points):
    return numpy.array([complex(re, im) for re, im in points])


def natural_order(by_address):
    """Reorder values held by address (bit-reversed) into spectrum index order."""
    result = numpy.zeros(model.POINTS, complex)
    for address in range(model.POINTS):
        result[REVERSED[address]] = by_address[address]
    return result


# CODES AND TABLES

def test_ca_codes():
    for prn in range(1, 33):
        chips = model.ca_code(prn)
        first = int("".join(str(chip) for chip in chips[:10]), 2)
        assert first == FIRST_CHIPS[prn - 1], f"PRN {prn}: first chips {first:o}"
        assert sum(chips) == 512, f"PRN {prn}: {sum(chips)} ones"


def test_carrier_table():
    for k in range(16):
        angle = 2 * math.pi * (k + 0.5) / 16
        assert model.CARRIER_COS[k] == round(15 * math.cos(angle))
        assert model.CARRIER_SIN[k] == round(15 * math.sin(angle))


def test_replica_points():
    for fw in WIDTHS:
        points = model.replica_points(1, fw)
        assert len(points) == model.POINTS
        assert {re >> (fw - 5) for re, _ in points} <= {-4, -2, 0, 2, 4}
        assert all(im == 0 for _, im in points)
    chips = [model.chip_of_sample(sample) for sample in range(model.SAMPLES_PER_MS + 1)]
    assert chips == [(sample * 1023 // 4096) % 1023 for sample in range(model.SAMPLES_PER_MS + 1)]
    lengths = [chips[:4096].count(chip) for chip in range(1023)]
    assert lengths.count(4) == 1019 and lengths.count(5) == 4
    assert chips[4095] == 1022 and chips[4096] == 0
    first = model.replica_points(1, 16)[0][0] >> 11
    assert first == -4, "chips 0 of PRN 1 is 1, so point 0 is -4"


def test_twiddles():
    for fw in WIDTHS:
        real, imaginary = model.twiddles(fw)
        scale = (1 << (fw - 1)) - 1
        assert real[0] == scale and imaginary[0] == 0
        assert real[256] == 0 and imaginary[256] == -scale
        for k in range(512):
            assert abs(real[k] - scale * math.cos(2 * math.pi * k / 1024)) <= 0.5
            assert abs(imaginary[k] + scale * math.sin(2 * math.pi * k / 1024)) <= 0.5


def test_capture_packing():
    generator = numpy.random.default_rng(3)
    nibbles = [int(value) for value in generator.integers(0, 16, size=4096)]
    words = model.pack_samples(nibbles)
    assert len(words) == 256
    assert model.unpack_samples(words) == nibbles
    assert words[1] & 0xF == nibbles[16]
    assert (words[0] >> 60) & 0xF == nibbles[15]
    assert model.capture_location(513) == (1, 1)
    assert model.unpack_sample(0b0000) == (1, 1)
    assert model.unpack_sample(0b0111) == (3, -3)
    assert model.unpack_sample(0b1110) == (-3, -1)
    assert model.unpack_sample(0b1010) == (-1, -1)


def test_memory_layout():
    for stage in range(10):
        span = 512 >> stage
        for index in range(model.POINTS):
            if not index & span:
                first = model.buffer_location(index)
                second = model.buffer_location(index + span)
                assert first[0] != second[0], f"stage {stage} pair {index} in one bank"
    for fw in WIDTHS:
        word = model.pack_point((-(1 << (fw - 1)), (1 << (fw - 1)) - 1), fw)
        assert model.unpack_point(word, fw) == (-(1 << (fw - 1)), (1 << (fw - 1)) - 1)
        assert (word & 0xFFFF) >> 15 == 1, "re must be sign-extended to 16 bits"
    ram0, ram1 = model.replica_spectrum(9, 16)
    conjugate = model.replica_conjugate(9, 16)
    assert model.unpack_point(ram0[5]) == conjugate[10]
    assert model.unpack_point(ram1[5]) == conjugate[11]


# FFT AGAINST FLOATING POINT

def test_fft_forward_against_float():
    generator = numpy.random.default_rng(11)
    for fw in WIDTHS:
        for _ in range(3):
            points = random_points(generator, 1 << (fw - 2))
            trace = []
            output = model.fft_forward(points, fw, trace=trace)
            assert len(trace) == 10 and trace[-1] == output
            reference = numpy.fft.fft(as_complex(points)) / model.POINTS
            error = numpy.max(numpy.abs(natural_order(as_complex(output)) - reference))
            assert error <= 6, f"width {fw}: forward error {error:.2f}"


def test_fft_inverse_against_float():
    generator = numpy.random.default_rng(12)
    for fw in WIDTHS:
        for _ in range(3):
            points = random_points(generator, 1 << (fw - 8))
            output = model.fft_inverse(points, fw)
            reference = numpy.fft.ifft(natural_order(as_complex(points))) * model.POINTS
            error = numpy.max(numpy.abs(as_complex(output) - reference))
            assert error <= 32, f"width {fw}: inverse error {error:.2f}"


def test_correlation_against_float():
    # A random C is not conjugate symmetric, so C[2m] and C[2m+1] on the wrong leg would show.
    generator = numpy.random.default_rng(13)
    for fw in WIDTHS:
        points = random_points(generator, 1 << (fw - 2))
        conjugate = random_points(generator, 1 << (fw - 6))
        ram0 = [model.pack_point(conjugate[2 * row], fw) for row in range(512)]
        ram1 = [model.pack_point(conjugate[2 * row + 1], fw) for row in range(512)]
        trace = []
        output = model.correlate(points, ram0, ram1, fw, trace)
        assert len(trace) == 20
        spectrum = numpy.fft.fft(as_complex(points)) / model.POINTS
        product = spectrum * natural_order(as_complex(conjugate)) / (1 << model.product_shift(fw))
        reference = numpy.fft.ifft(product) * model.POINTS
        error = numpy.max(numpy.abs(as_complex(output) - reference))
        limit = 0.02 * numpy.max(numpy.abs(reference))
        assert error <= limit, f"width {fw}: correlation error {error:.1f} over {limit:.1f}"


# SEARCH

def test_peak_at_delay_and_bin():
    delay = 517
    satellite = gen_cases.Satellite(9, Fraction(4 * delay), Fraction(2130), Fraction(1, 2), phase=0x4000_0000)
    samples = gen_cases.synthesize(model.SAMPLES_PER_MS, [satellite], seed=21)
    for fw in WIDTHS:
        config = model.Config(
            capture_ms=1, sat_count=2, bin_count=4,
            doppler_start=gen_cases.doppler_word(-2000) & model.MASK32,
            doppler_step=gen_cases.doppler_word(1400),
            prns=(9, 10) + (1,) * 10, fft_width=fw,
        )
        found = model.search(samples, config)["slots"]
        assert found[0]["code_index"] == delay, f"width {fw}: peak at {found[0]['code_index']}"
        assert found[0]["best_bin"] == 3, f"width {fw}: best bin {found[0]['best_bin']}"
        assert found[0]["peak"] > 20 * found[0]["noise"]
        assert found[1]["peak"] < 10 * found[1]["noise"], "absent PRN 10 must show no peak"


def test_fullscale_sum_does_not_wrap():
    # q is at most 2^28 after the shift, so even 8 ms of the largest q stay below 2^32.
    for fw in WIDTHS:
        largest = model.magnitude((-(1 << (fw - 1)), -(1 << (fw - 1))), fw)
        assert 8 * largest < 1 << 32

    case = gen_cases.case_fullscale8(16)
    config = case["config"]
    ram0, ram1 = model.replica_spectrum(config.prns[0], 16)
    sums = None
    exact = [0] * model.POINTS
    for ms in range(config.capture_ms):
        points = model.wipeoff(case["samples"], ms, config.bin_frequency(0), 16)
        result = model.correlate(points, ram0, ram1, 16)
        sums = model.detector_pass(result, sums, ms == 0, 16)
        exact = [total + model.magnitude(point, 16) for total, point in zip(exact, result)]
    assert sums == exact, "an 8 ms full-scale sum differs from the exact sum"
    found = model.bin_result(sums)
    assert found["code_index"] == 400

    near = [model.SUM_LIMIT - 5] * model.POINTS
    strong = [(1 << 14, 1 << 14)] * model.POINTS
    saturated = model.detector_pass(strong, near, False, 16)
    assert saturated == [model.SUM_LIMIT] * model.POINTS, "the sum must saturate, not wrap"
    assert model.detector_pass(strong, near, True, 16)[0] == model.magnitude(strong[0], 16)


def test_best_bin_rule():
    sums = [5] * model.POINTS
    sums[3] = 9
    sums[700] = 9
    found = model.bin_result(sums)
    assert found["code_index"] == 3 and found["left"] == 5 and found["right"] == 5
    sums[0] = 7
    sums[1023] = 6
    found = model.bin_result([9] + sums[1:])
    assert found["code_index"] == 0 and found["left"] == 6 and found["right"] == 5
    assert found["noise"] == sum([9] + sums[1:]) >> 10


# SOLVER

def test_triangle_fit():
    assert model.triangle_fit(100, 40, 40, 10) == (0, 10 << 14)
    assert model.triangle_fit(100, 100, 100, 10) == (0, 10 << 14)
    assert model.triangle_fit(100, 120, 40, 10) == (0, 10 << 14)
    delta, _ = model.triangle_fit(4, 2, 1, 0)
    assert delta == -(32768 // 3), "the quotient of |num| is floored before the sign"
    delta, tau = model.triangle_fit(1 << 20, 0, 1 << 20, 5)
    assert delta == 1 << 15 and tau == (5 << 14) + (1 << 13)
    random = gen_cases.Random(5)
    for _ in range(200):
        tau = random.below(1 << 24)
        code_index, peak, left, right, _ = gen_cases.triangle_results(tau, random)
        _, fitted = model.triangle_fit(peak, left, right, code_index)
        error = (fitted - tau + (1 << 23)) % (1 << 24) - (1 << 23)
        assert abs(error) <= 4, f"triangle fit off by {error}"


def test_clamping():
    assert model.clamp_search_cfg(0x0000) == (1, 1)
    assert model.clamp_search_cfg(0x1F0F) == (12, 31)
    assert model.clamp_search_cfg(0x0305) == (5, 3)
    assert model.clamp_solve_cfg(0x0007_0FFF) == (0xFFF, 6, 1)
    assert model.clamp_solve_cfg(0xFF03_0001) == (1, 3, 255)
    config = model.config_from_registers({model.PRN_LIST[1]: 0x1F00_0004})
    assert config.sat_count == 1 and config.bin_count == 1 and config.iterations == 1
    assert config.prns[4] == 5 and config.prns[7] == 32


def test_table_writes():
    table = [0] * model.TABLE_ENTRIES
    table[5] = model.prediction_entry(0x0123_4567) | (0x3F << 42) | (0x7FF << 53)
    writes = [(5, model.prediction_entry(0, 1000, 17), model.LOCATION_MASK)]
    model.apply_writes(table, writes)
    assert table[5] & model.MASK32 == 0x0123_4567
    assert (table[5] >> 32) & 0x3FF == 1000 and (table[5] >> 48) & 0x1F == 17
    assert (table[5] >> 42) & 0x3F == 0x3F and table[5] >> 53 == 0x7FF


def test_solver_edges():
    table = [0] * model.TABLE_ENTRIES
    table[0] = model.geometry_entry(0, 0, 1 << 14, 0)
    table[1] = model.prediction_entry(0, 3, 0)
    table[2] = model.pair_entry(1000, 10)
    table[3] = model.pair_entry(10, 5)
    solution = model.solve(table, model.Config(sat_mask=1, candidate_log2=0, iterations=1))
    assert solution["inverse"] == [0, 0, (1 << 31) - 1, (1 << 31) - 1, 0]
    assert solution["tau"][0] == 3 << 14
    empty = model.solve(table, model.Config(sat_mask=0, candidate_log2=6, iterations=3))
    assert empty["candidate"] == 0 and empty["cost_full"] == 0 and empty["x"] == 0
    assert len(empty["candidates"]) == 64


def test_solver_converges():
    random = gen_cases.Random(31)
    rows = gen_cases.geometry(random, model.SLOTS)
    truth = (int(0.021 * (1 << 24)), int(-0.014 * (1 << 24)), int(0.006 * (1 << 24)),
             int(0.48 * (1 << 24)), int(0.03 * (1 << 24)))
    used = (0, 2, 3, 5, 6, 7, 9, 10)
    table = [0] * model.TABLE_ENTRIES
    for slot in range(model.SLOTS):
        predicted = random.below(1 << 24)
        tau = predicted + (sum(c * v for c, v in zip(gen_cases.h_row(rows[slot]), truth)) >> 14)
        code_index, peak, left, right, noise = gen_cases.triangle_results(tau, random)
        table[4 * slot] = model.geometry_entry(*rows[slot])
        table[4 * slot + 1] = model.prediction_entry(predicted, code_index, 0)
        table[4 * slot + 2] = model.pair_entry(peak, left)
        table[4 * slot + 3] = model.pair_entry(right, noise)
    config = model.Config(sat_mask=sum(1 << slot for slot in used), candidate_log2=3, iterations=255)
    solution = model.solve(table, config)
    for name, value in zip(("x", "y", "z", "bias", "time"), truth):
        error = abs(model.to_signed(solution[name], 32) - value) / (1 << 24)
        assert error < 2e-4, f"{name} off by {error:.6f} ms"
    assert solution["candidate"] == 1, "candidate 0 wraps residuals around 0.5 ms"
    assert solution["cost"] < 16
    fewer = model.solve(table, model.Config(sat_mask=config.sat_mask, candidate_log2=3, iterations=2))
    assert fewer["cost_full"] > solution["cost_full"]


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc(file=sys.stdout)
    if failures:
        print(f"MODEL FAIL: {failures} of {len(tests)} checks")
        return 1
    print(f"MODEL PASS: {len(tests)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
