#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# depth_vectors.py : reference vectors for the depth stage testbench
# ----------------------------------------------------------------------------
"""Write pixel vectors for tb_dfp_depth from the phase and depth formulas.

Each output line holds, in hexadecimal: RATIO, DEPTH_SCALE, NUM_CAND_M1,
WRAP_TOL, CONF_SHIFT, CONF_MIN, re0, im0, re1, im1 (24-bit two's
complement), present, row, end of row, idle cycles after the pixel, and the
expected depth and confidence.
"""

import argparse
import math
import random

STEPS = 14
ATAN = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
        for i in range(STEPS)]
FULL_SCALE = 4_423_680
LIMIT_24 = 1 << 23

largest_vector = 0


# ----------------------------------------------------------------------------
# Reference formulas
# ----------------------------------------------------------------------------

def cordic(re, im):
    """Return (phase, amplitude) of one fused sum."""
    global largest_vector
    x, y = re, im
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        largest_vector = max(largest_vector, abs(x), abs(y))
    return z % 65536, x


def s16(value):
    return value - 65536 if value >= 32768 else value


def candidate_errors(phase0, phase1, ratio, count):
    offset = (phase0 * ratio) >> 16
    return [abs(s16(((n * ratio + offset) % 65536 - phase1) % 65536))
            for n in range(count)]


def pixel(sums, present, config):
    """Return (depth, confidence) of one pixel."""
    ratio, scale, num_cand_m1, wrap_tol, conf_shift, conf_min = config
    if not present:
        return 0, 0
    phase0, amp0 = cordic(*sums[0])
    phase1, amp1 = cordic(*sums[1])
    errors = candidate_errors(phase0, phase1, ratio, num_cand_m1 + 1)
    best = errors.index(min(errors))
    depth = min(65535, best * scale + ((phase0 * scale) >> 16))
    level = min(amp0, amp1) >> conf_shift
    if level < conf_min or errors[best] > wrap_tol:
        return depth, 0
    return depth, min(255, level)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def random_sum(rng, limit):
    return rng.randint(-limit, limit), rng.randint(-limit, limit)


def sum_with_phase(rng, target):
    """Find a fused sum whose CORDIC phase is exactly target."""
    for _ in range(20000):
        magnitude = rng.randint(1000, FULL_SCALE)
        angle = 2 * math.pi * (target + rng.uniform(-12, 12)) / 65536
        re = round(magnitude * math.cos(angle))
        im = round(magnitude * math.sin(angle))
        if cordic(re, im)[0] == target:
            return re, im
    return None


def tie_pixel(rng, config):
    """A pixel whose least candidate error is shared by two counts."""
    ratio, _, num_cand_m1, _, _, _ = config
    count = num_cand_m1 + 1
    if count == 1:
        return None
    for _ in range(200):
        first = random_sum(rng, FULL_SCALE)
        phase0, _ = cordic(*first)
        offset = (phase0 * ratio) >> 16
        points = sorted({(n * ratio + offset) % 65536 for n in range(count)})
        if len(points) < 2:
            # Every count gives the same candidate
            return first, random_sum(rng, FULL_SCALE)
        gaps = [((points[(k + 1) % len(points)] - points[k]) % 65536, k)
                for k in range(len(points))]
        even = [g for g in gaps if g[0] % 2 == 0]
        if not even:
            # Odd spacing everywhere, so no two counts can tie
            return None
        gap, k = rng.choice(even)
        target = (points[k] + gap // 2) % 65536
        second = sum_with_phase(rng, target)
        if second is None:
            continue
        errors = candidate_errors(phase0, target, ratio, count)
        if errors.count(min(errors)) >= 2:
            return first, second
    raise RuntimeError("no tie found")


def corner_sums():
    values = [0, 1, -1, FULL_SCALE, -FULL_SCALE, LIMIT_24 - 1, -LIMIT_24]
    sums = []
    for re in values:
        for im in values:
            sums.append((re, im))
    return sums


def configs(rng):
    """Constant sets, one per group of pixels."""
    fixed = [
        (round(65536 * 100 / 137), 3000, 7, 0xFFFF, 8, 0),
        (round(65536 * 100 / 137), 3000, 0, 0xFFFF, 8, 0),
        (32768, 40000, 1, 0x0800, 4, 10),
        (65536, 12345, 7, 0x1000, 0, 255),
        (0, 65535, 7, 0xFFFF, 15, 1),
        (0x3FFFF, 65535, 7, 0x0000, 2, 3),
        (round(65536 * 7 / 8), 65535, 7, 0xFFFF, 12, 0),
        (round(65536 * 5 / 9), 20000, 4, 0x0400, 10, 40),
    ]
    randoms = [(rng.randint(0, 0x3FFFF), rng.randint(0, 65535),
                rng.randint(0, 7), rng.randint(0, 0xFFFF),
                rng.randint(0, 15), rng.randint(0, 255)) for _ in range(12)]
    return fixed + randoms


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pixels", type=int, default=150,
                        help="random pixels per constant set")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    lines = []
    counts = {"corner": 0, "tie": 0, "random": 0, "absent": 0,
              "saturated": 0, "confident": 0}

    def emit(config, sums, present):
        depth, confidence = pixel(sums, present, config)
        (re0, im0), (re1, im1) = sums
        gap = rng.choice([0, 0, 0, 1, 2, 5])
        row = rng.randint(0, 95)
        eor = rng.randint(0, 1)
        fields = list(config) + [v & 0xFFFFFF for v in (re0, im0, re1, im1)]
        fields += [int(present), row, eor, gap, depth, confidence]
        lines.append(" ".join(f"{v:x}" for v in fields))
        counts["saturated"] += depth == 65535
        counts["confident"] += confidence > 0
        counts["absent"] += not present

    corners = corner_sums()
    for index, config in enumerate(configs(rng)):
        if index < 2:
            for first in corners:
                for second in corners:
                    emit(config, (first, second), True)
                    counts["corner"] += 1
        for _ in range(arguments.pixels):
            limit = rng.choice([FULL_SCALE, LIMIT_24 - 1, 255, 4095])
            sums = (random_sum(rng, limit), random_sum(rng, limit))
            emit(config, sums, rng.random() > 0.05)
            counts["random"] += 1
        for _ in range(6):
            sums = tie_pixel(rng, config)
            if sums is not None:
                emit(config, sums, True)
                counts["tie"] += 1

    with open(arguments.output, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")

    assert largest_vector < (1 << 25), largest_vector
    summary = ", ".join(f"{key} {value}" for key, value in counts.items())
    print(f"{len(lines)} vectors ({summary}), largest |x|, |y| {largest_vector}")


if __name__ == "__main__":
    main()
