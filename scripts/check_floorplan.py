#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan plan
# ----------------------------------------------------------------------------
"""Hold a placed DEF and the flow settings to the floorplan and scan plan.

Exits 1 on any miss, and 2 when an input cannot be read.
"""

import argparse
import pathlib
import re
import sys

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
UTILIZATION = (44.0, 46.0)
FACING_GAP = 60.0
SHORT_ROW = 14.0
CHAINS = 8
CHAIN_BALANCE = 0.05
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w+_\d+$")
SPARE = re.compile(r"spare_\d+_")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+$")
LOCKUP = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
SIDE_AFTER = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
}
ORIENT_NAME = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Misses:
    def __init__(self):
        self.items = []

    def __call__(self, text):
        self.items.append(text)
        print(f"MISS {text}")


def read_lef(paths):
    """Sizes and pin directions and sides of each macro."""
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2))
                side = None
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    side = ("south" if y1 < 1 else "north" if y2 > height - 1 else
                            "west" if x1 < 1 else "east" if x2 > width - 1 else None)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "side": side,
                }
            masters[match.group(1)] = {"width": width, "height": height, "pins": pins}
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [item.strip() for item in re.split(r"^\s*-\s+", match.group(1), flags=re.M) if item.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for item in section(text, "COMPONENTS"):
        fields = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[fields[0]] = {
            "master": fields[1],
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[0]
        layers = re.findall(r"LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {
            "layers": set(layers),
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
        }
    nets = {}
    wiring_layers = set()
    for item in section(text, "NETS"):
        name = item.split()[0]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wiring_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    special_layers = set()
    for item in section(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wiring_layers": wiring_layers, "special_layers": special_layers}


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?+]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def utilization(layout, masters):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 2.72)
    area = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if "tapvpwrvgnd" in master or "__fill" in master or "decap" in master:
            continue
        area += masters[master]["width"] * masters[master]["height"]
    return core, 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_macros(layout, masters, settings, core, miss):
    halo = float(settings.get("MACRO_HALO", "0"))
    sram = masters[SRAM]
    boxes = {}
    for name, component in layout["components"].items():
        if component["master"] != SRAM:
            continue
        if component["x"] is None:
            miss(f"SRAM {name} is not placed")
            continue
        boxes[name] = (component["x"], component["y"], component["x"] + sram["width"],
                       component["y"] + sram["height"], component["orient"])
    if not boxes:
        miss("no SRAM found")
        return

    # Orientation by role
    banks = {}
    buffers = []
    for name, box in boxes.items():
        bank = re.search(r"u_bank\W*(\d+)\W*[./]u_accum[./]u_sram_period([01])[./]u_macro$", name)
        line = re.search(r"u_line_buffer[./]u_sram_row([01])[./]u_macro$", name)
        orient = ORIENT_NAME.get(box[4], box[4])
        if bank:
            want = "MX" if bank.group(2) == "0" else "R0"
            banks.setdefault(int(bank.group(1)), {})[int(bank.group(2))] = box
        elif line:
            want = "R0"
            buffers.append(box)
        else:
            miss(f"SRAM {name} has no role in the floorplan")
            continue
        if orient != want:
            miss(f"SRAM {name} is {orient}, planned {want}")
    if len(buffers) != 2 or len(banks) not in (2, 3, 4) or any(len(b) != 2 for b in banks.values()):
        miss(f"SRAM roles: {len(banks)} banks, {len(buffers)} line buffers")
        return

    # Rows and columns
    for bank, pair in banks.items():
        if abs(pair[0][0] - pair[1][0]) > 0.01:
            miss(f"bank {bank} SRAMs are not in one column")
        if not pair[0][3] < pair[1][1]:
            miss(f"bank {bank}: the period 0 SRAM is not below the period 1 SRAM")
    columns = [banks[b][0][0] for b in sorted(banks)]
    if columns != sorted(columns):
        miss("banks are not in order from west to east")
    top_of_row_b = max(pair[1][3] for pair in banks.values())
    for box in buffers:
        if box[1] - top_of_row_b < FACING_GAP - 0.01:
            miss(f"line buffer at y {box[1]:.2f} is under {FACING_GAP} um above row B")

    # Facing pin edges and short rows
    names = list(boxes)
    for i, first in enumerate(names):
        a = boxes[first]
        sides_a = {SIDE_AFTER[a[4]][sram["pins"][p]["side"]] for p in sram["pins"]
                   if sram["pins"][p]["side"] and sram["pins"][p]["use"] == "SIGNAL"}
        for second in names[i + 1:]:
            b = boxes[second]
            sides_b = {SIDE_AFTER[b[4]][sram["pins"][p]["side"]] for p in sram["pins"]
                       if sram["pins"][p]["side"] and sram["pins"][p]["use"] == "SIGNAL"}
            if min(a[3], b[3]) > max(a[1], b[1]):
                left, right, left_sides, right_sides = (a, b, sides_a, sides_b) if a[0] < b[0] else (b, a, sides_b, sides_a)
                gap = right[0] - left[2]
                if gap < 0:
                    miss(f"SRAMs {first} and {second} overlap")
                elif ("east" in left_sides or "west" in right_sides) and gap < FACING_GAP - 0.01:
                    miss(f"SRAMs {first} and {second} face each other {gap:.1f} um apart")
                elif 0 < gap - 2 * halo < SHORT_ROW:
                    miss(f"rows between {first} and {second} are {gap - 2 * halo:.1f} um wide")
            if min(a[2], b[2]) > max(a[0], b[0]):
                low, high, low_sides, high_sides = (a, b, sides_a, sides_b) if a[1] < b[1] else (b, a, sides_b, sides_a)
                gap = high[1] - low[3]
                if gap < 0:
                    miss(f"SRAMs {first} and {second} overlap")
                elif ("north" in low_sides or "south" in high_sides) and gap < FACING_GAP - 0.01:
                    miss(f"SRAMs {first} and {second} face each other {gap:.1f} um apart")
        for edge, gap in (("west", a[0] - core[0]), ("south", a[1] - core[1]),
                          ("east", core[2] - a[2]), ("north", core[3] - a[3])):
            if gap < -0.01:
                miss(f"SRAM {first} lies outside the core on the {edge}")
            elif 0.01 < gap - halo < SHORT_ROW and gap > halo:
                miss(f"SRAM {first} leaves a {gap - halo:.1f} um row on the {edge}")

    # Keep-outs
    for name, component in layout["components"].items():
        if component["master"] == SRAM or component["x"] is None or "tapvpwrvgnd" in component["master"]:
            continue
        master = masters[component["master"]]
        x1, y1 = component["x"], component["y"]
        x2, y2 = x1 + master["width"], y1 + master["height"]
        for sram_name, box in boxes.items():
            if x1 < box[2] + halo - 0.01 and box[0] - halo + 0.01 < x2 and y1 < box[3] + halo - 0.01 and box[1] - halo + 0.01 < y2:
                miss(f"cell {name} lies in the keep-out of {sram_name}")
                break


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(layout, miss):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    groups = {
        "south": re.compile(r"tdc_"),
        "north": re.compile(r"depth_"),
        "west": re.compile(r"(apb_|pclk$|presetn$|scan_|rst_n$)"),
    }
    for name, pin in layout["pins"].items():
        if name in ("VDD", "VSS"):
            if pin["layers"] != {"met5"}:
                miss(f"supply pin {name} is on {sorted(pin['layers'])}, not met5 alone")
            continue
        if pin["x"] is None:
            miss(f"pin {name} is not placed")
            continue
        edge = edge_of(pin, die)
        if name == "clk":
            if not ((edge == "south" and pin["x"] < 0.05 * width) or (edge == "west" and pin["y"] < 0.05 * height)):
                miss(f"clk is not at the southwest corner ({pin['x']:.1f}, {pin['y']:.1f})")
            continue
        if name == "rst_n" and not (edge == "west" and pin["y"] < 0.05 * height):
            miss("rst_n is not on the west edge next to the corner")
        for want, pattern in groups.items():
            if pattern.match(name) and edge != want:
                miss(f"pin {name} is on the {edge} edge, planned {want}")
        if name.startswith("tdc_") and not width / 6 - 1 <= pin["x"] <= 5 * width / 6 + 1:
            miss(f"pin {name} lies outside the middle two thirds of the south edge")
        if "met5" in pin["layers"]:
            miss(f"signal pin {name} is on met5")

    # Lanes in order from west to east
    lane_x = {}
    for name, pin in layout["pins"].items():
        match = re.match(r"tdc_(valid|period)\[(\d)\]$", name)
        if match and pin["x"] is not None:
            lane_x.setdefault(int(match.group(2)), []).append(pin["x"])
        match = re.match(r"tdc_column\[(\d+)\]$", name)
        if match and pin["x"] is not None:
            lane_x.setdefault(int(match.group(1)) // 7, []).append(pin["x"])
        match = re.match(r"tdc_time\[(\d+)\]$", name)
        if match and pin["x"] is not None:
            lane_x.setdefault(int(match.group(1)) // 12, []).append(pin["x"])
    for lane in range(1, len(lane_x)):
        if min(lane_x[lane]) < max(lane_x[lane - 1]):
            miss(f"TDC lane {lane} pins overlap lane {lane - 1} or are out of order")


def check_layers(layout, settings, miss):
    if settings.get("MIN_ROUTING_LAYER") != "met1" or settings.get("MAX_ROUTING_LAYER") != "met4":
        miss(f"routing layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, planned met1 to met4")
    if "met5" in layout["wiring_layers"]:
        miss("signal wiring on met5")
    if layout["special_layers"] and "met5" not in layout["special_layers"]:
        miss("no supply straps on met5")


def check_scan(layout, masters, miss):
    components = layout["components"]
    pin_net = {}
    loads = {}
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[("PIN", pin)] = net
                continue
            pin_net[(inst, pin)] = net
            master = masters.get(components[inst]["master"]) if inst in components else None
            direction = master["pins"].get(pin, {}).get("direction") if master else None
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def output_of(inst):
        for pin in ("Q", "X", "Y"):
            if (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        return None

    def next_link(net, depth=0, inverted=False):
        """The scan input, latch or output port fed from a net, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", inst, inverted))
            elif pin == "D" and LOCKUP.match(master):
                found.append(("latch", inst, inverted))
            elif pin == "A" and depth < 8 and (PASS_THROUGH.match(master) or INVERTER.match(master)):
                out = output_of(inst)
                if out:
                    found.extend(next_link(out, depth + 1, inverted ^ bool(INVERTER.match(master))))
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN" and pin.startswith("scan_out["):
                found.append(("port", pin, inverted))
        return found

    def clock_domain(inst):
        clock_pin = "CLK" if (inst, "CLK") in pin_net else "CLK_N" if (inst, "CLK_N") in pin_net else "GATE_N"
        net = pin_net.get((inst, clock_pin))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in layout["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source, _ = driver[net]
            master = components[source]["master"]
            if CLOCK_GATE.match(master):
                net = pin_net.get((source, "CLK"))
            elif (source, "A") in pin_net:
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    # Spare flops hold no state of the design and join no chain
    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain_flops = {name for name, c in components.items()
                   if FLOP.match(c["master"]) and name not in scan_flops and not SPARE.match(name)}
    if plain_flops:
        miss(f"{len(plain_flops)} flip-flops are not scan flops, such as {sorted(plain_flops)[0]}")
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = pin_net.get(("PIN", port))
        if net is None:
            miss(f"{port} is not connected")
            continue
        members = []
        previous_domain = None
        previous = None
        while True:
            links = next_link(net)
            if len(links) != 1:
                miss(f"chain {chain} forks or stops after {len(members)} flops ({len(links)} links)")
                break
            kind, name, inverted = links[0]
            if inverted:
                miss(f"chain {chain} inverts on the way to {name}")
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    miss(f"chain {chain} ends at {name}")
                break
            if kind == "latch":
                if previous is None or clock_domain(name) != clock_domain(previous):
                    miss(f"lockup latch {name} is not clocked by its launching flop's clock")
                net = output_of(name)
                previous_domain = None
                continue
            if name in seen:
                miss(f"flop {name} is in more than one chain")
                break
            domain = clock_domain(name)
            if domain is None:
                miss(f"no clock port found for {name}")
            if previous is not None and previous_domain is not None and domain != previous_domain:
                miss(f"chain {chain} changes from {previous_domain} to {domain} at {name} without a lockup latch")
            if previous is not None and "first_stage" in previous:
                second = [inst for inst, pin in loads.get(pin_net.get((previous, "Q")), []) if pin == "D"]
                if name not in second:
                    miss(f"synchronizer stage {previous} is followed by {name}, not its second stage")
            seen.add(name)
            members.append(name)
            previous, previous_domain = name, domain
            net = output_of(name)
        if members and "first_stage" in members[-1]:
            miss(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        lengths.append(len(members))
    if len(lengths) == CHAINS and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        if (max(lengths) - min(lengths)) / mean > CHAIN_BALANCE:
            miss(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within 5%")
    missing = scan_flops - seen
    if missing:
        miss(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    return lengths


def check_reference(layout, reference, miss):
    """Die, SRAM origins and orientations, and pin places as in another layout."""
    if layout["die"] != reference["die"]:
        miss(f"die {layout['die']} differs from the reference {reference['die']}")

    def srams(design):
        return {name: (c["x"], c["y"], c["orient"]) for name, c in design["components"].items()
                if c["master"].startswith("sky130_sram_")}

    ours = srams(layout)
    theirs = srams(reference)
    if not theirs:
        miss("the reference layout holds no SRAM")
    for name in sorted(set(ours) | set(theirs)):
        if name not in ours or name not in theirs:
            miss(f"SRAM {name} is in only one of the layout and the reference")
        elif ours[name] != theirs[name]:
            miss(f"SRAM {name} at {ours[name]}, reference {theirs[name]}")
    for name in sorted(set(layout["pins"]) | set(reference["pins"])):
        mine = layout["pins"].get(name)
        other = reference["pins"].get(name)
        if mine is None or other is None:
            miss(f"pin {name} is in only one of the layout and the reference")
        elif (mine["x"], mine["y"], mine["layers"]) != (other["x"], other["y"], other["layers"]):
            miss(f"pin {name} at ({mine['x']}, {mine['y']}), reference ({other['x']}, {other['y']})")
    return len(ours)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan step, for utilization")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--no-scan", action="store_true", help="chains are not stitched yet")
    parser.add_argument("--reference-def", help="layout whose die, SRAMs and pins this one keeps")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.layout)
        floorplan = read_def(args.floorplan_def) if args.floorplan_def else layout
        reference = read_def(args.reference_def) if args.reference_def else None
        settings = read_config(args.config)
        unknown = {c["master"] for c in layout["components"].values()} - set(masters)
        if unknown:
            raise ValueError(f"masters without LEF: {sorted(unknown)[:3]}")
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    miss = Misses()
    core, percent = utilization(floorplan, masters)
    if not UTILIZATION[0] <= percent <= UTILIZATION[1]:
        miss(f"utilization at floorplan is {percent:.2f}%, planned 45 +-1")
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect - 1.6) > 0.02:
        miss(f"outline is {aspect:.3f}:1, planned 1.6:1 long side south")
    check_macros(layout, masters, settings, core, miss)
    check_pins(layout, miss)
    check_layers(layout, settings, miss)
    lengths = [] if args.no_scan else check_scan(layout, masters, miss)
    if reference is not None:
        count = check_reference(layout, reference, miss)
        print(f"reference: die, {count} SRAMs and {len(reference['pins'])} pins compared with {args.reference_def}")
    if args.no_scan:
        print("scan: not judged (--no-scan)")

    print(f"floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core "
          f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {percent:.2f}%")
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    if miss.items:
        print(f"check_floorplan: {len(miss.items)} misses")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
