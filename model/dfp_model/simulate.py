# ----------------------------------------------------------------------------
# simulate.py : whole-block run and stream comparison
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from .events import RegisterTimeline, accumulate
from .passes import PassWalker, ReadySchedule, build_passes
from .registers import COUNTER_MAX
from .stream import Pixel


@dataclass
class CompareResult:
    ok: bool
    message: str
    words_matched: int
    overrun: tuple
    histories: int

    def __bool__(self):
        return self.ok


class Expected:
    """Expected behaviour of one run from reset."""

    def __init__(self, events, passes, ready, num_banks, choices):
        self.events = events
        self.passes = passes
        self.ready = ready
        self.num_banks = num_banks

        walker = PassWalker(passes, events.rows, ready, choices=choices or {})
        hypotheses, words, failure = walker.walk()
        if failure is not None or len(hypotheses) != 1:
            raise RuntimeError(f"model run failed: {failure}")
        chosen = hypotheses[0]
        self.words = words
        self.overrun_count = chosen.overrun_range()[0]

        self.open_choices = list(chosen.uncertain)
        for item in passes:
            if len(item.configs) > 1:
                self.open_choices.append(f"pass {item.index} may take either register value")
        for data in events.rows:
            for column in range(len(data.saturated)):
                if data.overflow(column) == "maybe":
                    self.open_choices.append(f"overflow of row {data.row} column {column} depends on order")

    @property
    def determined(self):
        return not self.open_choices

    @property
    def drops(self):
        totals = self.events.drops() + [0] * (4 - self.num_banks)
        return [min(COUNTER_MAX, total) for total in totals]

    @property
    def drop_log(self):
        return self.events.drop_log

    def counters(self):
        values = {f"DROP{bank}": count for bank, count in enumerate(self.drops)}
        values["OVERRUN"] = min(COUNTER_MAX, self.overrun_count)
        return values

    def pixels(self):
        return [Pixel.unpack(word) for word in self.words]

    def compare(self, observed, cycles=None):
        """Match an observed stream against every outcome the specification allows.

        Cycles, when given, are the clk cycles of the observed transfers and
        let a pass that finished before the next row end count as complete.
        """
        walker = PassWalker(self.passes, self.events.rows, self.ready, choices=None)
        hypotheses, _, failure = walker.walk(list(observed), None if cycles is None else list(cycles))
        finished = [h for h in hypotheses if h.position == len(observed)]
        if finished:
            low = min(h.overrun_range()[0] for h in finished)
            high = max(h.overrun_range()[1] for h in finished)
            return CompareResult(True, "match", len(observed), (low, high), len(finished))

        if failure is not None:
            position, message = failure
        else:
            position = max((h.position for h in hypotheses), default=0)
            extra = observed[position] if position < len(observed) else None
            message = f"word {position}: unexpected extra word"
            if extra is not None:
                message += f" 0x{extra:08x} ({Pixel.unpack(extra)})"
        return CompareResult(False, message, position, (0, 0), 0)


def run(stimulus, writes=(), ready_low=(), num_banks=4, initial=None, choices=None):
    """Expected pixel stream and counters for a run that starts after reset.

    writes are (clk cycle, register offset, value) with the cycle at which the
    write completes in the register file; ready_low are inclusive (first, last)
    cycle ranges with depth_ready low; choices pick outcomes the specification
    leaves open ({"cut": {row index: column}, "dropped": {row index},
    "overflow": {(row index, column): bool}, "config": {pass index: option}}).
    """
    timeline = RegisterTimeline(writes, initial)
    events = accumulate(stimulus, timeline, num_banks)
    ready = ReadySchedule(ready_low)
    passes = build_passes(events.rows, timeline, ready)
    return Expected(events, passes, ready, num_banks, choices)


def compare_words(expected_words, observed_words):
    """Plain word-by-word comparison; returns None or the first mismatch text."""
    for position, (want, seen) in enumerate(zip(expected_words, observed_words)):
        if want != seen:
            return (f"word {position}: observed 0x{seen:08x} ({Pixel.unpack(seen)}), "
                    f"expected 0x{want:08x} ({Pixel.unpack(want)})")
    if len(expected_words) != len(observed_words):
        return f"length: observed {len(observed_words)} words, expected {len(expected_words)}"
    return None
