#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_reset_pin.py : netlist copy with one output flop's reset tied off
# ----------------------------------------------------------------------------
"""Write a copy of a gate netlist in which the flop that drives an output
port, through buffers and inverters, has its reset or set pin tied inactive.
The four-state simulation must then fail."""

import argparse
import pathlib
import re
import sys

from scan_chains import INVERTER, PASS_THROUGH, SCAN_FLOP, Netlist

RESET_PINS = ("RESET_B", "SET_B")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    # Output flop behind the port's buffers
    net = args.port
    flop = None
    for _ in range(16):
        net = netlist.alias.get(net, net)
        if net not in netlist.driver:
            break
        inst, _ = netlist.driver[net]
        cell = netlist.cells[inst]
        if SCAN_FLOP.match(cell):
            flop = inst
            break
        if not (PASS_THROUGH.match(cell) or INVERTER.match(cell)):
            break
        net = netlist.pins[inst]["A"]
    if flop is None:
        sys.exit(f"tie_reset_pin: no flop drives {args.port} through buffers")
    pin = next((name for name in RESET_PINS if name in netlist.pins[flop]), None)
    if pin is None:
        sys.exit(f"tie_reset_pin: {flop} has no reset or set pin")

    # Tie within that instance's connections only
    start, end = netlist.spans[flop]
    body, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}(1'b1)", netlist.text[start:end])
    if count != 1:
        sys.exit(f"tie_reset_pin: {pin} of {flop} found {count} times")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(netlist.text[:start] + body + netlist.text[end:])
    print(f"tie_reset_pin: {pin} of {flop} ({netlist.cells[flop]}) tied to 1, was {netlist.pins[flop][pin]}")


if __name__ == "__main__":
    main()
