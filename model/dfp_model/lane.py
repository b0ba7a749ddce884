# ----------------------------------------------------------------------------
# lane.py : event phase and quarter-wave sine lookup
# ----------------------------------------------------------------------------

import math

PHASE_BITS = 10
PHASE_CYCLE = 1 << PHASE_BITS
QUARTER = PHASE_CYCLE // 4

SINE_TABLE = tuple(math.floor(127 * math.sin(math.pi * k / 512) + 0.5)
                   for k in range(QUARTER + 1))


def event_phase(timestamp, recip):
    return ((timestamp * recip) >> 16) % PHASE_CYCLE


def sine(phase):
    quadrant = (phase >> 8) & 3
    index = phase & 0xFF
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[QUARTER - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[QUARTER - index]


def cosine(phase):
    return sine((phase + QUARTER) % PHASE_CYCLE)


def recip_for_period(period_bins):
    return round((1 << 26) / period_bins)


def event_terms(timestamp, recip):
    phase = event_phase(timestamp, recip)
    return cosine(phase), sine(phase)
