#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# phase_search.py : least clock phases and period of the SRAM
# ----------------------------------------------------------------------------
"""Search the least high and low phase of the SRAM's clocks at one corner,
and check the period that they make, with ngspice runs of a phase deck.

Every cycle of a phase deck has the phases under test, on both clocks. Port 0
writes zeros to word 1 and ones to word 255 (both in column 1, with every row
bit different), then writes the other word of each row while port 1 reads it:
word 1, word 255, word 1. Each read of port 1 follows a read of the opposite
data on the same bitlines, and the next access of port 1 takes its data. A
deck passes when every bit of every read holds its data over the window that
the view's arcs give it (or, with --own-window, the deck's own read at the
passing ends), from read valid (5% later) after the falling edge to read lost
(5% earlier) after the next rising edge.
"""

import argparse
import concurrent.futures
import json
import sys
import threading
from pathlib import Path

import sram_char
import write_liberty

TOLERANCE = 0.05
GRID = 0.05
WORD_ZEROS, WORD_ONES = 1, 255


# ----------------------------------------------------------------------------
# Phase deck
# ----------------------------------------------------------------------------

def phase_deck(corner, netlist, high, low, clock_slew, load, reference):
    deck = sram_char.Deck(f"phases, {corner}, high {high:.2f} ns, low {low:.2f} ns, clock slew {clock_slew} ns, "
                          f"load {load} pF", corner, netlist, "sram_flat")
    vdd = deck.vdd
    period = high + low
    rises = [sram_char.SETTLE + 1.0 + k * period for k in range(5)]
    deck.clock("clk0", rises, high, clock_slew)
    deck.clock("clk1", rises, high, clock_slew)

    # Inputs change in the middle of each low phase; the first cycle's levels
    # are the starting levels
    at = [rise - low / 2 for rise in rises]

    def word_levels(port, words):
        for bit in range(8):
            levels = [vdd * ((word >> bit) & 1) for word in words]
            deck.level(f"addr{port}[{bit}]", levels[0], list(zip(at[1:], levels[1:])), 0.05)

    # Port 0: writes only, the last two to the other word of the row being read
    port0 = [(WORD_ZEROS, 0.0), (WORD_ONES, vdd), (WORD_ONES - 1, 0.0), (WORD_ZEROS - 1, vdd), None]
    deck.level("csb0", 0.0, [(at[4], vdd)], 0.05)
    deck.level("web0", 0.0, [], 0.05)
    word_levels(0, [(access or port0[3])[0] for access in port0])
    for bit in range(32):
        data = [(access or port0[3])[1] for access in port0]
        deck.level(f"din0[{bit}]", data[0], list(zip(at[1:], data[1:])), 0.05)
    for bit in range(4):
        deck.level(f"wmask0[{bit}]", vdd, [], 0.05)

    # Port 1: idle, then zeros, ones, zeros
    port1 = [None, WORD_ZEROS, WORD_ONES, WORD_ZEROS, None]
    deck.level("csb1", vdd, [(at[1], 0.0), (at[4], vdd)], 0.05)
    word_levels(1, [word if word is not None else WORD_ZEROS for word in port1])

    for bit in range(32):
        deck.lines.append(f"Cload0_{bit} dout0_{bit} 0 {load}p")
        deck.lines.append(f"Cload1_{bit} dout1_{bit} 0 {load}p")
    control = ["wrdata phases.txt v(clk1) " + " ".join(f"v(dout1_{b})" for b in range(32))]

    # The deck runs on until a wrong last read would have come out and been seen
    falls = [rise + high for rise in rises]
    stop = max(rises[4] + 1.3 * reference["lost"], falls[3] + 1.1 * reference["valid"]) + 0.5
    info = {"rises": rises, "falls": falls, "stop": stop, "vdd": vdd, "high": high, "low": low}
    return deck.finish(stop, 0.05, control), info


def judge(folder, info, reference):
    """Verdict of one phase deck and the worst delays of its read of ones.

    Each read must hold its data from the view's valid arc after its falling
    edge until the view's lost arc after the next rising edge, both within 5%.
    """
    times, waves = sram_char.read_waves(folder / "phases.txt", 33)
    times = [t * 1e9 for t in times]
    rises, falls, vdd = info["rises"], info["falls"], info["vdd"]
    faults, valid, lost = [], [], []
    for edge, ones in ((1, False), (2, True), (3, False)):
        start = falls[edge] + (1 + TOLERANCE) * reference["valid"]
        end = rises[edge + 1] + (1 - TOLERANCE) * reference["lost"]
        if end <= start:
            faults.append(f"edge {edge}: the view's arcs leave no time for the data")
            continue
        for bit in range(32):
            values = waves[bit + 1]
            half = sram_char.crossings(times, values, vdd / 2)
            right = (sram_char.sample(times, values, start) > vdd / 2) == ones
            if not right or any(start < t < end for t, _ in half):
                faults.append(f"edge {edge}: dout1[{bit}] is not {int(ones)} from {start:.2f} to {end:.2f} ns")
                continue
            if ones:
                valid.append(max((t for t, d in half if d == "rise" and t <= start), default=0.0) - falls[edge])
                down = sram_char.first(half, end, "fall", times[-1] + 1.0)
                if down is not None:
                    lost.append(down - rises[edge + 1])

    found = {"valid": max(valid) if valid else None, "lost": min(lost) if len(lost) == 32 else None}
    return {**found, "pass": not faults, "faults": faults[:6]}


