# ----------------------------------------------------------------------------
# test_depth.py : CORDIC, wrap count, depth and confidence
# ----------------------------------------------------------------------------

import math

import pytest

from dfp_model import ATAN_TABLE, Config, cordic, depth_and_confidence, wrap_select

GAIN = 1.6467602581


def test_atan_table_hand_values():
    assert ATAN_TABLE == (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def test_zero_vector_sums_every_step():
    assert cordic(0, 0) == (18181, 0)


def test_small_vectors_traced_by_hand():
    # y sticks at -1 because the shift rounds towards minus infinity
    assert cordic(-1, 0) == (30971, 14)
    assert cordic(1, 1) == (7875, 14)


@pytest.mark.parametrize("angle_eighths", range(8))
def test_axes_and_diagonals(angle_eighths):
    radius = 100000
    angle = angle_eighths * math.pi / 4
    real = round(radius * math.cos(angle))
    imag = round(radius * math.sin(angle))
    phase, amplitude = cordic(real, imag)
    ideal = angle_eighths * 8192
    error = (phase - ideal + 32768) % 65536 - 32768
    assert abs(error) <= 8
    assert abs(amplitude - GAIN * math.hypot(real, imag)) <= 20


def test_extreme_fused_sums_stay_in_range():
    limit = 9 * 15 * 32768
    for real, imag in ((limit, limit), (-limit, -limit), (-limit, limit), (limit - 135, -limit)):
        phase, amplitude = cordic(real, imag)
        assert 0 <= phase < 65536
        assert amplitude < 1 << 24


def config(**fields):
    base = dict(ratio=49152, depth_scale=1000, num_cand_m1=3, wrap_tol=0xFFFF,
                conf_shift=4, conf_min=10)
    base.update(fields)
    return Config(**base)


def test_wrap_count_by_hand():
    # 2.25 cycles of period 0 with P0/P1 = 0.75 leave period 1 at 0.6875
    assert wrap_select(16384, 45056, 49152, 3) == (2, 0)
    assert depth_and_confidence(16384, 45056, 5000, 3000, config()) == (2250, 187)


def test_wrap_tie_takes_smallest_count():
    assert wrap_select(16384, 36864, 49152, 1) == (0, 24576)
    assert depth_and_confidence(16384, 36864, 5000, 3000, config(num_cand_m1=1))[0] == 250


def test_confidence_thresholds():
    assert depth_and_confidence(16384, 45056 + 150, 5000, 3000, config(wrap_tol=150))[1] == 187
    assert depth_and_confidence(16384, 45056 + 151, 5000, 3000, config(wrap_tol=150))[1] == 0
    assert depth_and_confidence(16384, 45056, 5000, 160, config(conf_min=10))[1] == 10
    assert depth_and_confidence(16384, 45056, 5000, 159, config(conf_min=10))[1] == 0
    assert depth_and_confidence(16384, 45056, 1 << 20, 1 << 20, config())[1] == 255


def test_confidence_zero_sends_depth_zero():
    # 2,250 is the depth of every case below before the rule
    assert depth_and_confidence(16384, 45056 + 150, 5000, 3000, config(wrap_tol=150)) == (2250, 187)
    assert depth_and_confidence(16384, 45056 + 151, 5000, 3000, config(wrap_tol=150)) == (0, 0)
    assert depth_and_confidence(16384, 45056, 5000, 159, config(conf_min=10)) == (0, 0)
    assert depth_and_confidence(16384, 45056, 5000, 15, config(conf_min=0)) == (0, 0)
    assert depth_and_confidence(16384, 45056, 5000, 16, config(conf_min=0)) == (2250, 1)


def test_depth_zero_with_confidence():
    assert depth_and_confidence(40, 45056, 5000, 3000, config(num_cand_m1=0)) == (0, 187)


def test_depth_saturates():
    assert depth_and_confidence(16384, 45056, 5000, 3000, config(depth_scale=65535)) == (65535, 187)
