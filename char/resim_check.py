#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# resim_check.py : binding SRAM arcs of a view against fresh ngspice runs
# ----------------------------------------------------------------------------
"""Re-simulate the arcs that bind the block's timing at one corner, at a point
between the view's grid points, and compare them with the view.

  read data valid   clock slew 0.10 ns, load 0.02 pF, worst bit: within 5%
  read data lost    same point, least bit: within 5%
  address setup     the macro takes every address bit given exactly the
  and hold          view's setup and hold

The runs are kept in the output folder and reused, so a second view (such as
the failing case with a short read arc) is judged against the same runs.
"""

import argparse
import concurrent.futures
import json
import sys
from pathlib import Path

import liberty_tables
import sram_char

CLOCK_SLEW = 0.10
LOAD = 0.02
TOLERANCE = 0.05


def simulate(corner, netlist, out, view, threads, inputs_file):
    cache = out / "runs.json"
    if cache.exists():
        return json.loads(cache.read_text())
    found = {}

    # Read at one point between the grid's, beside the capture run
    text, info_read = sram_char.short_read_deck(corner, netlist, "sram_flat", CLOCK_SLEW, LOAD)
    folder = out / "read"
    pool = concurrent.futures.ThreadPoolExecutor(2)
    read_job = pool.submit(sram_char.run_deck, folder, text, threads)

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
    found["read"] = {"1": sram_char.measure_short(out / "read", info_read)}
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
    cache.write_text(json.dumps(found, indent=1))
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
