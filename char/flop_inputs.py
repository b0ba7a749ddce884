#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flop_inputs.py : which input each labelled flip-flop output follows
# ----------------------------------------------------------------------------
"""Trace the extracted netlist from each registered input pin to the first
labelled flip-flop output (dffq_N), through gates and channels, never through
a supply. Each input must reach exactly one output of its own."""

import argparse
import collections
import re
import sys
from pathlib import Path

INPUTS = [f"din0[{b}]" for b in range(32)] + [f"addr0[{b}]" for b in range(8)] + \
         [f"addr1[{b}]" for b in range(8)] + [f"wmask0[{b}]" for b in range(4)] + ["csb0", "web0", "csb1"]
SUPPLIES = {"vccd1", "vssd1", "0", "gnd", "vdd"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Magic's extracted netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    forward = collections.defaultdict(set)
    for line in Path(args.netlist).read_text().splitlines():
        if not line.startswith("X"):
            continue
        words = line.split()
        drain, gate, source = words[1:4]
        forward[gate] |= {drain, source}
        forward[drain].add(source)
        forward[source].add(drain)

    found = {}
    for name in INPUTS:
        seen, queue = {name}, collections.deque([(name, 0)])
        reached = None
        while queue and reached is None:
            net, depth = queue.popleft()
            for other in sorted(forward[net]):
                if other in seen or other.lower() in SUPPLIES or other.startswith("clk"):
                    continue
                if other.startswith("dffq_"):
                    reached = other
                    break
                seen.add(other)
                if depth < 12:
                    queue.append((other, depth + 1))
        if reached is None:
            sys.exit(f"no labelled flip-flop output within reach of {name}")
        found[name] = reached
    outputs = collections.Counter(found.values())
    shared = [label for label, count in outputs.items() if count > 1]
    if shared:
        sys.exit(f"inputs share flip-flop outputs {shared[:5]}")
    Path(args.output).write_text("".join(f"{label} {name}\n" for name, label in found.items()))
    print(f"{args.output}: {len(found)} inputs, each with a flip-flop output of its own")


if __name__ == "__main__":
    main()
