#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_report.py : spare cell clusters, used and left, from a DEF
# ----------------------------------------------------------------------------
"""Lists the spare clusters of a layout and which spares a fix has used.

A spare is used when one of its pins is on a net other than its cluster's
tie net. The report also gives the largest distance from a free point of the
core to the nearest cluster, and fails on a layout without spares or on a
cluster without its tie cell. An input of a used spare that stays on the tie
net is listed as kept low.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+_\d+)_(\d+)$")
TIE = re.compile(r"^spare_(\d+)_tie$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                location = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                        location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                components[words[1]] = (words[2], location)
            else:
                nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro sizes")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--step", type=float, default=10.0)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    _, components, nets = read_def(args.def_file)
    errors = []

    # Pins of each spare
    pin_nets = defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            instance = instance.replace("\\", "")
            if instance.startswith("spare_"):
                pin_nets[instance][pin] = net

    clusters = defaultdict(lambda: {"cells": [], "used": [], "tie": None})
    for name, (master, location) in components.items():
        plain = name.replace("\\", "")
        tie = TIE.match(plain)
        if tie:
            clusters[int(tie.group(1))]["tie"] = location
            continue
        spare = SPARE.match(plain) or re.match(r"^spare_(\d+)_(\w+)$", plain)
        if not spare:
            continue
        cluster = clusters[int(spare.group(1))]
        cluster["cells"].append((plain, master, location))
        low = f"spare_{spare.group(1)}_low"
        pins = pin_nets.get(plain, {})
        foreign = {pin: net for pin, net in pins.items() if net != low and pin != "CLK"}
        if foreign:
            cluster["used"].append((plain, master, foreign))
            for pin, net in pins.items():
                if net == low:
                    foreign[pin] = f"{net} (kept low)"

    if not clusters:
        print("FAIL no spare cells in the layout")
        return 1

    centres = {}
    total = 0
    used = 0
    print(f"{'cluster':>7} {'x um':>8} {'y um':>8} {'cells':>5} {'used':>4} {'left':>4}")
    for index in sorted(clusters):
        cluster = clusters[index]
        if cluster["tie"] is None:
            errors.append(f"cluster {index} has no tie cell")
        points = [cell[2] for cell in cluster["cells"] if cell[2]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centres[index] = (x, y)
        count = len(cluster["cells"])
        total += count
        used += len(cluster["used"])
        print(f"{index:>7} {x:8.1f} {y:8.1f} {count:>5} {len(cluster['used']):>4} {count - len(cluster['used']):>4}")

    # Free kinds left over the whole layout
    left = defaultdict(int)
    for cluster in clusters.values():
        taken = {name for name, _, _ in cluster["used"]}
        for name, master, _ in cluster["cells"]:
            if name not in taken:
                left[master.replace("sky130_fd_sc_hd__", "")] += 1
    print("left by cell: " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))

    for index in sorted(clusters):
        for name, master, pins in clusters[index]["used"]:
            print(f"used {name} ({master.replace('sky130_fd_sc_hd__', '')}) in cluster {index}: "
                  + ", ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))

    # Reach over the free core
    blocked = []
    for name, (master, location) in components.items():
        if master in sizes and location:
            width, height = sizes[master]
            blocked.append((location[0] - args.halo, location[1] - args.halo,
                            location[0] + width + args.halo, location[1] + height + args.halo))
    x0, y0, x1, y1 = args.core
    reach = 0.0
    far = None
    y = y0
    while y <= y1:
        x = x0
        while x <= x1:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocked):
                nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
                if nearest > reach:
                    reach, far = nearest, (x, y)
            x += args.step
        y += args.step
    print(f"spares: {len(clusters)} clusters, {total} cells, {used} used, {total - used} left, "
          f"{len(blocked)} macros, farthest free point {reach:.0f} um from a cluster at {far[0]:.0f} {far[1]:.0f}")

    for error in errors:
        print(f"FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