def own_delays(folder, info):
    """Worst valid and least lost delay of the read of ones at edge 2, whatever the window."""
    times, waves = sram_char.read_waves(folder / "phases.txt", 33)
    times = [t * 1e9 for t in times]
    rises, falls, vdd = info["rises"], info["falls"], info["vdd"]
    valid, lost = [], []
    for bit in range(32):
        half = sram_char.crossings(times, waves[bit + 1], vdd / 2)
        up = sram_char.first(half, falls[2], "rise", rises[4])
        down = sram_char.first(half, max(rises[3], up or rises[3]), "fall", rises[4])
        if up is None or down is None:
            sys.exit(f"{folder}: dout1[{bit}] gives no read of 1 at edge 2, so the deck sets no window")
        valid.append(up - falls[2])
        lost.append(down - rises[3])
    return {"valid": max(valid), "lost": min(lost)}


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

class Search:
    def __init__(self, args):
        self.args = args
        self.corner = args.corner
        self.netlist = str(Path(args.netlist).resolve())
        self.out = Path(args.out) / args.corner
        result = json.loads(Path(args.results).read_text())
        slews, loads, tables = write_liberty.read_tables(result, 1)

        # The largest clock slew and load of the view's grid, at which the read is slowest
        self.clock_slew, self.load = slews[-1], loads[-1]
        self.reference = {"valid": tables["valid"][-1][-1], "lost": tables["lost"][-1][-1]}
        self.characterised = result["period"] / 2
        self.passing = dict(zip(("high", "low"), args.passing or (self.characterised, self.characterised)))
        self.runs = concurrent.futures.ThreadPoolExecutor(args.jobs)
        self.lock = threading.Lock()
        self.out.mkdir(parents=True, exist_ok=True)
        self.path = self.out / f"search_{args.series.replace(',', '_')}.json"
        # The window is the view's arcs, or with --own-window this deck's own read at
        # the passing ends, where the view's read-valid arc is short of the deck's
        self.window = self.reference
        if args.own_window:
            folder, info, cost = self.run(self.passing["high"], self.passing["low"])
            self.window = own_delays(folder, info)
        self.found = {"window": self.window, "corner": self.corner, "clock_slew": self.clock_slew, "load": self.load,
                      "reference": self.reference, "characterised_phase": self.characterised,
                      "passing": self.passing, "step": args.step, "tolerance": TOLERANCE}

    def run(self, high, low):
        text, info = phase_deck(self.corner, self.netlist, high, low, self.clock_slew, self.load, self.reference)
        folder = self.out / f"high_{high:.2f}_low_{low:.2f}"
        cost = self.runs.submit(sram_char.run_deck, folder, text, 1).result()
        return folder, info, cost

    def probe(self, high, low):
        folder, info, cost = self.run(high, low)
        verdict = {"high": high, "low": low, **judge(folder, info, self.window), "run": cost,
                   "simulated_ns": round(info["stop"], 3), "folder": folder.name}
        timing = "reused" if cost["wall_s"] is None else f"{cost['wall_s']:.0f} s, {cost['peak_mb']:.0f} MB"
        print(f"{self.corner} high {high:.2f} low {low:.2f}: {'pass' if verdict['pass'] else 'fail'} ({timing})"
              + "".join(f"\n    {fault}" for fault in verdict["faults"]), flush=True)
        with self.lock:
            self.found.setdefault("probes", {})[folder.name] = verdict
            self.save()
        return verdict

    def save(self):
        self.path.write_text(json.dumps(self.found, indent=1, sort_keys=True))

    def bisect(self, kind, lowest):
        """Least passing phase of one kind, the other held at its passing end."""
        passing, failing = self.passing[kind], lowest
        while passing - failing > self.args.step + 1e-9:
            middle = round((passing + failing) / 2 / GRID) * GRID
            if self.args.probes is not None and len(self.found.get(kind, {}).get("probes", [])) >= self.args.probes:
                break
            phases = (middle, self.passing["low"]) if kind == "high" else (self.passing["high"], middle)
            verdict = self.probe(*phases)
            if verdict["pass"]:
                passing = middle
            else:
                failing = middle
            with self.lock:
                series = self.found.setdefault(kind, {"probes": []})
                if verdict["folder"] not in series["probes"]:
                    series["probes"].append(verdict["folder"])
                series.update({"least": passing, "failing": failing, "done": passing - failing <= self.args.step + 1e-9})
                self.save()
        with self.lock:
            self.found.setdefault(kind, {"probes": []}).update(
                {"least": passing, "failing": failing, "done": passing - failing <= self.args.step + 1e-9})
            self.save()
        return passing

    def period(self, high, low):
        """Both least phases in one deck. Where that fails, the low phase is searched
        again with the high phase held at its least, between the least low phase and
        the low phase at which the high series passed; where no such search is
        left, both phases are raised a step until a deck passes."""
        verdict = self.probe(high, low)
        self.record_period(high, low, verdict)
        if verdict["pass"]:
            return True
        if self.passing["low"] > low and "high" in self.found:
            passing, failing = self.passing["low"], low
            while passing - failing > self.args.step + 1e-9:
                middle = round((passing + failing) / 2 / GRID) * GRID
                if self.probe(high, middle)["pass"]:
                    passing = middle
                else:
                    failing = middle
            # The high series' deck at this high phase and the passing low phase
            verdict = self.probe(high, passing)
            self.record_period(high, passing, verdict)
            return verdict["pass"]
        for attempt in range(2):
            high, low = high + self.args.step, low + self.args.step
            verdict = self.probe(high, low)
            self.record_period(high, low, verdict)
            if verdict["pass"]:
                return True
        return False

    def record_period(self, high, low, verdict):
        with self.lock:
            self.found["period"] = {"high": high, "low": low, "least": high + low, "pass": verdict["pass"],
                                    "folder": verdict["folder"]}
            self.found.setdefault("period_probes", []).append(verdict["folder"])
            self.save()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("corner", choices=sram_char.CORNERS)
    parser.add_argument("netlist")
    parser.add_argument("--results", required=True, help="CORNER.json of sram_char.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--step", type=float, required=True, help="resolution of the search, ns")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--series", default="high,low,period")
    parser.add_argument("--probes", type=int, help="stop each series after this many probes")
    parser.add_argument("--passing", type=float, nargs=2, metavar=("HIGH", "LOW"),
                        help="phases that pass, in place of the read deck's half period")
    parser.add_argument("--failing", type=float, nargs=2, metavar=("HIGH", "LOW"),
                        help="phases known to fail, in place of the lower ends")
    parser.add_argument("--own-window", action="store_true",
                        help="judge each read against the deck's own read at the passing ends, not the view's arcs")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    search = Search(args)
    series = args.series.split(",")

    # Lower ends of the search: a high phase as short as the clock's own ramp,
    # and a low phase so short that the slowest bit cannot reach half the supply
    # before the view's lost arc
    lowest = {"high": search.clock_slew / sram_char.SLEW_SHARE,
              "low": max(0.0, search.reference["valid"] - search.reference["lost"])}
    if args.failing:
        lowest = dict(zip(("high", "low"), args.failing))
    threads = {kind: concurrent.futures.ThreadPoolExecutor(1).submit(search.bisect, kind, lowest[kind])
               for kind in ("high", "low") if kind in series}
    least = {kind: job.result() for kind, job in threads.items()}

    if "period" in series:
        if not all(search.found.get(kind, {}).get("done") for kind in ("high", "low")):
            sys.exit(f"{args.corner}: the phase searches are not complete, so the period is not checked")
        if not search.period(search.found["high"]["least"], search.found["low"]["least"]):
            sys.exit(f"FAIL {args.corner}: no period passed within two steps of the least phases")
        period = search.found["period"]
        # The corner's figures are written only once the period passes, for the views
        summary = {key: search.found[key] for key in ("corner", "clock_slew", "load", "reference", "step", "high",
                                                     "low", "period", "characterised_phase", "passing", "window")}
        summary["failing"] = lowest
        summary["probes"] = search.found["probes"]
        (Path(args.out) / f"{args.corner}.json").write_text(json.dumps(summary, indent=1, sort_keys=True))
        print(f"PASS {args.corner} least high {period['high']:.2f} ns, low {period['low']:.2f} ns, "
              f"period {period['least']:.2f} ns")
    else:
        print(f"{args.corner} " + ", ".join(f"least {kind} {value:.2f} ns" for kind, value in least.items()))


if __name__ == "__main__":
    main()
