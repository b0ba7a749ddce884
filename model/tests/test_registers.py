# ----------------------------------------------------------------------------
# test_registers.py : register map values and counters
# ----------------------------------------------------------------------------

import pytest

from dfp_model import OFFSET, RegisterFile, RowSpec, Stimulus, counter_value, id_value, run

PRODUCT_ID = {2: 0x0DF00002, 4: 0x0DF40002}
DROP_NAMES = ("DROP0", "DROP1", "DROP2", "DROP3")


def test_reset_values_and_id(num_banks):
    registers = RegisterFile(num_banks)
    assert registers.read(0x000) == (PRODUCT_ID[num_banks], False)
    assert registers.read(0x018) == (0xFFFF0000, False)
    assert registers.read(0x020) == (0x00000008, False)
    config = registers.config()
    assert config.weights[0] == 8 and sum(config.weights) == 8
    assert config.wrap_tol == 0xFFFF and config.num_cand_m1 == 0


def test_id_fields():
    # product in bits 31:16, revision in bits 15:0
    assert id_value(2) >> 16 == 0x0DF0
    assert id_value(4) >> 16 == 0x0DF4
    assert id_value(2) & 0xFFFF == id_value(4) & 0xFFFF == 0x0002
    with pytest.raises(ValueError):
        id_value(3)


def test_reserved_bits_and_byte_lanes(num_banks):
    registers = RegisterFile(num_banks)
    assert registers.write(0x00B, 0xFFFFFFFF) is False
    assert registers.read(0x008) == (0x000FFFFF, False)
    registers.write(0x018, 0xFFFFFFFF)
    assert registers.read(0x018) == (0xFFFF0007, False)
    registers.write(0x01C, 0xFFFFFFFF)
    assert registers.read(0x01C) == (0x0000FF0F, False)
    registers.write(0x010, 0xFFFFFFFF)
    assert registers.read(0x010) == (0x0003FFFF, False)


def test_unmapped_and_read_only(num_banks):
    registers = RegisterFile(num_banks)
    for address in (0x004, 0x028, 0x02C, 0x044, 0xFFC):
        assert registers.read(address) == (0, True)
        assert registers.write(address, 1) is True
    assert registers.write(0x000, 0) is False
    assert registers.read(0x000) == (PRODUCT_ID[num_banks], False)


def test_counters_saturate_and_clear(num_banks):
    registers = RegisterFile(num_banks)
    for bank, name in enumerate(DROP_NAMES):
        registers.count(name, 70000 if bank == 1 else bank + 3)
    assert registers.read(0x034) == (0xFFFF, False)
    for bank in (0, 2, 3):
        expected = bank + 3 if bank < num_banks else 0
        assert registers.read(OFFSET[DROP_NAMES[bank]]) == (expected, False)
    assert registers.write(0x034, 0x1234) is False
    assert registers.read(0x034) == (0, False)
    assert registers.read(0x030) == (3, False)


def test_drops_reach_the_counter_of_their_bank(num_banks):
    # row k: all four lanes on column 12 + k for 10 cycles, 16 drops at its bank
    rows = []
    expected = [0, 0, 0, 0]
    for row in range(4):
        column = 12 + row
        events = [(offset, lane, column, 0, 0) for offset in range(10) for lane in range(4)]
        rows.append(RowSpec(row, 10 + 101 * row, 100, events))
        expected[column % num_banks] += 16
    counters = run(Stimulus.from_rows(rows), num_banks=num_banks).counters()
    assert [counters[name] for name in DROP_NAMES] == expected


def test_counter_clear_and_count_in_one_cycle():
    log = [(5, 1), (7, 2), (9, 1)]
    assert counter_value(log, [], 8) == 3
    assert counter_value(log, [7], 7) == 2
    assert counter_value(log, [7], 9) == 3
    assert counter_value(log, [6], 6) == 0
