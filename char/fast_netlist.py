#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fast_netlist.py : SRAM netlist with the kit's device models pre-evaluated
# ----------------------------------------------------------------------------
"""Write a flat netlist of M devices whose models are the kit's, evaluated once.

The kit's transistors are subcircuits whose model cards hold expressions of
the instance's width, length and finger count. ngspice evaluates and copies
one model card for every instance, which for the 127,000 transistors of the
macro takes hours and tens of gigabytes. Every device of one type, width,
length, finger count and multiplier gets the same card, so this script asks
ngspice for the expanded card of each such geometry once, at the corner given,
and writes each transistor as an M device of that card, with its own areas
and perimeters.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PARAM = re.compile(r"(\w+)\s*=\s*(\S+)")


def read_lines(path):
    """Logical lines of a SPICE file, continuations joined, comments dropped."""
    lines = []
    for raw in Path(path).read_text().splitlines():
        if raw.startswith("+"):
            if lines:
                lines[-1] += " " + raw[1:]
            continue
        stripped = raw.strip()
        if not stripped or stripped.startswith("*"):
            continue
        lines.append(stripped)
    return lines


def subcircuits(lines):
    """{name: (ports, body lines)} and the lines outside any subcircuit."""
    found, top, current = {}, [], None
    for line in lines:
        words = line.split()
        key = words[0].lower()
        if key == ".subckt":
            current = words[1]
            found[current] = ([w for w in words[2:] if "=" not in w], [])
        elif key == ".ends":
            current = None
        elif current:
            found[current][1].append(line)
        else:
            top.append(line)
    return found


def split_instance(line):
    """Name, nodes, cell and parameters of an X line."""
    words = line.split()
    params = dict((k.lower(), v) for k, v in PARAM.findall(" ".join(w for w in words if "=" in w)))
    plain = [w for w in words[1:] if "=" not in w]
    return words[0], plain[:-1], plain[-1], params


def flatten(circuits, name, nodes, prefix, devices, kinds):
    """Append (name, nodes, kind, params) for every transistor below name."""
    ports, body = circuits[name]
    local = dict(zip(ports, nodes))

    def node(net):
        if net in local:
            return local[net]
        if net in ("0", "gnd", "GND"):
            return "0"
        return f"{prefix}{net}"

    for line in body:
        if line[0] in "xX":
            inst, inst_nodes, cell, params = split_instance(line)
            mapped = [node(n) for n in inst_nodes]
            if cell in circuits:
                flatten(circuits, cell, mapped, f"{prefix}{inst}.", devices, kinds)
            elif cell in kinds:
                devices.append((f"{prefix}{inst}", mapped, cell, params))
            else:
                sys.exit(f"unknown cell {cell} in {name}")
        elif line[0] in "cC":
            words = line.split()
            devices.append((f"{prefix}{words[0]}", [node(words[1]), node(words[2])], "C", {"value": words[3]}))
        elif line[0] in "rR":
            words = line.split()
            devices.append((f"{prefix}{words[0]}", [node(words[1]), node(words[2])], "R", {"value": words[3]}))
        else:
            sys.exit(f"unexpected line in {name}: {line[:60]}")


def geometry(kind, params):
    return (kind, params.get("w", "1"), params.get("l", "1"), params.get("nf", "1"), params.get("m", params.get("mult", "1")))


def lib_files(lib, section):
    """Every file that the library's section loads, in order."""
    files, text = [], Path(lib).read_text().splitlines()
    inside = False
    for line in text:
        words = line.split()
        if words[:2] == [".lib", section]:
            inside = True
        elif words[:1] == [".endl"] and inside:
            break
        elif inside and words[:1] == [".include"]:
            files += included(Path(lib).parent / words[1].strip('"'))
    if not files:
        sys.exit(f"{lib} has no section {section}")
    return files


def included(path):
    found = [path]
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == [".include"]:
            found += included(path.parent / words[1].strip('"'))
    return found


ASSIGN = re.compile(r"(\w+)\s*=\s*(\{[^}]*\}|'[^']*'|\S+)")


def device_subcircuits(files, kinds):
    """{kind: (header parameters, .param pairs, M line, model cards)} from the library's text."""
    found = {}
    for path in files:
        lines = read_lines(path)
        for number, line in enumerate(lines):
            words = line.split()
            if words[0].lower() != ".subckt" or words[1] not in kinds or words[1] in found:
                continue
            header = dict(ASSIGN.findall(" ".join(w for w in words[2:])))
            params, mline, models = [], None, []
            for body in lines[number + 1:]:
                key = body.split()[0].lower()
                if key == ".ends":
                    break
                if key == ".param":
                    params += ASSIGN.findall(body[6:])
                elif key == ".model":
                    models.append(body)
                elif key[0] == "m":
                    mline = body
            if mline is None or not models:
                sys.exit(f"{words[1]} in {path} has no device or model")
            found[words[1]] = (header, params, mline, models)
    missing = kinds - set(found)
    if missing:
        sys.exit(f"the library defines no subcircuit {sorted(missing)}")
    return found


