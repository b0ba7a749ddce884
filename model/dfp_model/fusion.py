# ----------------------------------------------------------------------------
# fusion.py : neighbour weights and weighted 3x3 complex sums
# ----------------------------------------------------------------------------

CENTRE = 4
FUSED_MIN = -(1 << 23)
FUSED_MAX = (1 << 23) - 1


def bitlen(value):
    length = 0
    while value > 0:
        value >>= 1
        length += 1
    return length


def distance(sketch, centre):
    return sum(abs(a - b) for a, b in zip(sketch, centre))


def neighbour_weight(sketch, centre, weights):
    return weights[min(15, bitlen(distance(sketch, centre)))]


def fuse(window, present, weights):
    """Window is nine (re0, im0, re1, im1) tuples in row-major order, centre at index 4."""
    centre = window[CENTRE]
    sums = [0, 0, 0, 0]
    for sketch, here in zip(window, present):
        if not here:
            continue
        weight = neighbour_weight(sketch, centre, weights)
        for part in range(4):
            sums[part] += weight * sketch[part]

    for value in sums:
        if not FUSED_MIN <= value <= FUSED_MAX:
            raise ArithmeticError(f"fused sum {value} outside 24 bits")
    return (sums[0], sums[1]), (sums[2], sums[3])
