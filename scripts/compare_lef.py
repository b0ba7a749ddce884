#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py : abstract outline and pin shapes against a reference
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def read_abstract(path):
    """Macro size and, for each pin, its sorted (layer, rectangle) shapes."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(v), 3) for v in words[1:5])))
        pins[name] = sorted(shapes)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return macros[0], (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to judge")
    parser.add_argument("--reference", required=True, help="abstract it must match")
    args = parser.parse_args()

    try:
        name, size, pins = read_abstract(args.lef)
        ref_name, ref_size, ref_pins = read_abstract(args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the abstracts: {error}")
        return 2

    misses = []
    if name != ref_name:
        misses.append(f"macro {name}, reference {ref_name}")
    if size != ref_size:
        misses.append(f"size {size[0]} x {size[1]}, reference {ref_size[0]} x {ref_size[1]}")
    for pin in sorted(set(pins) | set(ref_pins)):
        if pin not in pins:
            misses.append(f"pin {pin} missing")
        elif pin not in ref_pins:
            misses.append(f"pin {pin} not in the reference")
        elif pins[pin] != ref_pins[pin]:
            misses.append(f"pin {pin} shapes {pins[pin][:2]} differ from the reference {ref_pins[pin][:2]}")

    for text in misses:
        print(f"FAIL {text}")
    print(f"abstract {args.lef}: {size[0]} x {size[1]} um, {len(pins)} pins, "
          f"{sum(len(s) for s in pins.values())} shapes against {args.reference}")
    if misses:
        print(f"LEF-COMPARE FAIL: {len(misses)} differences")
        return 1
    print("LEF-COMPARE PASS: same outline and pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
