#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_scan_inputs.py : netlist copy with two scan inputs swapped
# ----------------------------------------------------------------------------
"""Write a copy of a gate netlist in which the middle flops of two chains
exchange their scan data inputs, so that each chain continues in the other.
The scan shift simulation must then fail."""

import argparse
import pathlib
import re
import sys

from scan_chains import Netlist, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--chain", type=int, nargs=2, default=[0, 3])
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = []
    for chain in args.chain:
        members = trace(netlist, chain)["flops"]
        if len(members) < 2:
            sys.exit(f"swap_scan_inputs: chain {chain} has {len(members)} flops")
        flops.append(members[len(members) // 2])
    nets = [netlist.written[flop]["SCD"] for flop in flops]

    # Later span first, so the earlier offsets stay valid
    text = netlist.text
    for flop, net in sorted(zip(flops, reversed(nets)), key=lambda pair: -netlist.spans[pair[0]][0]):
        start, end = netlist.spans[flop]
        body, count = re.subn(r"\.SCD\s*\(\s*[^()]*?\s*\)", lambda _: f".SCD({net} )", text[start:end])
        if count != 1:
            sys.exit(f"swap_scan_inputs: SCD of {flop} found {count} times")
        text = text[:start] + body + text[end:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    for flop, old, new in zip(flops, nets, reversed(nets)):
        print(f"swap_scan_inputs: SCD of {flop} moved from {old} to {new}")


if __name__ == "__main__":
    main()
