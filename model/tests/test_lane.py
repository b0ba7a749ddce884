# ----------------------------------------------------------------------------
# test_lane.py : phase and sine table against hand values
# ----------------------------------------------------------------------------

import math

from dfp_model import SINE_TABLE, cosine, event_phase, recip_for_period, sine


def test_table_hand_values():
    assert len(SINE_TABLE) == 257
    hand = {0: 0, 1: 1, 64: 49, 128: 90, 192: 117, 255: 127, 256: 127}
    for index, value in hand.items():
        assert SINE_TABLE[index] == value, index


def test_table_rounding_is_not_near_half():
    # floor(v + 0.5) would differ between implementations only near a half
    for k in range(257):
        value = 127 * math.sin(math.pi * k / 512)
        assert abs(value - math.floor(value) - 0.5) > 1e-6, k


def test_table_monotonic():
    assert all(a <= b for a, b in zip(SINE_TABLE, SINE_TABLE[1:]))


def test_quadrant_symmetry():
    for phase in range(1024):
        assert sine((phase + 512) % 1024) == -sine(phase)
        assert sine((512 - phase) % 1024) == sine(phase)
        assert cosine(phase) == sine((phase + 256) % 1024)
        assert cosine((1024 - phase) % 1024) == cosine(phase)
        assert -127 <= sine(phase) <= 127


def test_cardinal_phases():
    assert (cosine(0), sine(0)) == (127, 0)
    assert (cosine(256), sine(256)) == (0, 127)
    assert (cosine(512), sine(512)) == (-127, 0)
    assert (cosine(768), sine(768)) == (0, -127)
    assert (cosine(128), sine(128)) == (90, 90)


def test_event_phase_hand_values():
    # period 100 bins: RECIP = round(2^26 / 100) = 671089
    assert recip_for_period(100) == 671089
    assert event_phase(1000, 671089) == 0
    assert event_phase(25, 671089) == 256
    assert event_phase(50, 671089) == 512
    # 4095 * 671089 >> 16 = 41932 and 41932 mod 1024 = 972
    assert event_phase(4095, 671089) == 972
    # 4095 * 1048575 >> 16 = 65519, which is 1007 modulo 1024
    assert event_phase(4095, 0xFFFFF) == 1007
