#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_diff.py : wires and masks changed between two DEFs
# ----------------------------------------------------------------------------
"""Compares the routing of a patched layout with the layout it started from.

Cells, pins and special nets must be unchanged, every net whose pins are
unchanged must keep its wiring exactly, and no wire or via of the held layers
may change on any net. The report lists the rerouted nets and, layer by
layer, the wire segments and vias added and removed.
"""

import argparse
import re
import sys
from collections import Counter

# Cut layer of each via of the kit's technology LEF, by name
CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}


def sections(path):
    """Raw text of each section, and the statements of NETS."""
    parts = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None and words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                current = words[0]
                lines = []
                continue
            if current is not None and words[:2] == ["END", current]:
                parts[current] = "".join(lines)
                current = None
                continue
            if current is not None:
                lines.append(line)
    return parts


def statements(text):
    result = {}
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            result[words[1]] = statement.strip()
    return result


def via_cuts(vias_text):
    """Cut layer of each via that the DEF defines itself."""
    cuts = {}
    for name, statement in statements(vias_text).items():
        layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers:
            cuts[name] = layers[0][1]
        else:
            found = [layer for layer in re.findall(r"\+ RECT (\S+)", statement) if "via" in layer or layer == "mcon"]
            cuts[name] = found[0] if found else "unknown"
    return cuts


def cut_of(via, defined):
    if via in defined:
        return defined[via]
    for prefix, cut in CUTS.items():
        if via.startswith(prefix):
            return cut
    return "unknown"


def connections(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def elements(statement, defined):
    """Wire segments, patches and vias of a net, each with its layer."""
    found = Counter()
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
        part = part.split("+ USE")[0].split("+ SOURCE")[0]
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                coords = words[index + 1:close]
                if points and len(coords) >= 2:
                    coords = [previous if value == "*" else value
                              for value, previous in zip(coords[:2], points[-1][:2])] + coords[2:]
                points.append(tuple(coords))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                found[(layer, "patch", points[-1], tuple(words[index + 2:close]))] += 1
                index = close + 1
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            else:
                found[(cut_of(word, defined), "via", points[-1] if points else None, word)] += 1
                index += 1
        for first, second in zip(points, points[1:]):
            found[(layer, "wire", first, second)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the patch")
    parser.add_argument("--final", required=True, help="DEF of the patched layout")
    parser.add_argument("--held", nargs="+", default=["met4", "via4", "met5"], help="layers that may not change")
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    errors = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in start or name not in final:
            errors.append(f"section {name} is missing")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = start[name] == final[name]
        print(f"{name.lower()}: {'unchanged' if same else 'CHANGED'}")
        if not same:
            errors.append(f"{name.lower()} changed")

    start_cuts = via_cuts(start.get("VIAS", ""))
    final_cuts = via_cuts(final.get("VIAS", ""))
    before = statements(start["NETS"])
    after = statements(final["NETS"])

    rerouted = []
    moved = []
    added = Counter()
    removed = Counter()
    for name in sorted(set(before) | set(after)):
        old = before.get(name, "")
        new = after.get(name, "")
        if old == new:
            continue
        old_elements = elements(old, start_cuts) if old else Counter()
        new_elements = elements(new, final_cuts) if new else Counter()
        if old and new and connections(old) == connections(new):
            if old_elements != new_elements:
                moved.append(name)
        else:
            rerouted.append(name)
        for key, count in (new_elements - old_elements).items():
            added[key[0]] += count
        for key, count in (old_elements - new_elements).items():
            removed[key[0]] += count

    print(f"nets: {len(before)} before, {len(after)} after, {len(rerouted)} with changed pins rerouted, "
          f"{len(moved)} others with changed wires")
    for name in rerouted:
        print(f"rerouted {name}")
    for name in moved:
        print(f"moved {name}")
        errors.append(f"net {name} kept its pins but its wires changed")

    print(f"{'layer':<8} {'added':>6} {'removed':>8}")
    for layer in sorted(set(added) | set(removed)):
        print(f"{layer:<8} {added[layer]:>6} {removed[layer]:>8}")
        if layer in args.held:
            errors.append(f"held layer {layer} changed")
        if layer == "unknown":
            errors.append("a via of unknown layers changed")
    print("masks changed: " + (" ".join(sorted(set(added) | set(removed))) or "none"))

    for error in errors:
        print(f"FAIL {error}")
    print("route diff: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
