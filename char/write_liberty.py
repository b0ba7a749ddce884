#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_liberty.py : Liberty view of the SRAM from characterisation results
# ----------------------------------------------------------------------------
"""Write one corner's Liberty view of sky130_sram_1kbyte_1rw1r_32x256_8.

Every figure comes from CORNER.json, written by sram_char.py, but for the
clocks' least phases and period, which come from phase_search.py, and the
read after the opposite data on the same bitlines, from read_history.py. The
read-data outputs carry two arcs: data valid after the falling edge of their
clock, and data lost after the next rising edge, whose least delay times the
hold of the registers that take the data. Each point of both arcs is the
worse of the read deck and the history decks.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"


def values_row(numbers):
    return ", ".join(f"{n:.4f}" for n in numbers)


def table(name, template, rows, indent):
    pad = " " * indent
    body = (",\\\n" + pad + "       ").join(f'"{values_row(row)}"' for row in rows)
    return f"{pad}{name}({template}) {{\n{pad}    values({body});\n{pad}}}\n"


def scalar(name, value, indent):
    pad = " " * indent
    return f'{pad}{name}(scalar) {{\n{pad}    values("{value:.4f}");\n{pad}}}\n'


def lef_area():
    lef = Path(os.path.expandvars(f"$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/{CELL}.lef"))
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
    if not found:
        sys.exit(f"no SIZE in {lef}")
    return float(found[1]) * float(found[2])


def grid_of(entries, key_a, key_b):
    a = sorted({e[key_a] for e in entries})
    b = sorted({e[key_b] for e in entries})
    return a, b


def read_tables(result, port, history=None):
    """Valid and lost tables of one port: {name: rows over clock slew by load}.

    With history (read_history.py), each point is the worse of both decks."""
    reads = {slew: {key: list(entries) for key, entries in measured.items() if key in ("valid", "lost", "failed")}
             for slew, measured in result["read"].items()}
    if history is not None:
        if sorted(history["read"], key=float) != sorted(reads, key=float):
            sys.exit("the history decks and the read deck have different clock slews")
        for slew, measured in history["read"].items():
            for key in ("valid", "lost", "failed"):
                reads[slew].setdefault(key, []).extend(measured.get(key, []))
    slews = sorted(float(s) for s in reads)
    # Loads at which some bit gave no read at this corner are left out of the tables,
    # and the largest load kept is the outputs' max_capacitance
    failed = {e["load"] for s in reads.values() for e in s.get("failed", [])}
    loads = sorted({e["load"] for s in reads.values() for e in s["valid"]} - failed)
    tables = {key: [] for key in ("valid", "valid_slew", "lost", "lost_slew")}
    for slew in slews:
        measured = reads[str(slew)]
        rows = {key: [] for key in tables}
        for load in loads:
            valid = [e for e in measured["valid"] if e["port"] == port and e["load"] == load]
            lost = [e for e in measured["lost"] if e["port"] == port and e["load"] == load]
            if not valid or not lost:
                sys.exit(f"no read of port {port} at load {load} pF, clock slew {slew} ns")
            rows["valid"].append(max(e["delay"] for e in valid))
            rows["valid_slew"].append(max(e["slew"] for e in valid))
            rows["lost"].append(min(e["delay"] for e in lost))
            rows["lost_slew"].append(min(e["slew"] for e in lost))
        for key in tables:
            tables[key].append(rows[key])
    return slews, loads, tables


def constraint_tables(result, names):
    """Setup and hold rows over clock slew by data slew, worst of the named inputs."""
    bounds = result["capture"]["bounds"]
    entries = [e for name in names for e in bounds[name]]
    clocks = sorted({e["clock_slew"] for e in entries})
    datas = sorted({e["data_slew"] for name in bounds for e in bounds[name]})
    setup, hold = [], []
    for clock in clocks:
        rows = {"setup": [], "hold": []}
        for data in datas:
            # A single pin is searched at one data slew; it stands for the others
            found = [e for e in entries if e["clock_slew"] == clock and e["data_slew"] == data] or \
                [e for e in entries if e["clock_slew"] == clock]
            for kind in rows:
                rows[kind].append(max(e[kind][1] for e in found))
        setup.append(rows["setup"])
        hold.append(rows["hold"])
    return clocks, datas, setup, hold


def energies(result):
    """Access energies in pJ from the supply charge of each cycle of the read deck."""
    measured = result["read"][min(result["read"], key=float)]
    charge = measured["charge_pc"]
    vdd = result["vdd"]
    # Cycles: a write; a write with a port 1 read; the same in one row; two reads.
    # The static current of the unwritten cells is not taken off, so each figure
    # is an upper bound
    write = charge[0] * vdd
    read1 = (charge[1] - charge[0]) * vdd
    read0 = charge[3] * vdd - read1
    return {"write": write, "read0": read0, "read1": read1}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("results")
    parser.add_argument("--phases", required=True, help="CORNER.json of phase_search.py")
    parser.add_argument("--history", required=True, help="CORNER.json of read_history.py")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    result = json.loads(Path(args.results).read_text())
    for part in ("read", "capture", "static"):
        if part not in result:
            sys.exit(f"{args.results} has no {part} results")
    corner = result["corner"]
    phases = json.loads(Path(args.phases).read_text())
    history = json.loads(Path(args.history).read_text())
    if history["corner"] != corner or history["first_word"] != 1 or history.get("read_deck") or \
            history.get("first_ones") or "inputs_after" in json.dumps(history.get("runs", [])):
        sys.exit(f"{args.history} holds no read after the opposite data at {corner}")
    if phases["corner"] != corner or not phases["period"]["pass"]:
        sys.exit(f"{args.phases} holds no period that passed at {corner}")
    vdd, temp = result["vdd"], result["temp"]
    pins = result["static"]["pin_pf"]
    energy = energies(result)

    out = []
    w = out.append
    w("/* ------------------------------------------------------------------------\n")
    w(f"   {CELL}, {corner}\n")
    w("   Generated by char/write_liberty.py from ngspice runs of char/sram_char.py\n")
    w("   and char/phase_search.py on the kit's layout extracted with capacitance.\n")
    w("   Do not edit.\n")
    w("   ------------------------------------------------------------------------ */\n")
    w(f"library ({CELL}_{corner}) {{\n")
    w('    delay_model : "table_lookup" ;\n    time_unit : "1ns" ;\n    voltage_unit : "1V" ;\n')
    w('    current_unit : "1mA" ;\n    resistance_unit : "1kohm" ;\n    capacitive_load_unit (1, pF) ;\n')
    w('    leakage_power_unit : "1mW" ;\n    pulling_resistance_unit : "1kohm" ;\n')
    w(f"    nom_process : 1.0 ;\n    nom_voltage : {vdd} ;\n    nom_temperature : {temp} ;\n")
    w(f"    operating_conditions ({corner}) {{\n        process : 1.0 ;\n        voltage : {vdd} ;\n")
    w(f"        temperature : {temp} ;\n    }}\n    default_operating_conditions : {corner} ;\n")
    for edge in ("rise", "fall"):
        w(f"    input_threshold_pct_{edge} : 50.0 ;\n    output_threshold_pct_{edge} : 50.0 ;\n")
        w(f"    slew_lower_threshold_pct_{edge} : 10.0 ;\n    slew_upper_threshold_pct_{edge} : 90.0 ;\n")
    w("    default_max_transition : 1.0 ;\n    default_fanout_load : 1.0 ;\n")
    w("    default_cell_leakage_power : 0.0 ;\n    default_input_pin_cap : 0.0 ;\n")
    w("    default_inout_pin_cap : 0.0 ;\n    default_output_pin_cap : 0.0 ;\n")
    w(f"    voltage_map (vccd1, {vdd}) ;\n    voltage_map (vssd1, 0.0) ;\n")

    slews, loads, _ = read_tables(result, 1, history)
    clocks, datas, _, _ = constraint_tables(result, ["addr1[0]"])
    w("    lu_table_template (read_table) {\n        variable_1 : input_net_transition ;\n")
    w("        variable_2 : total_output_net_capacitance ;\n")
    w(f'        index_1 ("{values_row(slews)}") ;\n        index_2 ("{values_row(loads)}") ;\n    }}\n')
    w("    lu_table_template (constraint_table) {\n        variable_1 : related_pin_transition ;\n")
    w("        variable_2 : constrained_pin_transition ;\n")
    w(f'        index_1 ("{values_row(clocks)}") ;\n        index_2 ("{values_row(datas)}") ;\n    }}\n')
    for name, width in (("data", 32), ("addr", 8), ("wmask", 4)):
        w(f"    type ({name}) {{\n        base_type : array ;\n        data_type : bit ;\n")
        w(f"        bit_width : {width} ;\n        bit_from : {width - 1} ;\n        bit_to : 0 ;\n    }}\n")

    w(f"    cell ({CELL}) {{\n")
    w("        memory () {\n            type : ram ;\n            address_width : 8 ;\n            word_width : 32 ;\n        }\n")
    w(f"        interface_timing : true ;\n        dont_use : true ;\n        dont_touch : true ;\n")
    w(f"        area : {lef_area():.3f} ;\n")
    w(f"        cell_leakage_power : {result['static']['leakage_mw']:.6f} ;\n")
    w("        pg_pin (vccd1) {\n            voltage_name : vccd1 ;\n            pg_type : primary_power ;\n        }\n")
    w("        pg_pin (vssd1) {\n            voltage_name : vssd1 ;\n            pg_type : primary_ground ;\n        }\n")

    def constraints(names, clock, indent):
        _, _, setup, hold = constraint_tables(result, names)
        pad = " " * indent
        text = ""
        for kind, rows in (("setup_rising", setup), ("hold_rising", hold)):
            text += f"{pad}timing () {{\n{pad}    timing_type : {kind} ;\n{pad}    related_pin : \"{clock}\" ;\n"
            text += table("rise_constraint", "constraint_table", rows, indent + 4)
            text += table("fall_constraint", "constraint_table", rows, indent + 4)
            text += f"{pad}}}\n"
        return text

    def input_bus(bus, kind, width, clock, write):
        names = [f"{bus}[{bit}]" for bit in range(width)]
        cap = max(pins[n] for n in names)
        w(f"        bus ({bus}) {{\n            bus_type : {kind} ;\n            direction : input ;\n")
        w(f"            capacitance : {cap:.5f} ;\n")
        if write:
            w(f"            memory_write () {{\n                address : addr0 ;\n                clocked_on : \"{clock}\" ;\n            }}\n")
        w(f"            pin ({bus}[{width - 1}:0]) {{\n")
        w(constraints(names, clock, 16))
        w("            }\n        }\n")

    def input_pin(name, clock):
        w(f"        pin ({name}) {{\n            direction : input ;\n            capacitance : {pins[name]:.5f} ;\n")
        w(constraints([name], clock, 12))
        w("        }\n")

    def output_bus(port):
        slews, loads, t = read_tables(result, 1, history)
        clock = f"clk{port}"
        w(f"        bus (dout{port}) {{\n            bus_type : data ;\n            direction : output ;\n")
        w(f"            max_capacitance : {loads[-1]:.4f} ;\n")
        w(f"            memory_read () {{\n                address : addr{port} ;\n            }}\n")
        if port == 0:
            # Port 0 only writes in every product, and its outputs are left open:
            # its read arcs are not characterised
            w("        }\n")
            return
        w(f"            pin (dout{port}[31:0]) {{\n")
        # Valid data: a read of 0 leaves the output low, so the fall takes the rise's time
        w(f"                timing () {{\n                    related_pin : \"{clock}\" ;\n")
        w("                    timing_type : falling_edge ;\n")
        w(table("cell_rise", "read_table", t["valid"], 20))
        w(table("cell_fall", "read_table", t["valid"], 20))
        w(table("rise_transition", "read_table", t["valid_slew"], 20))
        w(table("fall_transition", "read_table", t["lost_slew"], 20))
        w("                }\n")
        # Lost data: the outputs fall when precharge starts at the next rising edge
        w(f"                timing () {{\n                    related_pin : \"{clock}\" ;\n")
        w("                    timing_type : rising_edge ;\n")
        w(table("cell_rise", "read_table", t["lost"], 20))
        w(table("cell_fall", "read_table", t["lost"], 20))
        w(table("rise_transition", "read_table", t["valid_slew"], 20))
        w(table("fall_transition", "read_table", t["lost_slew"], 20))
        w("                }\n            }\n        }\n")

    def clock_pin(port):
        name = f"clk{port}"
        # Both clocks take the phases of port 1's search, whose decks write every
        # word they read on port 0 with the same phases
        high, low = phases["period"]["high"], phases["period"]["low"]
        w(f"        pin ({name}) {{\n            clock : true ;\n            direction : input ;\n")
        w(f"            capacitance : {pins[name]:.5f} ;\n")
        if port == 0:
            access = {"!csb0 & !web0": energy["write"], "!csb0 & web0": energy["read0"], "csb0": 0.0}
        else:
            access = {"!csb1": energy["read1"], "csb1": 0.0}
        for when, value in access.items():
            w(f"            internal_power () {{\n                when : \"{when}\" ;\n")
            w(scalar("rise_power", value / 2, 16))
            w(scalar("fall_power", value / 2, 16))
            w("            }\n")
        w(f"            min_pulse_width_high : {high:.4f} ;\n            min_pulse_width_low : {low:.4f} ;\n")
        w(f"            min_period : {phases['period']['least']:.4f} ;\n        }}\n")

    input_bus("din0", "data", 32, "clk0", True)
    input_bus("addr0", "addr", 8, "clk0", False)
    input_bus("wmask0", "wmask", 4, "clk0", False)
    input_pin("csb0", "clk0")
    input_pin("web0", "clk0")
    clock_pin(0)
    output_bus(0)
    input_bus("addr1", "addr", 8, "clk1", False)
    input_pin("csb1", "clk1")
    clock_pin(1)
    output_bus(1)
    w("    }\n}\n")
    Path(args.output).write_text("".join(out))
    print(f"{args.output} written")


if __name__ == "__main__":
    main()
