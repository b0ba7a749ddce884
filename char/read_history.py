#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_history.py : read of ones after zeros on the same bitlines
# ----------------------------------------------------------------------------
"""Time the read that follows a read of the opposite data on its own bitlines.

The read deck of sram_char.py reads each word of ones after idle bitlines or
after a read of the other column. The phase decks of phase_search.py read ones
after zeros on the same bitlines, and at the slow corner that read is 6% to 9%
later than the read deck's (doc/sram_views.rst section 11). A history deck runs
the phase decks' sequence with the read deck's grid: the outputs carry the
grid's loads in turn, the clocks take one slew of the grid, and the phases are
ones that the view allows: its least low phase, and a longer one where the
read outlasts the least low phase, with the read deck's half period and a
longer high phase, since a longer high phase gave a later read.

Port 0 writes zeros to word 1 and ones to word 255 (both in column 1, with
every row bit different), then zeros to word 254 while port 1 reads word 255
after word 1, and ones to word 0 while port 1 reads word 1 again. The read of
ones at edge 2 is timed on every bit: valid after the falling edge, lost after
the next rising edge, as in the read deck, except that an output that dips
below half the supply after the next rising edge and rises again is valid
only from its last rise (seen at the typical corner, where the read outlasts
the least low phase). A control deck (--first-word 0)
reads word 0, in the other column, at edge 1, so that the bitlines of word 255
were last precharged without a read, and differs in that alone. A second
control (--read-deck) runs the read deck's own sequence at the history
deck's phases.

The results have the read deck's form, so that write_liberty.py takes the
worst of both for each table point.
"""

import argparse
import concurrent.futures
import json
import sys
from pathlib import Path

import sram_char
import write_liberty

WORD_ZEROS, WORD_ONES = 1, 255


def history_deck(corner, netlist, high, low, clock_slew, loads, first_word, reference, first_ones=False):
    title = f"history, {corner}, high {high:.2f} ns, low {low:.2f} ns, clock slew {clock_slew} ns, " \
            f"first read of word {first_word}"
    if first_ones:
        title += ", written with ones"
    deck = sram_char.Deck(title, corner, netlist, "sram_flat")
    vdd = deck.vdd
    period = high + low
    rises = [sram_char.SETTLE + 1.0 + k * period for k in range(5)]
    falls = [rise + high for rise in rises]
    deck.clock("clk0", rises, high, clock_slew)
    deck.clock("clk1", rises, high, clock_slew)
    # Inputs change in the middle of each low phase
    at = [rise - low / 2 for rise in rises]

    def word_levels(port, words):
        for bit in range(8):
            levels = [vdd * ((word >> bit) & 1) for word in words]
            deck.level(f"addr{port}[{bit}]", levels[0], list(zip(at[1:], levels[1:])), 0.05)

    # Port 0: writes only, the last two to the other word of the row being read
    first = (first_word, vdd) if first_ones else (WORD_ZEROS, 0.0)
    port0 = [first, (WORD_ONES, vdd), (WORD_ONES - 1, 0.0), (WORD_ZEROS - 1, vdd), None]
    deck.level("csb0", 0.0, [(at[4], vdd)], 0.05)
    deck.level("web0", 0.0, [], 0.05)
    word_levels(0, [(access or port0[3])[0] for access in port0])
    data = [(access or port0[3])[1] for access in port0]
    for bit in range(32):
        deck.level(f"din0[{bit}]", data[0], list(zip(at[1:], data[1:])), 0.05)
    for bit in range(4):
        deck.level(f"wmask0[{bit}]", vdd, [], 0.05)

    # Port 1: idle, the first read, ones, zeros
    port1 = [None, first_word, WORD_ONES, WORD_ZEROS, None]
    deck.level("csb1", vdd, [(at[1], 0.0), (at[4], vdd)], 0.05)
    word_levels(1, [word if word is not None else WORD_ZEROS for word in port1])

    for bit in range(32):
        load = loads[bit % len(loads)]
        deck.lines.append(f"Cload0_{bit} dout0_{bit} 0 {load}p")
        deck.lines.append(f"Cload1_{bit} dout1_{bit} 0 {load}p")
    control = ["wrdata history.txt v(clk1) " + " ".join(f"v(dout1_{b})" for b in range(32))]
    # The deck ends once the read of edge 2 has been lost after edge 3
    stop = max(falls[2] + 1.3 * reference["valid"], rises[3] + 2.0 * reference["lost"]) + 0.5
    info = {"rises": rises, "falls": falls, "stop": stop, "vdd": vdd, "high": high, "low": low,
            "loads": list(loads), "clock_slew": clock_slew, "first_word": first_word}
    return deck.finish(stop, 0.05, control), info


