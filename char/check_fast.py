#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_fast.py : evaluated models against the kit's library, on one cell
# ----------------------------------------------------------------------------
"""Simulate the macro's input flip-flop with the kit's library and with the
netlist of fast_netlist.py, and fail unless the outputs agree.

With --spoil, the threshold of every card in the evaluated netlist is raised
by 10 percent first, and the check must then fail.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
CELL = "sky130_fd_bd_sram__openram_dff"
KIT = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_32x256_8.spice")
LIB = os.path.expandvars("$PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice")

STIMULUS = """Vdd vdd 0 1.8
Vclk clk 0 PULSE(0 1.8 1n 50p 50p 1n 2n)
Vd d 0 PULSE(0 1.8 0.4n 50p 50p 2n 4n)
Xdff d q clk vdd 0 {cell}
Cq q 0 5f
Vqn qn 0 0
.tran 1p 8n
.control
run
wrdata {out} v(q)
.endc
.end
"""


def run(folder, deck, name):
    (folder / f"{name}.sp").write_text(deck)
    (folder / ".spiceinit").write_text("set ngbehavior=hsa\n")
    done = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, capture_output=True, text=True)
    out = folder / f"{name}.txt"
    if done.returncode != 0 or not out.exists():
        sys.exit(f"ngspice failed on {name}: {done.stdout[-400:]}")
    return [list(map(float, line.split())) for line in out.read_text().splitlines() if line.strip()]


def crossings(rows, column):
    times = []
    for a, b in zip(rows, rows[1:]):
        if (a[column] - 0.9) * (b[column] - 0.9) < 0:
            times.append(a[0] + (b[0] - a[0]) * (0.9 - a[column]) / (b[column] - a[column]))
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spoil", action="store_true")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as temp:
        folder = Path(temp)
        fast = folder / "fast.spice"
        subprocess.run([sys.executable, str(HERE / "fast_netlist.py"), KIT, CELL, "--section", "tt", "-o", str(fast)],
                       check=True, capture_output=True)
        text = fast.read_text()
        if args.spoil:
            text = re.sub(r"\bvth0\s*=\s*([-+.\deE]+)", lambda m: f"vth0={float(m[1]) * 1.1:.6g}", text)
        fast.write_text(text)
        kit = run(folder, f"* kit\n.lib {LIB} tt\n.include {KIT}\n" + STIMULUS.format(cell=CELL, out="kit.txt"), "kit")
        own = run(folder, f"* evaluated\n.include {fast}\n" + STIMULUS.format(cell=CELL, out="fast.txt"), "fast")
    worst = 0.0
    for column in (1,):
        a, b = crossings(kit, column), crossings(own, column)
        if len(a) != len(b) or not a:
            sys.exit(f"FAIL the outputs switch {len(a)} and {len(b)} times")
        worst = max(worst, max(abs(x - y) for x, y in zip(a, b)))
    print(f"{len(crossings(kit, 1))} output edges, largest difference {worst * 1e12:.3f} ps")
    if worst > 0.5e-12:
        sys.exit("FAIL the evaluated models differ from the kit's library by more than 0.5 ps")
    print("PASS evaluated models agree with the kit's library")


if __name__ == "__main__":
    main()
