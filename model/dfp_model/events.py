# ----------------------------------------------------------------------------
# events.py : row tracking, event queues and sketch accumulation
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from .lane import event_terms
from .queues import BankQueues
from .registers import masked_write, reset_values
from .stimulus import COLUMNS, ROWS

SKETCH_MIN = -32768
SKETCH_MAX = 32767


class RegisterTimeline:
    """Register values seen by the clk domain; a write at cycle w counts for cycles after w."""

    def __init__(self, writes=(), initial=None):
        self.writes = sorted(writes, key=lambda write: write[0])
        self.initial = dict(initial) if initial else reset_values()

    def values_before(self, cycle):
        values = self.initial
        for when, offset, data in self.writes:
            if when >= cycle:
                break
            values = masked_write(values, offset, data)
        return values

    def values_through(self, cycle):
        return self.values_before(cycle + 1)

    def write_cycles_between(self, first, last):
        return sorted({when for when, _, _ in self.writes if first <= when <= last})


@dataclass
class RowData:
    """Sketches of one row as accumulated in the banks."""
    index: int
    row: int
    start: int
    recip: tuple
    end: int = None
    events: int = 0
    total: list = field(default_factory=lambda: [[0] * COLUMNS for _ in range(4)])
    positive: list = field(default_factory=lambda: [[0] * COLUMNS for _ in range(4)])
    negative: list = field(default_factory=lambda: [[0] * COLUMNS for _ in range(4)])
    running: list = field(default_factory=lambda: [[0] * COLUMNS for _ in range(4)])
    saturated: list = field(default_factory=lambda: [False] * COLUMNS)

    def add(self, column, period, cos_term, sin_term):
        self.events += 1
        for part, term in ((2 * period, cos_term), (2 * period + 1, sin_term)):
            self.total[part][column] += term
            if term > 0:
                self.positive[part][column] += term
            else:
                self.negative[part][column] += term
            value = self.running[part][column] + term
            if value > SKETCH_MAX or value < SKETCH_MIN:
                self.saturated[column] = True
                value = max(SKETCH_MIN, min(SKETCH_MAX, value))
            self.running[part][column] = value

    def sketch(self, column):
        return tuple(self.total[part][column] for part in range(4))

    def overflow(self, column):
        """'yes', 'no', or 'maybe' when it depends on the order and split of the sums."""
        parts = range(4)
        if any(not SKETCH_MIN <= self.total[p][column] <= SKETCH_MAX for p in parts):
            return "yes"
        if all(self.positive[p][column] <= SKETCH_MAX and self.negative[p][column] >= SKETCH_MIN
               for p in parts):
            return "no"
        return "maybe"

    def overflow_in_issue_order(self, column):
        return self.saturated[column]


@dataclass
class EventResult:
    rows: list
    drop_log: list
    issued: int
    ignored: int
    last_cycle: int

    def drops(self):
        return [sum(amount for _, amount in log) for log in self.drop_log]


def accumulate(stimulus, timeline, num_banks=4):
    queues = BankQueues(num_banks)
    rows = []
    drop_log = [[] for _ in range(num_banks)]
    open_row = None
    issued_count = 0
    ignored = 0

    cycle = 0
    stimulus_cycles = sorted(stimulus.cycles)
    next_index = 0
    last = stimulus.last_cycle()
    while cycle <= last or not queues.empty():
        pins = stimulus.cycles.get(cycle)

        # skip idle stretches
        if pins is None and queues.empty():
            while next_index < len(stimulus_cycles) and stimulus_cycles[next_index] <= cycle:
                next_index += 1
            if next_index == len(stimulus_cycles):
                break
            cycle = stimulus_cycles[next_index]
            continue

        arrivals = []
        closing = False
        if pins is not None:
            if pins.row_start and open_row is None and not pins.row_end:
                if pins.row >= ROWS:
                    raise ValueError(f"row number {pins.row} in cycle {cycle}")
                values = timeline.values_before(cycle)
                open_row = RowData(index=len(rows), row=pins.row, start=cycle,
                                   recip=(values["RECIP0"], values["RECIP1"]))
                rows.append(open_row)
            closing = bool(pins.row_end) and open_row is not None

            for lane, column, timestamp, period in pins.events():
                if open_row is None:
                    ignored += 1
                    continue
                cos_term, sin_term = event_terms(timestamp, open_row.recip[period])
                arrivals.append((lane, column % num_banks,
                                 (open_row, column, period, cos_term, sin_term)))

        issued, drops = queues.step(arrivals)
        for row_data, column, period, cos_term, sin_term in issued:
            row_data.add(column, period, cos_term, sin_term)
        issued_count += len(issued)
        for bank, amount in enumerate(drops):
            if amount:
                drop_log[bank].append((cycle, amount))

        if closing:
            open_row.end = cycle
            open_row = None
        cycle += 1

    return EventResult(rows=rows, drop_log=drop_log, issued=issued_count,
                       ignored=ignored, last_cycle=cycle - 1)


__all__ = ["RegisterTimeline", "RowData", "EventResult", "accumulate"]