def measure(folder, info):
    times, waves = sram_char.read_waves(folder / "history.txt", 33)
    times = [t * 1e9 for t in times]
    rises, falls, vdd = info["rises"], info["falls"], info["vdd"]
    found = {"valid": [], "lost": []}
    for bit in range(32):
        load = info["loads"][bit % len(info["loads"])]
        # The valid crossing may come after the next rising edge, within the high phase
        arcs = sram_char.read_arcs(times, waves[bit + 1], vdd, falls[2], rises[3], info["high"],
                                   times[-1] - rises[3], f"{folder}: dout1[{bit}]", settled=True)
        if arcs is None:
            found.setdefault("failed", []).append({"port": 1, "bit": bit, "edge": 2, "load": load})
            continue
        found["valid"].append({"port": 1, "bit": bit, "edge": 2, "load": load,
                               "delay": arcs["valid"], "slew": arcs["valid_slew"]})
        found["lost"].append({"port": 1, "bit": bit, "edge": 2, "load": load,
                              "delay": arcs["lost"], "slew": arcs["lost_slew"]})
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("corner", choices=sram_char.CORNERS)
    parser.add_argument("netlist")
    parser.add_argument("--results", required=True, help="CORNER.json of sram_char.py, for the deck's length")
    parser.add_argument("--phases", required=True, help="CORNER.json of phase_search.py, for the least low phase")
    parser.add_argument("--highs", type=float, nargs="+", required=True, help="high phases, ns")
    parser.add_argument("--lows", type=float, nargs="+",
                        help="low phases, ns, in place of the least low phase of the phase search")
    parser.add_argument("--clock-slews", type=float, nargs="*", help="clock slews, in place of the read deck's")
    parser.add_argument("--first-word", type=int, default=WORD_ZEROS, choices=(0, WORD_ZEROS))
    parser.add_argument("--first-ones", action="store_true",
                        help="with --first-word 0, port 0 first writes ones to word 0, so that the first read gives ones")
    parser.add_argument("--read-deck", action="store_true",
                        help="run the read deck's own sequence at these phases, as a control")
    parser.add_argument("--inputs-after", type=float, nargs="+",
                        help="with --read-deck, the inputs change this long after each falling edge, ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    result = json.loads(Path(args.results).read_text())
    phases = json.loads(Path(args.phases).read_text())
    if phases["corner"] != args.corner or not phases["period"]["pass"]:
        sys.exit(f"{args.phases} holds no period that passed at {args.corner}")
    lows = args.lows or [phases["period"]["low"]]
    if min(lows) < phases["period"]["low"]:
        sys.exit(f"a low phase of {min(lows)} ns is shorter than the view allows")
    slews, loads, tables = write_liberty.read_tables(result, 1)
    reference = {"valid": tables["valid"][-1][-1], "lost": tables["lost"][-1][-1]}
    netlist = str(Path(args.netlist).resolve())
    clock_slews = args.clock_slews or [float(s) for s in sorted(result["read"], key=float)]
    out = Path(args.out) / args.corner
    pool = concurrent.futures.ThreadPoolExecutor(args.jobs)

    # The grid's loads in turn on the bits, and also at the slow corner the load that
    # gave no read there, which the view leaves out all the same
    grid_loads = sorted({e["load"] for s in result["read"].values() for e in s["valid"] + s.get("failed", [])})
    jobs = {}
    offsets = args.inputs_after or [None]
    for high, low, offset in [(high, low, offset) for high in args.highs for low in lows for offset in offsets]:
        for slew in clock_slews:
            if args.read_deck:
                text, info = sram_char.read_deck(args.corner, netlist, "sram_flat", slew, phases=(high, low),
                                                 inputs_after=offset)
                inputs = "" if offset is None else f"_inputs_{offset:.2f}"
                folder = out / f"read_high_{high:.2f}_low_{low:.2f}{inputs}_slew_{slew}"
            else:
                text, info = history_deck(args.corner, netlist, high, low, slew, grid_loads, args.first_word,
                                          reference, args.first_ones)
                ones = "_ones" if args.first_ones else ""
                folder = out / f"word_{args.first_word}{ones}_high_{high:.2f}_low_{low:.2f}_slew_{slew}"
            jobs[(high, low, offset, slew)] = (pool.submit(sram_char.run_deck, folder, text, 1), folder, info)

    runs = []
    merged = {}
    for (high, low, offset, slew), (job, folder, info) in jobs.items():
        cost = job.result()
        found = sram_char.measure_read(folder, info) if args.read_deck else measure(folder, info)
        entry = merged.setdefault(str(slew), {"valid": [], "lost": []})
        for key in ("valid", "lost"):
            entry[key] += [{**e, "high": high, "low": low, "inputs_after": offset} for e in found[key]]
        if found.get("failed"):
            entry.setdefault("failed", []).extend({**e, "high": high, "low": low} for e in found["failed"])
        worst = max((e["delay"] for e in found["valid"] if e["load"] == reference_load(found)), default=None)
        runs.append({"folder": folder.name, "high": high, "low": low, "clock_slew": slew,
                     "simulated_ns": round(info["stop"], 3), "run": cost, "failed": len(found.get("failed", []))})
        timing = "reused" if cost["wall_s"] is None else f"{cost['wall_s']:.0f} s, {cost['peak_mb']:.0f} MB"
        print(f"{args.corner} {folder.name}: {len(found['valid'])} reads, worst valid at the largest load read "
              f"{worst if worst is None else round(worst, 3)} ns ({timing})", flush=True)
    summary = {"corner": args.corner, "first_word": args.first_word, "lows": lows, "highs": args.highs,
               "reference": reference, "read": merged, "runs": runs}
    kind = "_read_control" if args.read_deck else "" if args.first_word == WORD_ZEROS else "_control"
    if args.inputs_after:
        kind = "_inputs"
    if args.first_ones:
        kind = "_ones_control"
    summary["first_ones"] = args.first_ones
    summary["read_deck"] = args.read_deck
    path = Path(args.out) / f"{args.corner}{kind}.json"
    path.write_text(json.dumps(summary, indent=1, sort_keys=True))
    print(f"{path} written")


def reference_load(found):
    loads = {e["load"] for e in found["valid"]}
    failed = {e["load"] for e in found.get("failed", [])}
    return max(loads - failed)


if __name__ == "__main__":
    main()
