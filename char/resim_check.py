#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# resim_check.py : binding SRAM arcs of a view against fresh ngspice runs
# ----------------------------------------------------------------------------
"""Re-simulate the arcs that bind the block's timing at one corner, at a point
between the view's grid points, and compare them with the view.

  read data valid   clock slew 0.10 ns, load 0.02 pF, worst bit of a read of
                    port 1 while port 0 writes the other word of its row,
                    with idle bitlines (the read deck's pattern) and after a
                    read of zeros on the same bitlines at the view's least low
                    phase (the history decks' pattern), the later of both:
                    within 5%
  read data lost    the same reads, least bit, lost to the next access of
                    port 1: within 5%
  address setup     the macro takes every address bit given exactly the
  and hold          view's setup and hold

Runs of the very same deck are reused, so a second view (such as the failing
case with a short read arc) is judged against the same runs.
"""

import argparse
import concurrent.futures
import json
import sys
from pathlib import Path

import liberty_tables
import read_history
import sram_char

CLOCK_SLEW = 0.10
LOAD = 0.02
TOLERANCE = 0.05


# ----------------------------------------------------------------------------
# Short read: the read deck's same-row case, at one clock slew and load
# ----------------------------------------------------------------------------

def short_read_deck(corner, netlist, clock_slew, load):
    """Port 0 writes ones to 255, then zeros to 254 while port 1 reads 255, then
    both ports read, so that the read of 255 is lost to the next access."""
    deck = sram_char.Deck(f"short read, {corner}, clock slew {clock_slew} ns, load {load} pF", corner, netlist,
                          "sram_flat")
    vdd, period = deck.vdd, deck.corner["period"]
    rises = [sram_char.SETTLE + 1.0 + k * period for k in range(3)]
    deck.clock("clk0", rises, period / 2, clock_slew)
    deck.clock("clk1", rises, period / 2, clock_slew)
    at = [rise - period / 2 for rise in rises]

    # Port 0: write 255, write 254, read 255
    deck.level("csb0", 0.0, [], 0.05)
    deck.level("web0", 0.0, [(at[2], vdd)], 0.05)
    deck.level("addr0[0]", vdd, [(at[1], 0.0), (at[2], vdd)], 0.05)
    for bit in range(32):
        deck.level(f"din0[{bit}]", vdd, [(at[1], 0.0)], 0.05)
    for bit in range(4):
        deck.level(f"wmask0[{bit}]", vdd, [], 0.05)

    # Port 1: idle, read 255, read 254
    deck.level("csb1", vdd, [(at[1], 0.0)], 0.05)
    deck.level("addr1[0]", vdd, [(at[2], 0.0)], 0.05)
    for bit in range(1, 8):
        deck.level(f"addr0[{bit}]", vdd, [], 0.05)
        deck.level(f"addr1[{bit}]", vdd, [], 0.05)

    for bit in range(32):
        deck.lines.append(f"Cload0_{bit} dout0_{bit} 0 {load}p")
        deck.lines.append(f"Cload1_{bit} dout1_{bit} 0 {load}p")
    control = ["wrdata short.txt v(clk1) " + " ".join(f"v(dout1_{b})" for b in range(32))]
    return deck.finish(rises[2] + period / 2, 0.05, control), {"rises": rises, "period": period, "vdd": vdd}


def measure_short(folder, info):
    """Worst valid and least lost delay over the word read at edge 1."""
    times, waves = sram_char.read_waves(folder / "short.txt", 33)
    times = [t * 1e9 for t in times]
    rises, period, vdd = info["rises"], info["period"], info["vdd"]
    fall, stop = rises[1] + period / 2, rises[2] + period / 2
    valid, lost = [], []
    for bit in range(32):
        half = sram_char.crossings(times, waves[bit + 1], vdd / 2)
        # As in the read deck, a slow read may complete after the next rising edge
        up = sram_char.first(half, fall, "rise", stop)
        down = sram_char.first(half, max(rises[2], up or rises[2]), "fall", stop)
        if up is None or down is None:
            sys.exit(f"{folder}: dout1[{bit}] gives no read of 1 that is lost before {stop:.1f} ns")
        valid.append(up - fall)
        lost.append(down - rises[2])
    return {"valid": max(valid), "lost": min(lost)}


def history_read(corner, netlist, low, out, threads):
    """Read of ones after zeros on the same bitlines, at the read deck's high phase
    and the given low phase. The deck's length follows the phases, not the view,
    so that every view is judged against the same run."""
    high = sram_char.CORNERS[corner]["period"] / 2
    span = {"valid": 1.3 * low, "lost": high / 2}
    text, info = read_history.history_deck(corner, netlist, high, low, CLOCK_SLEW, [LOAD], read_history.WORD_ZEROS,
                                           span)
    folder = out / "history"
    cost = sram_char.run_deck(folder, text, threads)
    times, waves = sram_char.read_waves(folder / "history.txt", 33)
    times = [t * 1e9 for t in times]
    rises, falls, vdd = info["rises"], info["falls"], info["vdd"]
    valid, lost = [], []
    for bit in range(32):
        half = sram_char.crossings(times, waves[bit + 1], vdd / 2)
        up = sram_char.first(half, falls[2], "rise", rises[3] + high)
        down = sram_char.first(half, max(rises[3], up or rises[3]), "fall", times[-1] + 1.0)
        if up is None or down is None:
            sys.exit(f"{folder}: dout1[{bit}] gives no read of 1 that is lost before {times[-1]:.1f} ns")
        valid.append(up - falls[2])
        lost.append(down - rises[3])
    return {"valid": max(valid), "lost": min(lost), "high": high, "low": low}, cost


