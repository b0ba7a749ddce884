# ----------------------------------------------------------------------------
# passes.py : readout passes, line buffer and stream matching
# ----------------------------------------------------------------------------

import itertools
from dataclasses import dataclass, field

from .depth import cordic, depth_and_confidence
from .fusion import fuse
from .registers import Config
from .stream import Pixel, pack_pixel
from .stimulus import COLUMNS, ROWS

FIRST_PIXEL_LIMIT = 128
PASS_SPAN = 2 * (COLUMNS - 1)
COMPLETE = COLUMNS
ALL_CUTS = frozenset(range(COLUMNS + 1))
HYPOTHESIS_LIMIT = 64


@dataclass
class Pass:
    index: int
    kind: str
    data: object
    centre: int
    end: int
    next_end: object
    configs: list


@dataclass(frozen=True)
class LineRow:
    data: object
    cut: object


@dataclass
class Hypothesis:
    position: int = 0
    line: tuple = ()
    previous: object = None
    domains: dict = field(default_factory=dict)
    dropped: tuple = ()
    cut_rows: tuple = ()
    previous_done: object = -1
    uncertain: tuple = ()

    def copy(self):
        return Hypothesis(self.position, self.line, self.previous, dict(self.domains),
                          self.dropped, self.cut_rows, self.previous_done, self.uncertain)

    def overrun_range(self):
        low = len(self.dropped)
        high = len(self.dropped)
        for row_index in self.cut_rows:
            domain = self.domains[("cut", row_index)]
            if COMPLETE not in domain:
                low += 1
            if any(k < COMPLETE for k in domain):
                high += 1
        return low, high


# ----------------------------------------------------------------------------
# Pass list
# ----------------------------------------------------------------------------

class ReadySchedule:
    def __init__(self, low_intervals=()):
        self.low = sorted(low_intervals)

    def high_between(self, first, last):
        return not any(low_first <= last and low_last >= first for low_first, low_last in self.low)


def build_passes(rows, timeline, ready):
    closed = [row for row in rows if row.end is not None]
    passes = []
    for position, data in enumerate(closed):
        next_end = closed[position + 1].end if position + 1 < len(closed) else None
        passes.append(Pass(len(passes), "row", data, data.row - 1, data.end, next_end, []))
        if data.row == ROWS - 1:
            passes.append(Pass(len(passes), "flush", None, ROWS - 1, data.end, next_end, []))

    # constants, with the writes that may or may not reach a pass
    done = -1
    for item in passes:
        if done is None:
            window_end = item.next_end if item.next_end is not None else item.end + 10 ** 9
        else:
            start = max(item.end, done)
            window_end = start + FIRST_PIXEL_LIMIT
            done = start + FIRST_PIXEL_LIMIT + PASS_SPAN
            late = item.kind == "row" and item.next_end is not None and done >= item.next_end
            if late or not ready.high_between(item.end, done):
                done = None
        options = [Config.from_registers(timeline.values_before(item.end))]
        for when in timeline.write_cycles_between(item.end, window_end):
            option = Config.from_registers(timeline.values_through(when))
            if option not in options:
                options.append(option)
        item.configs = options
    return passes


# ----------------------------------------------------------------------------
# Pixel evaluation
# ----------------------------------------------------------------------------

def initial_domain(variable, rows_by_index, choices):
    kind = variable[0]
    if kind == "cut":
        if choices is not None:
            return frozenset({choices.get("cut", {}).get(variable[1], COMPLETE)})
        return ALL_CUTS
    if kind == "overflow":
        data = rows_by_index[variable[1]]
        state = data.overflow(variable[2])
        if state == "yes":
            return frozenset({True})
        if state == "no":
            return frozenset({False})
        if choices is not None:
            forced = choices.get("overflow", {}).get((variable[1], variable[2]))
            guess = data.overflow_in_issue_order(variable[2]) if forced is None else forced
            return frozenset({guess})
        return frozenset({False, True})
    if kind == "config":
        if choices is not None:
            return frozenset({choices.get("config", {}).get(variable[1], 0)})
        return frozenset(range(variable[2]))
    raise KeyError(variable)


