#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : scan chains traced through a gate netlist
# ----------------------------------------------------------------------------
"""Trace each scan chain of a gate netlist from its scan output back to a
scan input, and write the lengths that the shift simulation expects.

Exits 1 when a chain is broken or a scan flop is on no chain."""

import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+$")
LOCKUP = re.compile(r"sky130_fd_sc_hd__dlx\w+_\d+$")
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.MULTILINE)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells, pin connections and drivers of one flat module."""

    def __init__(self, path):
        self.text = pathlib.Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.written = {}
        self.spans = {}
        self.driver = {}
        for found in INSTANCE.finditer(self.text):
            cell, name, body = found.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            connections = CONNECTION.findall(body)
            pins = {pin: plain(net) for pin, net in connections}
            self.written[name] = {pin: net.strip() for pin, net in connections}
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = found.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        self.alias = {plain(left): plain(right) for left, right in ASSIGN.findall(self.text)}

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]


def trace(netlist, chain):
    """Walk from scan_out[chain] to the scan input port that feeds it."""
    result = {"chain": chain, "flops": [], "latches": 0, "buffers": 0, "inverted": False,
              "source": None, "fault": None}
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in netlist.alias:
            net = netlist.alias[net]
            continue
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            result["source"] = int(port.group(1))
            if result["source"] != chain:
                result["fault"] = f"starts at scan_in[{result['source']}]"
            break
        if net not in netlist.driver:
            result["fault"] = f"net {net} has no driver"
            break
        inst, pin = netlist.driver[net]
        if inst in seen:
            result["fault"] = f"loops at {inst}"
            break
        seen.add(inst)
        cell = netlist.cells[inst]
        pins = netlist.pins[inst]
        if SCAN_FLOP.match(cell):
            result["flops"].append(inst)
            result["inverted"] ^= pin == "Q_N"
            net = pins.get("SCD", "")
        elif LOCKUP.match(cell):
            result["latches"] += 1
            net = pins.get("D", "")
        elif PASS_THROUGH.match(cell):
            result["buffers"] += 1
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            result["buffers"] += 1
            result["inverted"] = not result["inverted"]
            net = pins.get("A", "")
        else:
            result["fault"] = f"reaches {cell} {inst}"
            break
    result["flops"].reverse()
    return result


def trace_all(netlist, count):
    return [trace(netlist, chain) for chain in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, type=pathlib.Path, help="expected lengths for the simulation")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = trace_all(netlist, args.chains)

    # Chain table
    faults = []
    print(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  {'buffers':>7}  {'inverted':>8}  start")
    for entry in chains:
        start = f"scan_in[{entry['source']}]" if entry["source"] is not None else "none"
        print(f"{entry['chain']:>5}  {len(entry['flops']):>6}  {entry['latches']:>7}  {entry['buffers']:>7}  "
              f"{'yes' if entry['inverted'] else 'no':>8}  {start}")
        if entry["fault"]:
            faults.append(f"chain {entry['chain']} {entry['fault']}")

    # Flops on no chain or on two
    members = [inst for entry in chains for inst in entry["flops"]]
    all_flops = set(netlist.scan_flops())
    if len(members) != len(set(members)):
        faults.append(f"{len(members) - len(set(members))} scan flops are on two chains")
    missing = all_flops - set(members)
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    print(f"{len(set(members))} of {len(all_flops)} scan flops on {args.chains} chains")

    # Expected lengths, also for a broken chain, so the simulation still runs
    lines = [f"+chains={args.chains}"]
    for entry in chains:
        lines.append(f"+chain{entry['chain']}_length={len(entry['flops'])}")
        lines.append(f"+chain{entry['chain']}_inverted={int(entry['inverted'])}")
    args.plusargs.parent.mkdir(parents=True, exist_ok=True)
    args.plusargs.write_text("\n".join(lines) + "\n")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("scan chains: every chain runs from its scan input to its scan output")


if __name__ == "__main__":
    main()
