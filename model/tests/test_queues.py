# ----------------------------------------------------------------------------
# test_queues.py : bank queue drops, issue order and row rules
# ----------------------------------------------------------------------------

from dfp_model import BankQueues, RegisterTimeline, RowSpec, Stimulus, accumulate


def offer(pattern, cycles, num_banks):
    """Offer (lane, bank) pairs every cycle, then drain; return drops and issue order."""
    queues = BankQueues(num_banks)
    drops = [0] * num_banks
    issued = []
    for cycle in range(cycles):
        arrivals = [(lane, bank, (cycle, lane)) for lane, bank in pattern]
        out, dropped = queues.step(arrivals)
        issued.extend(out)
        drops = [a + b for a, b in zip(drops, dropped)]
    while not queues.empty():
        out, _ = queues.step([])
        issued.extend(out)
    return drops, issued


def test_four_lanes_on_one_bank(num_banks):
    # full from cycle 4 on lane 3, then three drops every cycle from cycle 5
    for bank in range(num_banks):
        drops, issued = offer([(lane, bank) for lane in range(4)], 10, num_banks)
        assert drops == [16 if b == bank else 0 for b in range(num_banks)]
        assert len(issued) == 24
        assert [lane for _, lane in issued[:6]] == [0, 1, 2, 3, 0, 1]


def test_two_lanes_on_one_bank(num_banks):
    drops, issued = offer([(0, 0), (1, 0)], 10, num_banks)
    assert drops == [4] + [0] * (num_banks - 1)
    assert len(issued) == 16


def test_one_event_per_bank_every_cycle(num_banks):
    # lanes rotate over the banks; every bank takes one event in each cycle
    queues = BankQueues(num_banks)
    issued = 0
    for cycle in range(400):
        arrivals = [((bank + cycle) % 4, bank, cycle) for bank in range(num_banks)]
        out, dropped = queues.step(arrivals)
        assert dropped == [0] * num_banks
        issued += len(out)
    assert issued == 400 * num_banks - num_banks


def test_first_issue_after_append():
    queues = BankQueues()
    out, _ = queues.step([(2, 1, "a")])
    assert out == []
    out, _ = queues.step([])
    assert out == ["a"]


def test_round_robin_starts_after_lane_3():
    queues = BankQueues()
    queues.step([(lane, 0, lane) for lane in (1, 2, 3)])
    order = [queues.step([])[0][0] for _ in range(3)]
    assert order == [1, 2, 3]


def test_one_event_per_cycle_never_drops(num_banks):
    pattern_lanes = [0, 3, 3, 1, 2, 0, 0, 1]
    queues = BankQueues(num_banks)
    total = 0
    for cycle in range(400):
        lane = pattern_lanes[cycle % len(pattern_lanes)]
        _, dropped = queues.step([(lane, num_banks - 1, cycle)])
        total += sum(dropped)
    assert total == 0


def run_rows(rows, extra=(), num_banks=4):
    stimulus = Stimulus.from_rows(rows)
    for cycle, pins in extra:
        stimulus.merge(cycle, pins)
    timeline = RegisterTimeline([(0, 0x08, 671089), (0, 0x0C, 671089)])
    return accumulate(stimulus, timeline, num_banks)


def test_drops_counted_per_bank_in_a_row(num_banks):
    # lanes 0 to 3 on columns 1, 5, 9, 13 (all bank 1) for 10 cycles
    events = [(offset, lane, 1 + 4 * lane, 0, 0) for offset in range(10) for lane in range(4)]
    result = run_rows([RowSpec(0, 5, 100, events)], num_banks=num_banks)
    assert result.drops() == [0, 16] + [0] * (num_banks - 2)
    assert result.rows[0].events == 24


def test_events_outside_rows_ignored(num_banks):
    from dfp_model import Pins
    outside = [(2, Pins(valid=1, column=3)), (200, Pins(valid=1, column=3))]
    result = run_rows([RowSpec(0, 10, 100, [(0, 0, 3, 0, 0), (99, 1, 3, 0, 0)])], outside, num_banks)
    assert result.ignored == 2
    assert result.rows[0].events == 2
    assert result.drops() == [0] * num_banks


def test_start_while_open_and_start_with_end_ignored():
    from dfp_model import Pins
    stimulus = Stimulus()
    stimulus.merge(0, Pins(row_start=1, row=7))
    stimulus.merge(5, Pins(row_start=1, row=9))
    stimulus.merge(10, Pins(row_end=1, row_start=1, row=11))
    stimulus.merge(20, Pins(row_start=1, row=12, valid=1, column=0))
    stimulus.merge(30, Pins(row_end=1))
    result = accumulate(stimulus, RegisterTimeline())
    assert [(row.row, row.start, row.end) for row in result.rows] == [(7, 0, 10), (12, 20, 30)]
    assert result.rows[1].events == 1


def test_saturation_classes():
    # time 0 gives phase 0, so cosine 127 on period 0
    def pixel_state(count, opposing=0):
        events = [(offset, 0, 6, 0, 0) for offset in range(count)]
        # time 50 with RECIP 671089 gives phase 512, cosine -127
        events += [(count + offset, 0, 6, 50, 0) for offset in range(opposing)]
        result = run_rows([RowSpec(0, 5, count + opposing + 10, events)])
        return result.rows[0].overflow(6), result.rows[0].sketch(6)

    assert pixel_state(258) == ("no", (32766, 0, 0, 0))
    assert pixel_state(259)[0] == "yes"
    assert pixel_state(258, 258) == ("no", (0, 0, 0, 0))
    assert pixel_state(259, 259)[0] == "maybe"
