# ----------------------------------------------------------------------------
# depth.py : vectoring CORDIC, wrap count, depth and confidence
# ----------------------------------------------------------------------------

import math

CORDIC_STEPS = 14
ATAN_TABLE = tuple(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
                   for i in range(CORDIC_STEPS))


def cordic(real, imag):
    x, y = real, imag
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0

    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]

    return z % 65536, x


def signed16(value):
    return value - 65536 if value >= 32768 else value


def wrap_select(phi0, phi1, ratio, num_cand_m1):
    base = (phi0 * ratio) >> 16
    best_count, best_error = 0, None
    for count in range(num_cand_m1 + 1):
        guess = (count * ratio + base) % 65536
        error = abs(signed16((guess - phi1) % 65536))
        if best_error is None or error < best_error:
            best_count, best_error = count, error
    return best_count, best_error


def depth_unit(phi0, phi1, amp0, amp1, config):
    """Depth and confidence as the depth unit registers them."""
    count, error = wrap_select(phi0, phi1, config.ratio, config.num_cand_m1)
    depth = min(65535, count * config.depth_scale + ((phi0 * config.depth_scale) >> 16))

    level = min(amp0, amp1) >> config.conf_shift
    if level < config.conf_min or error > config.wrap_tol:
        confidence = 0
    else:
        confidence = min(255, level)
    return depth, confidence


def depth_and_confidence(phi0, phi1, amp0, amp1, config):
    """Depth and confidence as the depth stream sends them."""
    depth, confidence = depth_unit(phi0, phi1, amp0, amp1, config)

    # A level of 0 with CONF_MIN 0 also gives confidence 0
    if confidence == 0:
        depth = 0
    return depth, confidence