def fused_word(window, present, config, centre_row, end_of_row):
    if not present[4]:
        return pack_pixel(0, 0, end_of_row, centre_row)
    fused0, fused1 = fuse(window, present, config.weights)
    phi0, amp0 = cordic(*fused0)
    phi1, amp1 = cordic(*fused1)
    depth, confidence = depth_and_confidence(phi0, phi1, amp0, amp1, config)
    return pack_pixel(depth, confidence, end_of_row, centre_row)


class PassWalker:

    def __init__(self, passes, rows, ready, choices=None):
        self.passes = passes
        self.rows_by_index = {row.index: row for row in rows}
        self.ready = ready
        self.choices = choices

    def domain(self, hypothesis, variable):
        if variable not in hypothesis.domains:
            hypothesis.domains[variable] = initial_domain(variable, self.rows_by_index, self.choices)
        return hypothesis.domains[variable]

    def sources(self, hypothesis, item):
        centre = item.centre
        top = None
        if centre - 1 >= 0 and len(hypothesis.line) == 2 and hypothesis.line[0].data.row == centre - 1:
            top = hypothesis.line[0]
        middle = hypothesis.line[-1]
        bottom = None
        if item.kind == "row" and centre + 1 < ROWS:
            bottom = LineRow(item.data, ("cut", item.data.index))
        return (top, middle, bottom)

    def pixel_options(self, hypothesis, item, sources, column):
        """List of (word, {variable: subset of its domain}) over all open choices."""
        factors = []
        variable_names = []
        for source in sources:
            if source is None or source.cut is None:
                continue
            groups = {}
            for cut in self.domain(hypothesis, source.cut):
                lost = tuple(c >= cut for c in (column - 1, column, column + 1))
                groups.setdefault(lost, set()).add(cut)
            variable_names.append(source.cut)
            factors.append([(frozenset(group), min(group)) for group in groups.values()])

        for source in sources:
            if source is None:
                continue
            for neighbour in (column - 1, column, column + 1):
                if 0 <= neighbour < COLUMNS:
                    variable = ("overflow", source.data.index, neighbour)
                    if variable in variable_names:
                        continue
                    domain = self.domain(hypothesis, variable)
                    variable_names.append(variable)
                    factors.append([(frozenset({value}), value) for value in domain])

        config_variable = ("config", item.index, len(item.configs))
        variable_names.append(config_variable)
        factors.append([(frozenset({value}), value) for value in self.domain(hypothesis, config_variable)])

        options = []
        for combination in itertools.product(*factors):
            chosen = {name: rep for name, (_, rep) in zip(variable_names, combination)}
            window = []
            present = []
            for source in sources:
                for neighbour in (column - 1, column, column + 1):
                    if source is None or not 0 <= neighbour < COLUMNS:
                        window.append((0, 0, 0, 0))
                        present.append(False)
                        continue
                    lost = source.cut is not None and neighbour >= chosen[source.cut]
                    overflowed = chosen[("overflow", source.data.index, neighbour)]
                    window.append(source.data.sketch(neighbour))
                    present.append(not lost and not overflowed)
            config = item.configs[chosen[config_variable]]
            word = fused_word(window, present, config, item.centre, int(column == COLUMNS - 1))
            subsets = {name: subset for name, (subset, _) in zip(variable_names, combination)}
            options.append((word, subsets))
        return options

    # ------------------------------------------------------------------------
    # Pass steps
    # ------------------------------------------------------------------------

    def timing(self, hypothesis, item, emits, cycles):
        """Return (certainly complete, may be dropped, done bound or None)."""
        done = None
        if emits and cycles is not None and hypothesis.position + COLUMNS - 1 < len(cycles):
            done = cycles[hypothesis.position + COLUMNS - 1]
            complete = item.next_end is None or done < item.next_end
        elif hypothesis.previous_done is not None:
            start = max(item.end, hypothesis.previous_done)
            bound = start + FIRST_PIXEL_LIMIT + PASS_SPAN
            if self.ready.high_between(item.end, bound):
                done = bound
            complete = done is not None and (item.next_end is None or bound < item.next_end)
        else:
            complete = item.next_end is None
        if item.kind == "flush":
            return True, False, done
        dropped = (not complete and item.next_end is not None
                   and (hypothesis.previous_done is None or hypothesis.previous_done >= item.next_end))
        return complete, dropped, done

    def emits(self, hypothesis, item):
        return (item.centre >= 0 and hypothesis.previous is not None
                and hypothesis.previous.row == item.centre)

    def emit(self, hypothesis, item, observed, words):
        """Walk the 128 pixels; narrow choices against observed words or record the words."""
        sources = self.sources(hypothesis, item)
        for column in range(COLUMNS):
            options = self.pixel_options(hypothesis, item, sources, column)
            if observed is None:
                words.append(options[0][0])
                continue
            if hypothesis.position >= len(observed):
                return f"stream ends before row {item.centre} column {column}"
            seen = observed[hypothesis.position]
            matching = [subsets for word, subsets in options if word == seen]
            if not matching:
                expected = sorted({word for word, _ in options})
                text = " or ".join(f"0x{word:08x} ({Pixel.unpack(word)})" for word in expected[:4])
                return (f"word {hypothesis.position}: row {item.centre} column {column} "
                        f"observed 0x{seen:08x} ({Pixel.unpack(seen)}), expected {text}")
            for name in matching[0]:
                hypothesis.domains[name] = frozenset().union(*(subsets[name] for subsets in matching))
            hypothesis.position += 1
        return None

    def step(self, hypothesis, item, observed, cycles, words):
        """Successor hypotheses after one pass, and the first mismatch text if any failed."""
        emits = self.emits(hypothesis, item)
        complete, may_drop, done = self.timing(hypothesis, item, emits, cycles)
        successors = []
        failure = None

        forced_drop = (self.choices is not None
                       and item.kind == "row"
                       and item.data.index in self.choices.get("dropped", ()))
        if not forced_drop:
            kept = hypothesis.copy()
            if item.kind == "row":
                variable = ("cut", item.data.index)
                domain = self.domain(kept, variable)
                if complete:
                    domain = domain & {COMPLETE}
                kept.domains[variable] = domain
                if not complete:
                    kept.uncertain += (f"pass of row {item.data.row} (end cycle {item.end}) may be late",)
            if item.kind == "row" and not kept.domains[("cut", item.data.index)]:
                failure = (kept.position, f"pass of row {item.data.row} cannot be complete")
            else:
                if emits:
                    failure = self.emit(kept, item, observed, words)
                    if failure is not None:
                        failure = (kept.position, failure)
                if failure is None:
                    if item.kind == "row":
                        kept.line = (kept.line + (LineRow(item.data, ("cut", item.data.index)),))[-2:]
                        kept.previous = item.data
                        kept.cut_rows += (item.data.index,)
                    else:
                        kept.previous = None
                    kept.previous_done = done
                    successors.append(kept)

        if item.kind == "row" and (forced_drop or (may_drop and self.choices is None)):
            dropped = hypothesis.copy()
            dropped.dropped += (item.data.index,)
            dropped.previous = None
            dropped.previous_done = None
            dropped.uncertain += (f"pass of row {item.data.row} may be dropped",)
            successors.append(dropped)
        return successors, failure

    def walk(self, observed=None, cycles=None):
        """Generate words (observed None) or match an observed stream. Returns (hypotheses, words, failure)."""
        hypotheses = [Hypothesis()]
        words = []
        failure = None
        for item in self.passes:
            following = []
            for hypothesis in hypotheses:
                successors, reason = self.step(hypothesis, item, observed, cycles, words)
                following.extend(successors)
                if reason is not None and (failure is None or reason[0] >= failure[0]):
                    failure = reason
            if len(following) > HYPOTHESIS_LIMIT:
                raise RuntimeError(f"more than {HYPOTHESIS_LIMIT} open readout histories at pass {item.index}")
            hypotheses = following
            if not hypotheses:
                break
        return hypotheses, words, failure
