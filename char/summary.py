#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py : tables of the SRAM characterisation for the documents
# ----------------------------------------------------------------------------
"""Print the characterised figures at each corner, the typical view against
the kit's arc by arc, the plain netlist's read against the extracted one, and
the access power against the per-SRAM figure of the locked limits."""

import argparse
import json
import os
import sys
from pathlib import Path

import liberty_tables

CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
GROUPS = {"address": [f"addr1[{b}]" for b in range(8)] + [f"addr0[{b}]" for b in range(8)],
          "data and mask": [f"din0[{b}]" for b in range(32)] + [f"wmask0[{b}]" for b in range(4)],
          "chip selects, write enable": ["csb0", "csb1", "web0"]}


def table(header, rows):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    rule = "   " + " ".join("=" * w for w in widths)
    lines = [rule, "   " + " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["   " + " ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def read_range(result, arc):
    entries = [e for slew in result["read"].values() for e in slew[arc] if e["port"] == 1]
    return min(e["delay"] for e in entries), max(e["delay"] for e in entries)


def constraint_range(result, names, kind):
    values = [e[kind][1] for name in names for e in result["capture"]["bounds"][name]]
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", default="build/char/results")
    parser.add_argument("--plain", default="build/char/plain")
    parser.add_argument("--views", default="views/sram")
    args = parser.parse_args()
    results = {c: json.loads((Path(args.results) / f"{c}.json").read_text()) for c in CORNERS}

    print("Characterised figures (ns, pF, mW, pJ)\n")
    rows = []
    for corner, r in results.items():
        valid, lost = read_range(r, "valid"), read_range(r, "lost")
        rows.append([corner, f"{valid[0]:.3f} to {valid[1]:.3f}", f"{lost[0]:.3f} to {lost[1]:.3f}"]
                    + [f"{constraint_range(r, n, 'setup')[1]:+.3f} / {constraint_range(r, n, 'hold')[1]:+.3f}" for n in GROUPS.values()]
                    + [f"{max(r['static']['pin_pf'][p] for p in ('clk0', 'clk1')):.4f}", f"{r['static']['leakage_mw']:.4f}"])
    print(table(["Corner", "read valid", "read lost", "setup/hold address", "setup/hold data, mask", "setup/hold csb, web",
                 "clock pin", "leakage"], rows))

    print("\nRead runs and memory\n")
    rows = []
    for corner, r in results.items():
        reads = [s["run"] for s in r["read"].values()]
        captures = r["capture"]["runs"]
        def longest(runs, key):
            known = [x[key] for x in runs if x[key] is not None]
            return f"{max(known):.0f}" if known else "not recorded"
        rows.append([corner, f"{longest(reads, 'wall_s')} s", f"{longest(captures, 'wall_s')} s",
                     f"{longest(reads + captures, 'peak_mb')} MB"])
    print(table(["Corner", "read deck, longest", "capture deck, longest", "peak of one run"], rows))

    print("\nPlain against extracted netlist, read at clock slew 0.05 ns\n")
    rows = []
    for corner, r in results.items():
        plain_path = Path(args.plain) / f"{corner}.json"
        if not plain_path.exists():
            rows.append([corner, "--", "--", "--", "not run"])
            continue
        plain = json.loads(plain_path.read_text())
        for arc, pick in (("valid", max), ("lost", min)):
            ext = pick(e["delay"] for e in r["read"]["0.05"][arc] if e["port"] == 1)
            pln = pick(e["delay"] for e in plain["read"]["0.05"][arc] if e["port"] == 1)
            rows.append([corner, arc, f"{pln:.3f}", f"{ext:.3f}", f"{100 * (ext - pln) / pln:+.1f}%"])
    print(table(["Corner", "arc", "plain", "extracted", "difference"], rows))

    print("\nTypical view against the kit's, at the kit's grid points\n")
    kit = liberty_tables.View(os.path.expandvars(f"$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/{CELL}_TT_1p8V_25C.lib"))
    own = liberty_tables.View(Path(args.views) / f"{CELL}_tt_025C_1v80.lib")
    rows = []
    for slew, load in ((0.005, 0.0069), (0.04, 0.0276)):
        for name, pin, rel, kind, table_name in (("read valid", "dout1", "clk1", "falling_edge", "cell_rise"),
                                                 ("read data slew", "dout1", "clk1", "falling_edge", "rise_transition")):
            a, b = kit.value(pin, rel, kind, table_name, slew, load), own.value(pin, rel, kind, table_name, slew, load)
            rows.append([f"{name}, clock {slew} ns, {load} pF", f"{a:.3f}", f"{b:.3f}"])
    for name, bus in (("address", "addr1"), ("data", "din0")):
        for kind in ("setup_rising", "hold_rising"):
            clock = "clk1" if bus == "addr1" else "clk0"
            a, b = kit.value(bus, clock, kind, "rise_constraint", 0.04, 0.04), own.value(bus, clock, kind, "rise_constraint", 0.05, 0.05)
            rows.append([f"{name} {kind.split('_')[0]}", f"{a:.3f}", f"{b:.3f}"])
    rows.append(["read data lost (rising edge)", "not given", f"{own.value('dout1', 'clk1', 'rising_edge', 'cell_fall', 0.05, 0.01):.3f}"])
    rows.append(["clk1 pin capacitance (pF)", f"{kit.attribute('clk1', 'capacitance'):.4f}", f"{own.attribute('clk1', 'capacitance'):.4f}"])
    rows.append(["addr1 pin capacitance (pF)", f"{kit.attribute('addr1', 'capacitance'):.4f}", f"{own.attribute('addr1', 'capacitance'):.4f}"])
    print(table(["Arc (kit's grid point)", "kit", "project"], rows))

    print("\nAccess power of one SRAM, a write and a read every cycle, static current included\n")
    rows = []
    for corner, r in results.items():
        measured = r["read"][min(r["read"], key=float)]
        charge, vdd = measured["charge_pc"], r["vdd"]
        write = charge[0] * vdd
        read1 = (charge[1] - charge[0]) * vdd
        for clock, limit in ((13.0, 8.0), (12.5, 8.0), (10.0, 10.4)):
            power = (write + read1) / clock
            rows.append([corner, f"{write:.2f}", f"{read1:.2f}", f"{clock} ns", f"{power:.2f}", f"{limit}"])
    print(table(["Corner", "write (pJ)", "read (pJ)", "clock", "power (mW)", "locked figure (mW)"], rows))

    print("\nBehaviour of the read data\n")
    for corner, r in results.items():
        m = r["read"]["0.05"]
        print(f"{corner}: dout1 after a read of ones, at the next edge {min(v[0] for v in m['stale'].values()) / r['vdd']:.2f} of VDD (least bit), "
              f"peak while zeros are read {m['zeros_peak']:.2f} of VDD")


if __name__ == "__main__":
    main()