def rewrite(expression, local, prefix):
    """Local parameter names in an expression, renamed for one geometry."""
    def one(match):
        word = match.group(0)
        return prefix + word if word.lower() in local else word
    return re.sub(r"\b[A-Za-z_]\w*\b", one, expression)


def geometry_cards(kind, definition, number, one, per_device):
    """Parameters, model cards and the M-line template of one geometry."""
    header, params, mline, models = definition
    prefix = f"g{number}_"
    local = {name.lower() for name in header} | {name.lower() for name, _ in params}
    _, w, l, nf, m = one
    given = {"l": l, "w": w, "nf": nf, "mult": m}
    lines = []
    for name, value in list(header.items()) + params:
        if name.lower() in given:
            value = given[name.lower()]
        elif value.startswith("{"):
            value = "{" + rewrite(value[1:-1], local, prefix) + "}"
        lines.append(f".param {prefix}{name}={value}")
    cards = []
    for card in models:
        words = card.split(maxsplit=3)
        rest = re.sub(r"\{[^}]*\}", lambda x: "{" + rewrite(x.group(0)[1:-1], local, prefix) + "}", words[3] if len(words) > 3 else "")
        cards.append(f".model {prefix}{words[1]} {words[2]} {rest}")
    words = mline.split()
    model = words[5]
    template = []
    for name, value in ASSIGN.findall(" ".join(words[6:])):
        inner = value[1:-1] if value.startswith("{") else value
        if inner.lower() in per_device:
            template.append((name, inner.lower()))
        elif value.startswith("{"):
            template.append((name, "{" + rewrite(inner, local, prefix) + "}"))
        else:
            template.append((name, value))
    return lines, cards, prefix + model, template


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--section", required=True, help="model section of the kit's library: tt, ss or ff")
    parser.add_argument("--lib", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    circuits = subcircuits(read_lines(args.netlist))
    if args.top not in circuits:
        sys.exit(f"{args.netlist} has no subcircuit {args.top}")
    kinds = {"sky130_fd_pr__nfet_01v8", "sky130_fd_pr__pfet_01v8", "sky130_fd_pr__special_nfet_01v8",
             "sky130_fd_pr__special_nfet_latch", "sky130_fd_pr__special_pfet_latch"}
    ports = circuits[args.top][0]
    devices = []
    flatten(circuits, args.top, ports, "", devices, kinds)
    transistors = [d for d in devices if d[2] in kinds]
    geometries = sorted({geometry(kind, params) for _, _, kind, params in transistors})

    library = device_subcircuits(lib_files(args.lib, args.section), kinds)
    per_device = {"ad", "as", "pd", "ps", "nrd", "nrs", "sa", "sb", "sd"}
    out = [f"* {args.top}: {len(transistors)} transistors in {len(geometries)} geometries; the kit's device",
           f"* subcircuits of section {args.section} written once for each geometry by char/fast_netlist.py",
           f".lib {args.lib} {args.section}"]
    templates = {}
    for number, one in enumerate(geometries):
        params, cards, model, template = geometry_cards(one[0], library[one[0]], number, one, per_device)
        out += params + cards
        templates[one] = (model, template)
    out.append(f".subckt {args.top} {' '.join(ports)}")
    count = 0
    for name, nodes, kind, params in devices:
        if kind == "C":
            value = params["value"]
            if re.fullmatch(r"0+(\.0*)?[a-zA-Z]*", value):
                continue
            out.append(f"C{count} {nodes[0]} {nodes[1]} {value}")
        elif kind == "R":
            out.append(f"R{count} {nodes[0]} {nodes[1]} {params['value']}")
        else:
            model, template = templates[geometry(kind, params)]
            prefix = model.split("_", 1)[0] + "_"
            words = []
            for key, value in template:
                if value in per_device:
                    value = params.get(value, "{" + prefix + value + "}")
                words.append(f"{key}={value}")
            out.append(f"M{count} {' '.join(nodes)} {model} {' '.join(words)} m={params.get('m', '1')}")
        count += 1
    out += [f".ends {args.top}", ""]
    Path(args.output).write_text("\n".join(out))
    print(f"{args.output}: {len(transistors)} transistors, {len(geometries)} geometries, "
          f"{sum(1 for d in devices if d[2] == 'C')} capacitors")


if __name__ == "__main__":
    main()
