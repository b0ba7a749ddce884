# ----------------------------------------------------------------------------
# test_compare.py : stream matching, open outcomes and broken inputs
# ----------------------------------------------------------------------------

import random

import pytest

from dfp_model import OFFSET, RowSpec, Stimulus, compare_words, fuse, recip_for_period, run

DWELL = 600


def random_rows(count, seed=1, density=0.5):
    rng = random.Random(seed)
    rows = []
    for row in range(count):
        events = [(offset, lane, rng.randrange(128), rng.randrange(4096), rng.randrange(2))
                  for offset in range(300) for lane in range(4) if rng.random() < density]
        rows.append(RowSpec(row, 10 + row * DWELL, DWELL, events))
    return rows


WRITES = [(0, OFFSET["RECIP0"], recip_for_period(100)),
          (0, OFFSET["RECIP1"], recip_for_period(130)),
          (0, OFFSET["RATIO"], round(65536 * 100 / 130)),
          (0, OFFSET["DEPTH_SCALE"], 1000),
          (0, OFFSET["WRAP"], 0x20000003),
          (0, OFFSET["CONF"], 0x0204),
          (0, OFFSET["WEIGHT_LO"], 0x12345678)]


@pytest.fixture(scope="module")
def stimulus():
    return Stimulus.from_rows(random_rows(6))


def test_own_stream_matches(stimulus, num_banks):
    expected = run(stimulus, WRITES, num_banks=num_banks)
    assert expected.determined
    assert len(expected.words) == 5 * 128
    result = expected.compare(expected.words)
    assert result.ok and result.overrun == (0, 0)


def test_confidence_zero_words_carry_depth_zero(stimulus, num_banks):
    words = run(stimulus, WRITES, num_banks=num_banks).words
    zero = [word for word in words if (word >> 16) & 0xFF == 0]
    assert zero and len(zero) < len(words)
    assert all(word & 0xFFFF == 0 for word in zero)


def test_broken_stream_is_detected(stimulus, num_banks):
    expected = run(stimulus, WRITES, num_banks=num_banks)
    for position, flip in ((0, 1), (200, 1 << 16), (383, 1 << 24), (500, 1 << 25)):
        broken = list(expected.words)
        broken[position] ^= flip
        result = expected.compare(broken)
        assert not result.ok
        assert result.message.startswith(f"word {position}:")
    assert not expected.compare(expected.words[:-1]).ok
    assert not expected.compare(expected.words + [expected.words[-1]]).ok


def test_wrong_hand_value_is_reported():
    window = [(100, 50, -20, 10)] * 9
    got = fuse(window, [True] * 9, (1,) * 16)
    words = [got[0][0], got[0][1], got[1][0], got[1][1]]
    assert compare_words([900, 450, -180, 90], words) is None
    message = compare_words([900, 451, -180, 90], words)
    assert message is not None and message.startswith("word 1:")


@pytest.mark.parametrize("cut", [0, 1, 63, 126, 127, 128])
def test_overrun_outcomes_accepted(stimulus, cut, num_banks):
    # depth_ready low across the end of row 3 while row 2 is read out
    ready_low = [(1700, 2600)]
    open_run = run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low)
    assert not open_run.determined
    chosen = run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low, choices={"cut": {2: cut}})
    result = open_run.compare(chosen.words)
    assert result.ok, result.message
    lost = int(cut < 128)
    assert chosen.overrun_count == lost
    assert result.overrun[0] <= lost <= result.overrun[1]


def test_overrun_loss_is_visible_downstream(stimulus, num_banks):
    ready_low = [(1700, 2600)]
    whole = run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low).words
    cut = run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low, choices={"cut": {2: 40}}).words
    # pass 3 emits centre row 2: columns 40 and up have no centre
    centre_row_2 = cut[2 * 128:3 * 128]
    assert all((word & 0xFFFFFF) == 0 for word in centre_row_2[40:])
    assert whole[2 * 128 + 100] & 0xFFFFFF != 0


