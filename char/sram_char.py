#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_char.py : ngspice characterisation of the 256 x 32 SRAM
# ----------------------------------------------------------------------------
"""Characterise sky130_sram_1kbyte_1rw1r_32x256_8 at one corner.

Writes the decks, runs them in ngspice on the netlist given (models already
evaluated by fast_netlist.py) and collects the figures in CORNER.json:

  read       clk falling edge to dout valid, next rising edge to dout lost,
             output transitions and access energy, over clock slew and load
  capture    setup and hold of every registered input, found by bisection
             on the outputs of the macro's input flip-flops
  static     pin capacitance and leakage
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Corners of the sign-off
CORNERS = {
    "ss_100C_1v60": {"section": "ss", "vdd": 1.60, "temp": 100.0, "period": 14.0},
    "tt_025C_1v80": {"section": "tt", "vdd": 1.80, "temp": 25.0, "period": 10.0},
    # The fast corner times hold: its read is run at the least clock slew, which
    # gives the least lost-data delay, and stands for every slew
    "ff_n40C_1v95": {"section": "ff", "vdd": 1.95, "temp": -40.0, "period": 8.0, "read_clock_slews": [0.05]},
}

# Index grids (ns, pF)
CLOCK_SLEWS = [0.05, 0.35]
LOADS = [0.002, 0.01, 0.03, 0.06]
CAPTURE_CLOCK_SLEWS = [0.05, 0.35]
DATA_SLEWS = [0.05, 1.0]
CAPTURE_PERIOD = 3.0
WINDOW = [-0.75, 1.25]


INPUT_BUSES = {"din0": 32, "addr0": 8, "addr1": 8, "wmask0": 4}
INPUT_BITS = ["csb0", "web0", "csb1"]
SLEW_SHARE = 0.8  # 10% to 90% of a straight ramp
RAMP = 1.0        # supply ramp at the start, ns
SETTLE = 2.0      # first clock edge no earlier than this, ns


def inputs():
    names = [f"{bus}[{bit}]" for bus, width in INPUT_BUSES.items() for bit in range(width)]
    return names + INPUT_BITS


def node(port):
    return port.replace("[", "_").replace("]", "")


def ports_of(netlist, top):
    text = Path(netlist).read_text()
    found = re.search(rf"^\.subckt {re.escape(top)} ((?:.*\n\+.*)*.*)$", text, re.M | re.I)
    if not found:
        sys.exit(f"{netlist} has no subcircuit {top}")
    return found.group(1).replace("\n+", " ").split()


class Deck:
    """One ngspice deck: supplies, the macro, piecewise-linear sources."""

    def __init__(self, title, corner, netlist, top):
        self.corner = CORNERS[corner]
        self.vdd = self.corner["vdd"]
        # The supply ramps up from zero with every node, in place of an operating
        # point, which does not converge on the whole macro; each bit cell then
        # settles to one side before the first edge
        self.lines = [f"* {title}", f".include {netlist}", f".temp {self.corner['temp']}",
                      ".options klu", f"Vdd vccd1 0 PWL(0n 0 {RAMP}n {self.vdd})"]
        self.ports = ports_of(netlist, top)
        self.top = top
        self.driven = set()

    def source(self, port, points):
        text = " ".join(f"{t:.6g}n {v:.6g}" for t, v in points)
        self.lines.append(f"V{node(port)} {node(port)} 0 PWL({text})")
        self.driven.add(port)

    def level(self, port, start, changes, slew):
        """changes: (time of the 50% point, new level in volts)."""
        ramp = slew / SLEW_SHARE
        points, value = [(0.0, 0.0), (RAMP, start)], start
        for at, new in changes:
            if new == value:
                continue
            points += [(at - ramp / 2, value), (at + ramp / 2, new)]
            value = new
        self.source(port, points)

    def clock(self, port, rises, high, slew):
        ramp = slew / SLEW_SHARE
        points = [(0.0, 0.0)]
        for rise in rises:
            points += [(rise - ramp / 2, 0.0), (rise + ramp / 2, self.vdd),
                       (rise + high - ramp / 2, self.vdd), (rise + high + ramp / 2, 0.0)]
        self.source(port, points)

    def finish(self, stop, step, control):
        for port in self.ports:
            if port not in self.driven and port not in ("vccd1", "vssd1") and not port.startswith(("dout", "dffq_")):
                sys.exit(f"deck leaves {port} undriven")
        nodes = ["0" if port == "vssd1" else node(port) for port in self.ports]
        self.lines.append(f"Xsram {' '.join(nodes)} {self.top}")
        # Only the vectors written out are kept, which saves gigabytes
        saved = sorted({vector for line in control if line.startswith("wrdata") for vector in line.split()[2:]})
        self.lines += [f".save {' '.join(saved)}", f".tran {step}n {stop:.6g}n uic", ".control", "run", *control,
                       ".endc", ".end"]
        return "\n".join(self.lines) + "\n"


# ----------------------------------------------------------------------------
# Read: writes, then reads on both ports, back to back
# ----------------------------------------------------------------------------

def read_deck(corner, netlist, top, clock_slew, loads=LOADS, phases=None, inputs_after=None):
    """phases: (high, low) in place of the corner's half period each;
    inputs_after: the inputs change this long after each falling edge, not at it."""
    title = f"read, {corner}, clock slew {clock_slew} ns"
    if phases:
        title += f", high {phases[0]:.2f} ns, low {phases[1]:.2f} ns"
    if inputs_after is not None:
        title += f", inputs {inputs_after:.2f} ns after the falling edge"
    deck = Deck(title, corner, netlist, top)
    vdd, period = deck.vdd, deck.corner["period"]
    high, low = phases or (period / 2, period / 2)
    period = high + low
    rises = [SETTLE + low + k * period for k in range(5)]
    deck.clock("clk0", rises, high, clock_slew)
    deck.clock("clk1", rises, high, clock_slew)

    # Inputs change at falling edges
    def at(edge):
        return rises[edge] - low + (inputs_after or 0.0)

    # Port 0 writes ones to 0 and 255, then zeros to 254 (the row of 255) while
    # port 1 reads 255, then reads 255 itself. Port 1 reads 0, 255 and 254.
    port0 = [(0, "w1"), (255, "w1"), (254, "w0"), (255, "r"), (0, None)]
    port1 = [None, 0, 255, 254, None]
    slew = 0.05
    deck.level("csb0", 0.0, [(at(k), vdd if port0[k][1] is None else 0.0) for k in range(5)], slew)
    deck.level("web0", 0.0, [(at(k), vdd if port0[k][1] in ("r", None) else 0.0) for k in range(5)], slew)
    for bit in range(8):
        deck.level(f"addr0[{bit}]", vdd * ((port0[0][0] >> bit) & 1),
                   [(at(k), vdd * ((port0[k][0] >> bit) & 1)) for k in range(5)], slew)
        deck.level(f"addr1[{bit}]", 0.0,
                   [(at(k), vdd * (((port1[k] or 0) >> bit) & 1)) for k in range(5)], slew)
    deck.level("csb1", vdd, [(at(k), vdd if port1[k] is None else 0.0) for k in range(5)], slew)
    data = [vdd if port0[k][1] == "w1" else 0.0 for k in range(5)]
    for bit in range(32):
        deck.level(f"din0[{bit}]", vdd, [(at(k), data[k]) for k in range(5)], slew)
    for bit in range(4):
        deck.level(f"wmask0[{bit}]", vdd, [], slew)
    for bit in range(32):
        load = loads[bit % len(loads)]
        deck.lines.append(f"Cload0_{bit} dout0_{bit} 0 {load}p")
        deck.lines.append(f"Cload1_{bit} dout1_{bit} 0 {load}p")
    vectors = " ".join(["v(clk1)", "i(vdd)"] + [f"v(dout{p}_{b})" for p in (0, 1) for b in range(32)])
    control = [f"wrdata waves.txt {vectors}"]
    stop = rises[4] + min(3.0, period / 2)
    return deck.finish(stop, 0.05, control), {"rises": rises, "period": period, "high": high, "vdd": vdd,
                                               "loads": list(loads), "stop": stop}


def rows_deck(corner, netlist, top):
    """Back-to-back reads of different words, and a write during a read of its row.

    Port 0 writes ones to 1 and 0, zeros to 2, then zeros to 1 while port 1
    reads 0, the other word of that row. Port 1 then reads 2 and 1.
    """
    deck = Deck(f"rows, {corner}", corner, netlist, top)
    vdd, period = deck.vdd, deck.corner["period"]
    rises = [SETTLE + period / 2 + k * period for k in range(7)]
    deck.clock("clk0", rises, period / 2, 0.05)
    deck.clock("clk1", rises, period / 2, 0.05)

    def at(edge):
        return rises[edge] - period / 2

    port0 = [(1, vdd), (0, vdd), (2, 0.0), (1, 0.0), None, None, None]
    port1 = [None, None, None, 0, 2, 1, None]
    slew = 0.05
    deck.level("csb0", 0.0, [(at(k), vdd if port0[k] is None else 0.0) for k in range(7)], slew)
    deck.level("web0", 0.0, [(at(k), vdd if port0[k] is None else 0.0) for k in range(7)], slew)
    for bit in range(8):
        deck.level(f"addr0[{bit}]", vdd * (1 & 1 if bit == 0 else 0),
                   [(at(k), vdd * (((port0[k] or (0, 0))[0] >> bit) & 1)) for k in range(7)], slew)
        deck.level(f"addr1[{bit}]", 0.0, [(at(k), vdd * (((port1[k] or 0) >> bit) & 1)) for k in range(7)], slew)
    deck.level("csb1", vdd, [(at(k), vdd if port1[k] is None else 0.0) for k in range(7)], slew)
    for bit in range(32):
        deck.level(f"din0[{bit}]", vdd, [(at(k), (port0[k] or (0, 0.0))[1]) for k in range(7)], slew)
    for bit in range(4):
        deck.level(f"wmask0[{bit}]", vdd, [], slew)
    for bit in range(32):
        deck.lines.append(f"Cload1_{bit} dout1_{bit} 0 0.01p")
    control = ["wrdata rows.txt v(clk1) " + " ".join(f"v(dout1_{b})" for b in range(32))]
    return deck.finish(rises[6] + 3.0, 0.05, control), {"rises": rises, "period": period, "vdd": vdd}


def measure_rows(folder, info):
    rows = [list(map(float, l.split())) for l in (folder / "rows.txt").read_text().splitlines() if l.strip()]
    times = [r[0] * 1e9 for r in rows]
    rises, vdd = info["rises"], info["vdd"]
    found = {"read_0_at_next_edge": [], "read_0_a_cycle_later": [], "word_1_after_write": []}
    for bit in range(32):
        values = [r[2 * (bit + 1) + 1] for r in rows]
        found["read_0_at_next_edge"].append(sample(times, values, rises[4]) / vdd)
        found["read_0_a_cycle_later"].append(sample(times, values, rises[5]) / vdd)
        found["word_1_after_write"].append(sample(times, values, rises[6]) / vdd)
    return found


def crossings(times, values, level):
    """Times at which the waveform crosses level, with direction."""
    found = []
    for k in range(1, len(times)):
        a, b = values[k - 1] - level, values[k] - level
        if a < 0 <= b or a >= 0 > b:
            t = times[k - 1] + (times[k] - times[k - 1]) * (-a) / (b - a) if b != a else times[k]
            found.append((t, "rise" if b > a else "fall"))
    return found


def first(found, after, direction, before):
    for t, d in found:
        if after <= t < before and d == direction:
            return t
    return None


def read_waves(path, columns):
    rows = [list(map(float, line.split())) for line in Path(path).read_text().splitlines() if line.strip()]
    if not rows:
        sys.exit(f"{path} is empty")
    # wrdata writes a time column before each vector
    times = [row[0] for row in rows]
    return times, [[row[2 * k + 1] for row in rows] for k in range(columns)]


def read_arcs(times, values, vdd, fall, rise_next, horizon, tail, name, settled=False):
    """Valid and lost delay and slew of a read of 1 that starts at a falling edge.

    The sense amplifiers drive on past the next rising edge until the precharge
    reaches them, so a slow read may complete in the high phase: the valid
    crossing is searched until horizon after the next rising edge, the lost one
    after the valid one, and the fall's 10% point until tail after that edge.
    With settled, an output that dips below half the supply and rises again
    before the horizon is valid only from its last rise. Returns None where no
    read of 1 reaches half the supply.
    """
    half = crossings(times, values, vdd / 2)
    low = crossings(times, values, 0.1 * vdd)
    top = crossings(times, values, 0.9 * vdd)
    valid = first(half, fall, "rise", rise_next + horizon)
    lost = first(half, max(rise_next, valid or rise_next), "fall", rise_next + horizon)
    while settled and lost is not None:
        again = first(half, lost, "rise", rise_next + horizon)
        if again is None:
            break
        valid = again
        lost = first(half, max(rise_next, valid), "fall", rise_next + horizon)
    if valid is None or lost is None:
        return None
    t10, t90 = first(low, fall, "rise", lost), first(top, fall, "rise", lost)
    f90, f10 = first(top, rise_next, "fall", rise_next + tail), first(low, lost, "fall", rise_next + tail)
    # An output that the precharge pulls down before it reaches 90% gets its
    # slew from its 10% to 50% time, as of a straight ramp
    incomplete = t90 is None
    if incomplete and t10 is not None:
        t90 = t10 + 2 * (valid - t10)
    if incomplete and f10 is not None:
        f90 = f10 - 2 * (f10 - lost)
    # A fall that the run ends before its 10% point takes its slew from its 90%
    # to 50% time, in the same way
    if f10 is None and f90 is not None:
        f10 = lost + (lost - f90)
    if None in (t10, t90, f90, f10):
        sys.exit(f"{name} does not reach both rails")
    return {"valid": valid - fall, "lost": lost - rise_next, "valid_slew": t90 - t10, "lost_slew": f10 - f90,
            "incomplete": incomplete}


def measure_read(folder, info):
    rises, period, vdd = info["rises"], info["period"], info["vdd"]
    names = ["clk1", "idd"] + [f"dout{p}[{b}]" for p in (0, 1) for b in range(32)]
    times, waves = read_waves(folder / "waves.txt", len(names))
    times = [t * 1e9 for t in times]
    wave = dict(zip(names, waves))
    falls = [r + info.get("high", period / 2) for r in rises]
    results = {"valid": [], "lost": [], "stale": {}}
    # Reads of ones on port 1, at edges 1 and 2. Port 0 is read once, at edge 3,
    # after writes, and only its supply charge is used: the block never reads it
    reads = {1: [1, 2]}
    for port, edges in reads.items():
        for bit in range(32):
            values = wave[f"dout{port}[{bit}]"]
            load = info["loads"][bit % len(info["loads"])]
            for edge in edges:
                arcs = read_arcs(times, values, vdd, falls[edge], rises[edge + 1], period / 2, period,
                                 f"{folder}: dout{port}[{bit}] after edge {edge}")
                if arcs is None:
                    # No read of 1 reaches half the supply before the precharge: the
                    # load is beyond what the macro drives at this corner
                    results.setdefault("failed", []).append({"port": port, "bit": bit, "edge": edge, "load": load})
                    continue
                results.setdefault("incomplete", 0)
                results["incomplete"] += arcs["incomplete"]
                results["valid"].append({"port": port, "bit": bit, "edge": edge, "load": load,
                                         "delay": arcs["valid"], "slew": arcs["valid_slew"]})
                results["lost"].append({"port": port, "bit": bit, "edge": edge, "load": load,
                                        "delay": arcs["lost"], "slew": arcs["lost_slew"]})
    # Port 1 reads ones at edge 2 and zeros at edge 3: dout1 at the two edges after
    # the first read, and the highest level while the zeros are read
    results["zeros_peak"] = 0.0
    for bit in range(32):
        values = wave[f"dout1[{bit}]"]
        results["stale"][bit] = [sample(times, values, rises[3]), sample(times, values, rises[4])]
        zeros = [v for t, v in zip(times, values) if falls[3] <= t < rises[4]]
        results["zeros_peak"] = max(results["zeros_peak"], max(zeros) / vdd)
    # Supply charge of each cycle, from rising edge to rising edge
    idd = wave["idd"]
    results["charge_pc"] = [1e3 * -integral(times, idd, rises[k], rises[k + 1]) for k in range(4)]
    return results


def sample(times, values, at):
    for k in range(1, len(times)):
        if times[k] >= at:
            t0, t1 = times[k - 1], times[k]
            return values[k - 1] + (values[k] - values[k - 1]) * (at - t0) / (t1 - t0 or 1)
    return values[-1]


def integral(times, values, start, stop):
    total = 0.0
    for k in range(1, len(times)):
        a, b = max(times[k - 1], start), min(times[k], stop)
        if b > a:
            total += (values[k - 1] + values[k]) / 2 * (b - a)
    return total  # A x ns


# ----------------------------------------------------------------------------
# Capture: setup at the second edge, hold at the third
# ----------------------------------------------------------------------------

def capture_deck(corner, netlist, top, clock_slew, offsets, outputs):
    """offsets: {input: (setup offset, hold offset)} in ns, positive before (setup) and after (hold)."""
    deck = Deck(f"capture, {corner}, clock slew {clock_slew} ns", corner, netlist, top)
    vdd = deck.vdd
    period = CAPTURE_PERIOD
    rises = [SETTLE + 1.0 + k * period for k in range(3)]
    deck.clock("clk0", rises, period / 2, clock_slew)
    deck.clock("clk1", rises, period / 2, clock_slew)
    plan = capture_plan()
    for name in inputs():
        start, other = (0.0, vdd) if plan[name]["rising"] else (vdd, 0.0)
        setup, hold = offsets[name]
        deck.level(name, start, [(rises[1] - setup, other), (rises[2] + hold, start)], plan[name]["slew"])
    control = ["wrdata q.txt " + " ".join(f"v({q})" for q in outputs)]
    return deck.finish(rises[2] + 1.5, 0.02, control), {"rises": rises, "vdd": vdd}


def capture_plan():
    """Direction and slew of each input: the four pairings take turns along each bus."""
    plan = {}
    for number, name in enumerate(inputs()):
        bit = int(name.split("[")[1][:-1]) if "[" in name else number
        plan[name] = {"rising": bit % 2 == 0, "slew": DATA_SLEWS[(bit // 2) % 2]}
    return plan


# ----------------------------------------------------------------------------
# Identify: which labelled flip-flop output belongs to which input
# ----------------------------------------------------------------------------

IDENTIFY_BITS = 6


def identify_deck(corner, netlist, top, labels):
    """All inputs low at the first edge, high at the second, then each its own code."""
    deck = Deck(f"identify, {corner}", corner, netlist, top)
    vdd, period = deck.vdd, 4.0
    rises = [SETTLE + 1.0 + k * period for k in range(IDENTIFY_BITS + 2)]
    deck.clock("clk0", rises, period / 2, 0.05)
    deck.clock("clk1", rises, period / 2, 0.05)
    for number, name in enumerate(inputs()):
        code = number + 1
        levels = [0.0, vdd] + [vdd * ((code >> bit) & 1) for bit in range(IDENTIFY_BITS)]
        deck.level(name, levels[0], [(rise - period / 2, level) for rise, level in zip(rises[1:], levels[1:])], 0.05)
    control = ["wrdata q.txt " + " ".join(f"v({label})" for label in labels)]
    return deck.finish(rises[-1] + 3.0, 0.01, control), {"rises": rises, "vdd": vdd}


def identify(folder, info, labels):
    rows = [list(map(float, l.split())) for l in (folder / "q.txt").read_text().splitlines() if l.strip()]
    times = [r[0] * 1e9 for r in rows]
    names, found = inputs(), {}
    for k, label in enumerate(labels):
        values = [r[2 * k + 1] for r in rows]
        bits = [sample(times, values, rise + 3.0) > info["vdd"] / 2 for rise in info["rises"]]
        if bits[0] == bits[1]:
            sys.exit(f"{label} did not follow the all-low and all-high edges")
        if bits[0]:
            bits = [not b for b in bits]
        code = sum(1 << bit for bit, value in enumerate(bits[2:]) if value)
        if not 1 <= code <= len(names):
            sys.exit(f"{label} gives code {code}, which is no input's")
        if names[code - 1] in found.values():
            sys.exit(f"{label} and another flip-flop give the code of {names[code - 1]}")
        found[label] = names[code - 1]
    missing = set(names) - set(found.values())
    if missing:
        sys.exit(f"no flip-flop output follows {sorted(missing)[:5]}")
    return found


# ----------------------------------------------------------------------------
# Static: pin capacitance and leakage
# ----------------------------------------------------------------------------

def static_deck(corner, netlist, top):
    deck = Deck(f"pins and leakage, {corner}", corner, netlist, top)
    vdd = deck.vdd
    for name in inputs() + ["clk0", "clk1"]:
        start = vdd if name in ("csb0", "csb1") else 0.0
        if name.startswith("clk"):
            deck.level(name, 0.0, [(SETTLE + 2.0, vdd), (SETTLE + 6.0, 0.0)], 0.2)
        elif name in ("csb0", "csb1"):
            deck.level(name, vdd, [(SETTLE + 2.0, 0.0), (SETTLE + 6.0, vdd)], 0.2)
        else:
            deck.level(name, start, [(SETTLE + 2.0, vdd - start), (SETTLE + 6.0, start)], 0.2)
    control = ["wrdata pins.txt i(vdd) " + " ".join(f"i(v{node(n)})" for n in inputs() + ["clk0", "clk1"])]
    return deck.finish(SETTLE + 8.0, 0.02, control), {"vdd": vdd}


# ----------------------------------------------------------------------------
# Running
# ----------------------------------------------------------------------------

def run_deck(folder, text, threads):
    """Run a deck in its folder; a finished run of the very same deck is reused."""
    folder.mkdir(parents=True, exist_ok=True)
    deck, log = folder / "deck.sp", folder / "ngspice.log"
    if deck.exists() and deck.read_text() == text and log.exists():
        last = log.read_text().strip().splitlines()[-1].split()
        if len(last) == 2 and not re.search(r"(?im)^\s*error", log.read_text()):
            return {"wall_s": float(last[0]), "peak_mb": int(last[1]) / 1024, "started": log.stat().st_mtime, "reused": True}
    # A run whose log was lost is reused when its waveforms reach the deck's end
    written = re.search(r"^wrdata (\S+)", text, re.M)
    stop = re.search(r"^\.tran \S+ (\S+)n", text, re.M)
    if deck.exists() and deck.read_text() == text and written and (folder / written[1]).exists():
        rows = (folder / written[1]).read_text().strip().splitlines()
        if rows and float(rows[-1].split()[0]) * 1e9 >= 0.999 * float(stop[1]):
            return {"wall_s": None, "peak_mb": None, "started": (folder / written[1]).stat().st_mtime, "reused": True}
    deck.write_text(text)
    (folder / ".spiceinit").write_text(f"set num_threads={threads}\n")
    start = time.time()
    run = subprocess.run(["/usr/bin/time", "-f", "%e %M", "ngspice", "-b", "deck.sp"], cwd=folder,
                         capture_output=True, text=True)
    (folder / "ngspice.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"(?im)^\s*error", run.stdout):
        sys.exit(f"ngspice failed in {folder}; see ngspice.log")
    wall, peak = run.stderr.strip().splitlines()[-1].split()
    return {"wall_s": float(wall), "peak_mb": int(peak) / 1024, "started": start}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("corner", choices=CORNERS)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sram_flat")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--parts", default="read,capture,static")
    parser.add_argument("--clock-slews", type=float, nargs="*", help="read clock slews, in place of the grid's")
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--outputs", help="file of 'label input' lines naming each input flip-flop's output")
    parser.add_argument("--labels", help="file whose first column lists the flip-flop output labels (identify)")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = str(Path(args.netlist).resolve())
    parts = args.parts.split(",")
    result_path = out / f"{args.corner}.json"
    results = json.loads(result_path.read_text()) if result_path.exists() else {}
    results.update({"corner": args.corner, **CORNERS[args.corner], "netlist": Path(args.netlist).name})
    pool = concurrent.futures.ThreadPoolExecutor(args.jobs)

    # Reads are long: they start first and are collected at the end
    reads = {}
    if "read" in parts:
        for slew in (args.clock_slews or CORNERS[args.corner].get("read_clock_slews", CLOCK_SLEWS)):
            text, info = read_deck(args.corner, netlist, args.top, slew)
            folder = out / args.corner / f"read_{slew}"
            reads[slew] = (pool.submit(run_deck, folder, text, args.threads), folder, info)

    if "rows" in parts:
        text, info = rows_deck(args.corner, netlist, args.top)
        folder = out / args.corner / "rows"
        cost = run_deck(folder, text, args.threads)
        results["rows"] = {**measure_rows(folder, info), "run": cost}
        print(f"{args.corner} rows: {cost['wall_s']:.0f} s", flush=True)

    if "identify" in parts:
        labels = [line.split()[0] for line in Path(args.labels).read_text().splitlines() if line.strip()]
        text, info = identify_deck(args.corner, netlist, args.top, labels)
        folder = out / args.corner / "identify"
        cost = run_deck(folder, text, args.threads)
        found = identify(folder, info, labels)
        Path(args.outputs).write_text("".join(f"{label} {name}\n" for label, name in found.items()))
        print(f"{args.outputs}: {len(found)} flip-flop outputs named, {cost['wall_s']:.0f} s", flush=True)

    if "static" in parts:
        text, info = static_deck(args.corner, netlist, args.top)
        folder = out / args.corner / "static"
        cost = run_deck(folder, text, args.threads)
        names = ["idd"] + inputs() + ["clk0", "clk1"]
        times, waves = read_waves(folder / "pins.txt", len(names))
        times = [t * 1e9 for t in times]
        wave = dict(zip(names, waves))
        pins = {}
        for name in names[1:]:
            charge = abs(integral(times, wave[name], SETTLE + 1.0, SETTLE + 4.0))  # A x ns = nC
            pins[name] = charge * 1e3 / info["vdd"]  # pF
        leak = -sample(times, wave["idd"], SETTLE + 1.8) * info["vdd"] * 1e3  # mW
        results["static"] = {"pin_pf": pins, "leakage_mw": leak, "run": cost}
        print(f"{args.corner} static: {cost['wall_s']:.0f} s", flush=True)

    if "capture" in parts:
        if not args.outputs:
            sys.exit("--outputs is needed for the capture part")
        labels = {}
        for line in Path(args.outputs).read_text().splitlines():
            if line.strip():
                label, name = line.split()
                labels[name] = label
        missing = [name for name in inputs() if name not in labels]
        if missing:
            sys.exit(f"no flip-flop output named for {missing[:5]}")
        outputs = [labels[name] for name in inputs()]
        # Three-way search: two runs a round, at a third and two thirds of each window
        bounds = {(clock, name): {"setup": list(WINDOW), "hold": list(WINDOW)}
                  for clock in CAPTURE_CLOCK_SLEWS for name in inputs()}
        history = []
        for round_number in range(args.rounds):
            jobs = {}
            for clock in CAPTURE_CLOCK_SLEWS:
                for third in (1, 2):
                    offsets = {}
                    for name in inputs():
                        b = bounds[(clock, name)]
                        offsets[name] = tuple(b[kind][0] + (b[kind][1] - b[kind][0]) * third / 3 for kind in ("setup", "hold"))
                    text, info = capture_deck(args.corner, netlist, args.top, clock, offsets, outputs)
                    folder = out / args.corner / f"capture_{clock}_r{round_number}_{third}"
                    jobs[(clock, third)] = (pool.submit(run_deck, folder, text, args.threads), folder, info, offsets)
            verdicts = {}
            for (clock, third), (job, folder, info, offsets) in jobs.items():
                cost = job.result()
                history.append({"round": round_number, "clock": clock, "third": third, **cost})
                rows = [list(map(float, l.split())) for l in (folder / "q.txt").read_text().splitlines() if l.strip()]
                times = [r[0] * 1e9 for r in rows]
                rises, vdd = info["rises"], info["vdd"]
                for k, name in enumerate(inputs()):
                    values = [r[2 * k + 1] for r in rows]
                    # The first edge takes the starting level; the flip-flop output may be
                    # either polarity, so each later capture is judged against that one
                    first_value = sample(times, values, rises[1] - 0.3) > vdd / 2
                    setup_ok = (sample(times, values, rises[2] - 0.3) > vdd / 2) != first_value
                    hold_ok = (sample(times, values, rises[2] + 1.4) > vdd / 2) != first_value
                    verdicts[(clock, name, third)] = (offsets[name], setup_ok, hold_ok)
            for clock in CAPTURE_CLOCK_SLEWS:
                for name in inputs():
                    b = bounds[(clock, name)]
                    for index, kind in enumerate(("setup", "hold")):
                        (low_offset, low_ok), (high_offset, high_ok) = [
                            (verdicts[(clock, name, third)][0][index], verdicts[(clock, name, third)][1 + index]) for third in (1, 2)]
                        if low_ok:
                            b[kind][1] = low_offset
                        elif high_ok:
                            b[kind] = [low_offset, high_offset]
                        else:
                            b[kind][0] = high_offset
            print(f"{args.corner} capture round {round_number} done", flush=True)
        plan = capture_plan()
        table = {}
        for (clock, name), b in bounds.items():
            table.setdefault(name, []).append({"clock_slew": clock, "data_slew": plan[name]["slew"],
                                               "rising": plan[name]["rising"], "setup": b["setup"], "hold": b["hold"]})
        results["capture"] = {"bounds": table, "runs": history, "window": WINDOW}

    if reads:
        results["read"] = {}
        for slew, (job, folder, info) in reads.items():
            cost = job.result()
            measured = measure_read(folder, info)
            measured["run"] = cost
            results["read"][str(slew)] = measured
            timing = "time not recorded" if cost["wall_s"] is None else f"{cost['wall_s']:.0f} s, {cost['peak_mb']:.0f} MB"
            print(f"{args.corner} read, clock slew {slew}: {timing}", flush=True)

    result_path.write_text(json.dumps(results, indent=1, sort_keys=True))
    print(f"{result_path} written")


if __name__ == "__main__":
    main()
