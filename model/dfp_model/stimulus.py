# ----------------------------------------------------------------------------
# stimulus.py : TDC pin values per cycle and row descriptions
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

LANES = 4
COLUMNS = 128
ROWS = 96


@dataclass(frozen=True)
class Pins:
    """Packed TDC pin values of one clk cycle, as on the ports."""
    valid: int = 0
    column: int = 0
    time: int = 0
    period: int = 0
    row_start: int = 0
    row: int = 0
    row_end: int = 0

    def events(self):
        for lane in range(LANES):
            if (self.valid >> lane) & 1:
                yield (lane,
                       (self.column >> (7 * lane)) & 0x7F,
                       (self.time >> (12 * lane)) & 0xFFF,
                       (self.period >> lane) & 1)

    def idle(self):
        return not (self.valid or self.row_start or self.row_end)


@dataclass
class RowSpec:
    """One row: number, start cycle, dwell, events as (offset, lane, column, time, period)."""
    row: int
    start: int
    dwell: int = 4000
    events: list = field(default_factory=list)

    @property
    def end(self):
        return self.start + self.dwell - 1


class Stimulus:
    """Sparse per-cycle pin values, cycle 0 being the first cycle after reset."""

    def __init__(self):
        self.cycles = {}

    @classmethod
    def from_pins(cls, sequence):
        stimulus = cls()
        for cycle, pins in enumerate(sequence):
            if not pins.idle():
                stimulus.cycles[cycle] = pins
        return stimulus

    @classmethod
    def from_rows(cls, rows):
        stimulus = cls()
        for spec in rows:
            stimulus.merge(spec.start, Pins(row_start=1, row=spec.row))
            for offset, lane, column, timestamp, period in spec.events:
                stimulus.add_event(spec.start + offset, lane, column, timestamp, period)
            stimulus.merge(spec.end, Pins(row_end=1))
        return stimulus

    def merge(self, cycle, extra):
        pins = self.cycles.get(cycle, Pins())
        if pins.valid & extra.valid:
            raise ValueError(f"two events on one lane in cycle {cycle}")
        self.cycles[cycle] = Pins(valid=pins.valid | extra.valid,
                                  column=pins.column | extra.column,
                                  time=pins.time | extra.time,
                                  period=pins.period | extra.period,
                                  row_start=pins.row_start | extra.row_start,
                                  row=pins.row | extra.row,
                                  row_end=pins.row_end | extra.row_end)

    def add_event(self, cycle, lane, column, timestamp, period):
        self.merge(cycle, Pins(valid=1 << lane,
                               column=column << (7 * lane),
                               time=timestamp << (12 * lane),
                               period=period << lane))

    def last_cycle(self):
        return max(self.cycles, default=-1)

    def dense(self, length=None):
        length = self.last_cycle() + 1 if length is None else length
        return [self.cycles.get(cycle, Pins()) for cycle in range(length)]
