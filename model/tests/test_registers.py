# ----------------------------------------------------------------------------
# test_registers.py : register map values and counters
# ----------------------------------------------------------------------------

from dfp_model import RegisterFile, counter_value


def test_reset_values_and_id():
    registers = RegisterFile()
    assert registers.read(0x000) == (0x0DF00002, False)
    assert registers.read(0x018) == (0xFFFF0000, False)
    assert registers.read(0x020) == (0x00000008, False)
    config = registers.config()
    assert config.weights[0] == 8 and sum(config.weights) == 8
    assert config.wrap_tol == 0xFFFF and config.num_cand_m1 == 0


def test_reserved_bits_and_byte_lanes():
    registers = RegisterFile()
    assert registers.write(0x00B, 0xFFFFFFFF) is False
    assert registers.read(0x008) == (0x000FFFFF, False)
    registers.write(0x018, 0xFFFFFFFF)
    assert registers.read(0x018) == (0xFFFF0007, False)
    registers.write(0x01C, 0xFFFFFFFF)
    assert registers.read(0x01C) == (0x0000FF0F, False)
    registers.write(0x010, 0xFFFFFFFF)
    assert registers.read(0x010) == (0x0003FFFF, False)


def test_unmapped_and_read_only():
    registers = RegisterFile()
    for address in (0x004, 0x028, 0x02C, 0x044, 0xFFC):
        assert registers.read(address) == (0, True)
        assert registers.write(address, 1) is True
    assert registers.write(0x000, 0) is False
    assert registers.read(0x000) == (0x0DF00002, False)


def test_counters_saturate_and_clear():
    registers = RegisterFile(num_banks=2)
    registers.count("DROP1", 70000)
    registers.count("DROP3", 5)
    assert registers.read(0x034) == (0xFFFF, False)
    assert registers.read(0x03C) == (0, False)
    assert registers.write(0x034, 0x1234) is False
    assert registers.read(0x034) == (0, False)


def test_counter_clear_and_count_in_one_cycle():
    log = [(5, 1), (7, 2), (9, 1)]
    assert counter_value(log, [], 8) == 3
    assert counter_value(log, [7], 7) == 2
    assert counter_value(log, [7], 9) == 3
    assert counter_value(log, [6], 6) == 0