def test_overrun_with_wrong_word_fails(stimulus, num_banks):
    ready_low = [(1700, 2600)]
    open_run = run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low)
    chosen = list(run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low,
                      choices={"cut": {2: 40}}).words)
    chosen[2 * 128 + 20] ^= 1 << 3
    assert not open_run.compare(chosen).ok


def test_dropped_pass_accepted_when_possible(num_banks):
    # ready low from the end of row 1 until after row 3 ends
    stimulus = Stimulus.from_rows(random_rows(6, seed=2))
    ready_low = [(1250, 2500)]
    open_run = run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low)
    dropped = run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low, choices={"dropped": {2}})
    assert dropped.overrun_count == 1
    # pass 2 dropped: centre row 1 missing, pass 3 has no row 2 in the line buffer
    assert [word >> 25 for word in dropped.words[::128]] == [0, 3, 4]
    result = open_run.compare(dropped.words)
    assert result.ok, result.message
    assert result.overrun[0] >= 1


def test_cycles_pin_down_a_complete_pass(stimulus, num_banks):
    ready_low = [(1700, 2600)]
    open_run = run(stimulus, WRITES, num_banks=num_banks, ready_low=ready_low)
    words = open_run.words
    # transfers of the pass of row 2 all before the end of row 3 at cycle 2409
    cycles = [500 + 2 * k for k in range(2 * 128)] + [1900 + 2 * k for k in range(128)]
    cycles += [3000 + 2 * k for k in range(2 * 128)]
    result = open_run.compare(words, cycles)
    assert result.ok and result.overrun == (0, 0)


def test_order_dependent_overflow_accepts_both(num_banks):
    # pixel 6 of row 1: 259 events at cosine 127 then 259 at cosine -127
    events = [(offset, 0, 6, 0, 0) for offset in range(259)]
    events += [(259 + offset, 0, 6, 50, 0) for offset in range(259)]
    # ten events at phase 256 on both periods around the pixel in every row
    around = [(600 + 6 * k + 3 * period + column - 5, 1, column, 25, period)
              for k in range(10) for period in (0, 1) for column in (5, 6, 7)]
    rows = [RowSpec(0, 10, 800, around), RowSpec(1, 810, 800, events + around),
            RowSpec(2, 1610, 800, around)]
    writes = [(0, OFFSET["RECIP0"], 671089), (0, OFFSET["RECIP1"], 671089),
              (0, OFFSET["WEIGHT_LO"], 0x11111111), (0, OFFSET["WEIGHT_HI"], 0x11111111),
              (0, OFFSET["DEPTH_SCALE"], 1000)]
    stimulus = Stimulus.from_rows(rows)
    open_run = run(stimulus, writes, num_banks=num_banks)
    assert not open_run.determined
    clean = run(stimulus, writes, num_banks=num_banks, choices={"overflow": {(1, 6): False}}).words
    flagged = run(stimulus, writes, num_banks=num_banks, choices={"overflow": {(1, 6): True}}).words
    assert clean != flagged
    assert open_run.compare(clean).ok
    assert open_run.compare(flagged).ok


def test_write_near_pass_start_takes_one_value_for_the_row(stimulus, num_banks):
    # a weight write in the cycle of the row end that starts the pass of row 2
    late = WRITES + [(1809, OFFSET["WEIGHT_LO"], 0xF)]
    open_run = run(stimulus, late, num_banks=num_banks)
    assert not open_run.determined
    old = run(stimulus, late, num_banks=num_banks, choices={"config": {2: 0}}).words
    new = run(stimulus, late, num_banks=num_banks, choices={"config": {2: 1}}).words
    assert old[128:256] != new[128:256]
    assert open_run.compare(old).ok
    assert open_run.compare(new).ok
    mixed = old[:192] + new[192:]
    assert mixed != old and mixed != new
    assert not open_run.compare(mixed).ok
