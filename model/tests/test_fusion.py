# ----------------------------------------------------------------------------
# test_fusion.py : bit length, weights and a 3x3 sum by hand
# ----------------------------------------------------------------------------

from dfp_model import Config, bitlen, distance, fuse, neighbour_weight


def test_bitlen_hand_values():
    hand = {0: 0, 1: 1, 2: 2, 3: 2, 4: 3, 7: 3, 8: 4, 255: 8, 256: 9,
            32767: 15, 32768: 16, 131071: 17, 262140: 18}
    for value, length in hand.items():
        assert bitlen(value) == length, value


def test_weight_index_clamps_at_15():
    weights = tuple(range(16))
    centre = (0, 0, 0, 0)
    assert neighbour_weight((0, 0, 0, 0), centre, weights) == 0
    assert neighbour_weight((1, 0, 0, 0), centre, weights) == 1
    assert neighbour_weight((0, -3, 0, 0), centre, weights) == 2
    assert neighbour_weight((16383, 0, 0, 0), centre, weights) == 14
    assert neighbour_weight((16384, 0, 0, 0), centre, weights) == 15
    assert neighbour_weight((32767, -32768, 32767, -32768), centre, weights) == 15


def test_weight_registers_unpack():
    config = Config.from_registers({"RATIO": 0, "DEPTH_SCALE": 0, "WRAP": 0, "CONF": 0,
                                    "WEIGHT_LO": 0x76543210, "WEIGHT_HI": 0xFEDCBA98})
    assert config.weights == tuple(range(16))


def test_fusion_by_hand():
    weights = (8, 7, 6, 5, 4, 3, 2, 1, 1, 1, 1, 1, 1, 1, 1, 3)
    centre = (100, 50, -20, 10)
    window = [
        (100, 50, -20, 10),               # d 0, weight 8
        (101, 50, -20, 10),               # d 1, weight 7
        (100, 53, -20, 10),               # d 3, weight 6
        (96, 50, -20, 10),                # d 4, weight 5
        centre,                           # weight 8
        (100, 50, -20, 250),              # d 240, weight 1
        (-100, -50, 20, -10),             # d 360, weight 1
        (32767, -32768, 32767, -32768),   # d 131050, weight 3
        (5, 5, 5, 5),                     # absent
    ]
    present = [True] * 8 + [False]
    assert distance(window[7], centre) == 131050
    assert fuse(window, present, weights) == ((101688, -96586), (97621, -97724))


def test_absent_positions_have_no_weight():
    window = [(1000, 0, 0, 1000)] * 9
    present = [False] * 4 + [True] + [False] * 4
    assert fuse(window, present, (8,) + (15,) * 15) == ((8000, 0), (0, 8000))