def simulate(corner, netlist, out, view, threads, inputs_file):
    found = {}

    # Reads at one point between the grid's, beside the capture run
    text, info_read = short_read_deck(corner, netlist, CLOCK_SLEW, LOAD)
    folder = out / "read"
    pool = concurrent.futures.ThreadPoolExecutor(2)
    read_job = pool.submit(sram_char.run_deck, folder, text, threads)
    low = view.attribute("clk1", "min_pulse_width_low")
    history_job = pool.submit(history_read, corner, netlist, low, out, threads)

    # Address bits at the view's setup and hold, the other inputs with room
    outputs = {}
    for line in Path(inputs_file).read_text().splitlines():
        label, name = line.split()
        outputs[name] = label
    plan = sram_char.capture_plan()
    offsets, judged = {}, {}
    for name in sram_char.inputs():
        if name.startswith("addr"):
            clock = "clk" + name[4]
            bus = name.split("[")[0]
            setup = view.value(bus, clock, "setup_rising", "rise_constraint", CLOCK_SLEW, plan[name]["slew"])
            hold = view.value(bus, clock, "hold_rising", "rise_constraint", CLOCK_SLEW, plan[name]["slew"])
            offsets[name] = (setup, hold)
            judged[name] = (setup, hold)
        else:
            offsets[name] = (1.25, 1.25)
    text, info = sram_char.capture_deck(corner, netlist, "sram_flat", CLOCK_SLEW, offsets,
                                        [outputs[name] for name in sram_char.inputs()])
    folder = out / "capture"
    found["capture_run"] = sram_char.run_deck(folder, text, threads)
    found["read_run"] = read_job.result()
    short = measure_short(out / "read", info_read)
    history, found["history_run"] = history_job.result()
    found["read_patterns"] = {"short": short, "history": history}
    found["read"] = {"1": {"valid": max(short["valid"], history["valid"]), "lost": min(short["lost"], history["lost"])}}
    rows = [list(map(float, line.split())) for line in (folder / "q.txt").read_text().splitlines() if line.strip()]
    times = [row[0] * 1e9 for row in rows]
    rises, vdd = info["rises"], info["vdd"]
    found["capture"] = {}
    for k, name in enumerate(sram_char.inputs()):
        if name not in judged:
            continue
        values = [row[2 * k + 1] for row in rows]
        first = sram_char.sample(times, values, rises[1] - 0.3) > vdd / 2
        setup_ok = (sram_char.sample(times, values, rises[2] - 0.3) > vdd / 2) != first
        hold_ok = (sram_char.sample(times, values, rises[2] + 1.4) > vdd / 2) != first
        found["capture"][name] = {"setup": judged[name][0], "hold": judged[name][1], "setup_ok": setup_ok, "hold_ok": hold_ok}
    (out / "runs.json").write_text(json.dumps(found, indent=1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("corner", choices=sram_char.CORNERS)
    parser.add_argument("view")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--outputs", required=True, help="flip-flop output of each input, from flop_inputs.py")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    view = liberty_tables.View(args.view)
    found = simulate(args.corner, str(Path(args.netlist).resolve()), out, view, args.threads, args.outputs)

    for name in ("read", "history"):
        run = found[f"{name}_run"]
        if run["wall_s"] is not None:
            print(f"{args.corner} {name} deck: {run['wall_s']:.0f} s, {run['peak_mb']:.0f} MB")
    for name, read in found["read_patterns"].items():
        print(f"{args.corner} {name} read: valid {read['valid']:.3f} ns, lost {read['lost']:.3f} ns")
    failed = 0
    for port in (1,):
        for arc, timing_type, table in (("valid", "falling_edge", "cell_rise"), ("lost", "rising_edge", "cell_fall")):
            expected = view.value(f"dout{port}", f"clk{port}", timing_type, table, CLOCK_SLEW, LOAD)
            simulated = found["read"][str(port)][arc]
            error = (expected - simulated) / simulated
            verdict = "PASS" if abs(error) <= TOLERANCE else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {args.corner} dout{port} read data {arc}: view {expected:.3f} ns, ngspice {simulated:.3f} ns ({100 * error:+.1f}%)")
    for name, result in found["capture"].items():
        verdict = "PASS" if result["setup_ok"] and result["hold_ok"] else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {args.corner} {name} taken at the view's setup {result['setup']:.3f} ns and hold {result['hold']:.3f} ns"
              + ("" if verdict == "PASS" else f" (setup {'met' if result['setup_ok'] else 'missed'}, hold {'met' if result['hold_ok'] else 'missed'})"))
    if failed:
        sys.exit(f"FAIL {failed} arcs of {args.view} disagree with ngspice at {args.corner}")
    print(f"PASS {args.view} agrees with ngspice at {args.corner}")


if __name__ == "__main__":
    main()
