# Self-test of the reference model and the sine and cosine tables

import math
import sys
import traceback

import sincos_tables
from ewu_model import (charge_product, displacement, pack_force, pack_particle,
                       pack_structure_factor, pair_contribution, real_space_job,
                       rne_shift, sat, unpack_force, unpack_particle,
                       unpack_structure_factor, wave_term, wrap)

CUTOFF_MAX = (1 << 22) - 1


def test_rne_ties():
    assert [rne_shift(x, 1) for x in (1, 3, 5, 7)] == [0, 2, 2, 4]
    assert [rne_shift(x, 1) for x in (-1, -3, -5, -7)] == [0, -2, -2, -4]
    assert [rne_shift(x, 2) for x in (5, 6, 7, 10, 14)] == [1, 2, 2, 2, 4]
    assert [rne_shift(x, 2) for x in (-5, -6, -7, -10, -14)] == [-1, -2, -2, -2, -4]


def test_sat_and_wrap():
    assert sat(1 << 31, 32) == (1 << 31) - 1
    assert sat(-(1 << 31) - 1, 32) == -(1 << 31)
    assert wrap(1 << 17, 18) == -(1 << 17)
    assert wrap(-1, 24) == -1


def test_displacement_wraps_at_range_edge():
    # Such a pair passes the range test and must be dropped by the cutoff alone.
    for wide in range((1 << 21) - 8, 1 << 21):
        assert rne_shift(wide, 4) == 1 << 17
        assert displacement(wide, 0) == -(1 << 17)
        for axis in range(3):
            home = [0, 0, 0]
            home[axis] = wide
            record = (home[0], home[1], home[2], 100, 1)
            assert pair_contribution(record, (0, 0, 0, 100, 2), CUTOFF_MAX, [(1000, 0, 0)] * 16) is None

    # neighbours of the edge
    assert displacement((1 << 21) - 9, 0) == (1 << 17) - 1
    assert pair_contribution(((1 << 21) - 9, 0, 0, 100, 1), (0, 0, 0, 100, 2), CUTOFF_MAX, [(1000, 0, 0)] * 16) is not None
    assert displacement(1 << 21, 0) is None


def test_charge_product_saturates():
    assert charge_product(-32768, -32768) == (1 << 17) - 1
    assert charge_product(-32768, 32767) == -131068
    assert charge_product(32767, 32767) == 131064


def test_force_accumulator_saturates():
    coefficients = [((1 << 17) - 1, 0, 0)] * 16
    home = [(0, 0, 0, 32767, 7)]
    positive = ((1 << 24) - 1600000, 0, 0, 32767, 1)
    negative = (1600000, 0, 0, 32767, 2)

    step = pair_contribution(home[0], positive, CUTOFF_MAX, coefficients)[0]
    assert 0 < step < 1 << 28

    forces = real_space_job(home, [positive] * 12, CUTOFF_MAX, coefficients)
    assert forces == [((1 << 31) - 1, 0, 0, 7)]

    forces = real_space_job(home, [negative] * 12, CUTOFF_MAX, coefficients)
    assert forces == [(-(1 << 31), 0, 0, 7)]

    # saturation after every addition, not once at the end
    forces = real_space_job(home, [positive] * 12 + [negative], CUTOFF_MAX, coefficients)
    assert forces == [((1 << 31) - 1 - step, 0, 0, 7)]


def test_wave_term_phase_zero_and_quarter_turn():
    assert wave_term((0, 0, 0, 1000, 0), 5, -3, 7) == (16384 * 1000, 0)
    assert wave_term((1 << 22, 0, 0, 1000, 0), 1, 0, 0) == (0, 16384 * 1000)
    assert wave_term((0, 1 << 22, 0, -1000, 0), 0, -1, 0) == (0, 16384 * 1000)


def test_sine_cosine_accuracy():
    worst = 0.0
    for phase in range(0, 1 << 24, 4099):
        re, im = wave_term((phase, 0, 0, 1, 0), 1, 0, 0)
        angle = 2 * math.pi * phase / (1 << 24)
        worst = max(worst, abs(re - 16384 * math.cos(angle)), abs(im - 16384 * math.sin(angle)))
    assert worst < 1.1


def test_records_round_trip():
    record = (0xABCDEF, 0x123456, 0xFEDCBA, -2, 0xBEEF)
    word = pack_particle(record)
    assert word >> 104 == 0
    assert (word >> 72) & 0xFFFF == 0xFFFE
    assert unpack_particle(word) == record

    force = (-(1 << 31), (1 << 31) - 1, -1, 0x1234)
    word = pack_force(force)
    assert word >> 112 == 0
    assert unpack_force(word) == force

    sums = (-(1 << 63), 12345)
    word = pack_structure_factor(sums)
    assert word & ((1 << 64) - 1) == 1 << 63
    assert unpack_structure_factor(word) == sums


def test_tables_regenerate():
    sine, cosine = sincos_tables.tables()
    with open(sincos_tables.PYTHON_PATH) as handle:
        assert handle.read() == sincos_tables.python_text(sine, cosine)
    with open(sincos_tables.VERILOG_PATH) as handle:
        assert handle.read() == sincos_tables.verilog_text(sine, cosine)


if __name__ == "__main__":
    failures = 0
    for name, function in list(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            function()
        except Exception:
            traceback.print_exc()
            print(f"FAIL {name}")
            failures += 1
        else:
            print(f"ok   {name}")
    sys.exit(1 if failures else 0)
