# ----------------------------------------------------------------------------
# test_frame.py : passes, frame edges, flush and missing rows
# ----------------------------------------------------------------------------

import pytest

from dfp_model import OFFSET, RowSpec, Stimulus, run

DWELL = 400
GAIN = 1.6467602581


def uniform_row(row, start, num_banks):
    """Every pixel gets cosine 127 on both periods (time 0 gives phase 0).

    Lane b feeds bank b with one event a cycle, so nothing is dropped.
    """
    words = 128 // num_banks
    events = []
    for offset in range(2 * words):
        period = offset // words
        for lane in range(num_banks):
            events.append((offset, lane, num_banks * (offset % words) + lane, 0, period))
    return RowSpec(row, start, DWELL, events)


def frame_rows(numbers, num_banks, first=10):
    return [uniform_row(row, first + position * (DWELL + 1), num_banks)
            for position, row in enumerate(numbers)]


WRITES = [(0, OFFSET["WEIGHT_LO"], 0x1), (0, OFFSET["CONF"], 0x3)]


def present_count(pixel):
    """Invert confidence = (gain * 127 * n) >> 3 to the number of present positions."""
    return round(pixel.confidence * 8 / (GAIN * 127))


def expected_count(centre, column, held_rows):
    rows = sum(1 for r in (centre - 1, centre, centre + 1) if 0 <= r < 96 and r in held_rows)
    columns = sum(1 for c in (column - 1, column, column + 1) if 0 <= c < 128)
    return rows * columns


@pytest.fixture(scope="module")
def full_frame(num_banks):
    # the flush pass needs a frame gap at this short dwell
    rows = frame_rows(range(96), num_banks) + frame_rows([0, 1], num_banks, first=10 + 97 * (DWELL + 1))
    return run(Stimulus.from_rows(rows), WRITES, num_banks=num_banks)


def test_frame_row_order(full_frame):
    assert full_frame.determined
    pixels = full_frame.pixels()
    assert len(pixels) == 97 * 128
    centres = [pixels[128 * k].row for k in range(97)]
    assert centres == list(range(96)) + [0]
    for k in range(97):
        flags = [p.end_of_row for p in pixels[128 * k:128 * (k + 1)]]
        assert flags == [0] * 127 + [1]
        assert {p.row for p in pixels[128 * k:128 * (k + 1)]} == {centres[k]}


def test_frame_edges_weight_zero(full_frame):
    pixels = full_frame.pixels()
    for k, centre in enumerate(list(range(96)) + [0]):
        held = set(range(96)) if k < 96 else {0, 1}
        for column in range(128):
            pixel = pixels[128 * k + column]
            assert present_count(pixel) == expected_count(centre, column, held), (k, column)
    assert full_frame.counters() == {"DROP0": 0, "DROP1": 0, "DROP2": 0, "DROP3": 0, "OVERRUN": 0}


def test_counts_spot_values(full_frame):
    pixels = full_frame.pixels()
    assert present_count(pixels[0]) == 4              # row 0, column 0
    assert present_count(pixels[64]) == 6             # row 0, column 64
    assert present_count(pixels[128 * 50 + 64]) == 9  # interior
    assert present_count(pixels[128 * 95 + 127]) == 4  # flush pass, corner


def test_start_mid_frame_and_missing_row(num_banks):
    expected = run(Stimulus.from_rows(frame_rows([5, 6, 7, 9, 10, 11], num_banks)), WRITES,
                   num_banks=num_banks)
    pixels = expected.pixels()
    # pass 5 and pass 9 emit nothing
    assert [pixels[128 * k].row for k in range(len(pixels) // 128)] == [5, 6, 9, 10]
    assert present_count(pixels[64]) == 6               # row 5 without row 4
    assert present_count(pixels[128 + 64]) == 9         # row 6
    assert present_count(pixels[256 + 64]) == 6         # row 9 without row 8
    assert present_count(pixels[384 + 64]) == 9


def test_no_flush_without_row_95(num_banks):
    expected = run(Stimulus.from_rows(frame_rows([93, 94], num_banks)), WRITES, num_banks=num_banks)
    assert [p.row for p in expected.pixels()[::128]] == [93]
