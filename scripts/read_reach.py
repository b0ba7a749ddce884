#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_reach.py : SRAM read reach and levers of one database
# ----------------------------------------------------------------------------
"""Time one database's SRAM read with retime_classes.tcl and write its
read-limited period, the longest high phase of clk, and the read levers."""

import argparse
import csv
import json
import math
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "retime_classes.tcl"
SLOW, TYPICAL, FAST = "ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"
READ_SETUP = "SRAM read data valid (setup)"
READ_HOLD = "SRAM read data lost (hold)"
DERATES = {"sdc": "SDC, SRAM 10%", "ocv": "SRAM 5%"}
INPUT_PORT = re.compile(r"/(addr|din|csb|web|wmask)([01])(\[|$)")
READ_PIN = re.compile(r"^(.*)/dout([01])\[")


class ReachError(Exception):
    pass


def floor_to(value, step=0.01):
    return math.floor(value / step + 1e-6) * step


def ceil_to(value, step=0.01):
    return math.ceil(value / step - 1e-6) * step


# Timing runs

def run_timing(args, name, corner, derate, period=None, high=None):
    out = args.out / name
    env = dict(os.environ)
    for variable in ("CLK_PERIOD", "CROSSING_LIMIT", "RETIME_SRAM_DERATE"):
        env.pop(variable, None)
    # The released SDC alone gives the SRAM 10%, whether or not the
    # configuration's list already holds the derate file
    sdc = [file for file in env.get("RETIME_SDC", "").split()
           if Path(file).resolve() != args.derate_sdc.resolve()]
    env.update(RETIME_SDC=" ".join(sdc),
               RETIME_CORNER=corner, RETIME_SPEF=str(args.spef_dir / f"{corner}.spef"),
               RETIME_CELL_LIB=args.cell_lib.replace("CORNER", corner),
               RETIME_SRAM_LIB=args.sram_lib.replace("CORNER", corner), RETIME_OUT=str(out),
               RETIME_EXTRA_SDC=str(args.derate_sdc) if derate == "ocv" else "",
               RETIME_CLK_PERIOD="" if period is None else f"{period:.3f}",
               RETIME_CLK_HIGH="" if high is None else f"{high:.3f}")
    command = [args.openroad, "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    log = out.with_suffix(".log")
    # A kept run is read again only where its log names the same clock
    wanted = (period, high)
    kept = args.reuse and log.exists() and all(
        value is None or f"{value:.3f}" in log.read_text() for value in wanted)
    status = 0
    if not kept:
        with log.open("w") as handle:
            try:
                status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise ReachError(f"{name}: timed out after {args.timeout} s ({log})")
    text = log.read_text()
    clock = re.search(r"^retime clock: period ([0-9.]+) ns, high phase ([0-9.]+) ns$", text, re.M)
    if status != 0 or not clock or not re.search(r"^retime classes:", text, re.M):
        failures = [line for line in text.splitlines() if line.startswith(("FAIL", "Error"))]
        raise ReachError(f"{name}: timing run failed ({log}): {' '.join(failures) or f'exit {status}'}")
    rows = {(row["class"], row["check"]): row for row in csv.DictReader(out.with_suffix(".csv").open())}
    result = {"name": name, "corner": corner, "derate": derate, "out": out,
              "period": float(clock.group(1)), "high": float(clock.group(2))}
    for key, check in (("read_setup", (READ_SETUP, "setup")), ("read_hold", (READ_HOLD, "hold"))):
        row = rows.get(check)
        if row is None or row["slack"] in ("", "-"):
            raise ReachError(f"{name}: no '{check[0]}' row in {out.with_suffix('.csv')}")
        result[key] = float(row["slack"])
    print(f"{name}: period {result['period']:.3f} ns, high {result['high']:.3f} ns, "
          f"read setup {result['read_setup']:+.3f} ns, read hold {result['read_hold']:+.3f} ns", flush=True)
    return result


def run_all(args, jobs):
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_timing, args, *job) for key, job in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


# Macro's least phases

def load_phases(path):
    phases = {}
    if path is None:
        return phases
    if not path.exists():
        raise ReachError(f"phase file {path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            phases[fields[0]] = {"high": float(fields[1]), "low": float(fields[2]), "period": float(fields[3])}
        except (IndexError, ValueError):
            raise ReachError(f"{path} line {number} is not 'CORNER high_ns low_ns period_ns': {line}")
    return phases


# Read paths and clock tree from one run

def read_paths(out, suffix):
    path = Path(f"{out}.{suffix}.json")
    if not path.exists():
        raise ReachError(f"{path} is missing")
    paths = {}
    for check in json.loads(path.read_text())["checks"]:
        points = check["source_path"]
        read = [point for point in points if READ_PIN.match(point["pin"])]
        if not read:
            raise ReachError(f"{path}: path to {check['endpoint']} has no SRAM read pin")
        macro, port = READ_PIN.match(read[0]["pin"]).groups()
        clock_path = check["source_clock_path"]
        paths[check["endpoint"]] = {
            "clock_pin": f"{macro}/clk{port}",
            "slack": check["slack"] * 1e9,
            "wire": (check["data_arrival_time"] - read[0]["arrival"]) * 1e9,
            "sram_clock": (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * 1e9,
        }
    if not paths:
        raise ReachError(f"{path} holds no read path")
    return paths


def sram_pins(out):
    path = Path(f"{out}.sram_pins.csv")
    if not path.exists():
        raise ReachError(f"{path} is missing")
    return list(csv.DictReader(path.open()))


def tree_stages(out):
    path = Path(f"{out}.tree.csv")
    if not path.exists():
        raise ReachError(f"{path} is missing")
    stages = {}
    for row in csv.DictReader(path.open()):
        try:
            stages[row["instance"]] = (row["cell"], {key: float(row[key]) for key in
                                                     ("max_rise", "max_fall", "min_rise", "min_fall")})
        except ValueError:
            continue
    if not stages:
        raise ReachError(f"{path} holds no timed clock tree stage")
    return stages


def tree_ratio(slow, fast, slow_key, fast_key):
    """Per-stage delay ratio of the clock tree cells, slow corner over fast."""
    ratios, by_cell, total = [], {}, [0.0, 0.0]
    for instance, (cell, delays) in slow.items():
        if instance not in fast or fast[instance][1][fast_key] <= 0.01:
            continue
        ratio = delays[slow_key] / fast[instance][1][fast_key]
        ratios.append(ratio)
        by_cell.setdefault(cell, []).append(ratio)
        total[0] += delays[slow_key]
        total[1] += fast[instance][1][fast_key]
    if not ratios:
        raise ReachError("no clock tree stage is timed at both corners")
    return {"stages": len(ratios), "median": statistics.median(ratios), "least": min(ratios),
            "most": max(ratios), "sum": total[0] / total[1],
            "cells": {cell: (len(values), statistics.median(values)) for cell, values in by_cell.items()}}


# Levers

def levers(setup_run, hold_run, ratio, skew, insertion):
    """Registers beside the read pins, then an earlier read clock made of
    tree cells, for each SRAM clock net. Setup at the setup run's corner
    gains the wire and the lead at that corner's delays. Hold at the fast
    corner loses the wire and the lead at the fast corner's delays, where the
    lead is the setup corner's lead over the tree's delay ratio. The lead is
    also bounded by the setup slack of the SRAM inputs on that clock net and
    by the clock skew limit, as SRAM clock pins are clock sinks; without the
    skew limit, by the insertion delay limit, the most that any sink can lead
    another."""
    setup = read_paths(setup_run["out"], "read_max")
    hold = read_paths(hold_run["out"], "read_min")
    pins = sram_pins(setup_run["out"])
    net_of = {row["pin"]: row["net"] for row in pins}
    input_slack = {}
    for row in pins:
        match = INPUT_PORT.search(row["pin"])
        if match and row["slack_max"]:
            clock_pin = row["pin"].rsplit("/", 1)[0] + f"/clk{match.group(2)}"
            net = net_of.get(clock_pin, clock_pin)
            input_slack[net] = min(input_slack.get(net, math.inf), float(row["slack_max"]))
    groups = {}
    for endpoint, path in setup.items():
        if endpoint not in hold:
            raise ReachError(f"{endpoint} has a read setup path but no read hold path")
        net = net_of.get(path["clock_pin"], path["clock_pin"])
        group = groups.setdefault(net, {"net": net, "setup_at_pins": math.inf, "hold_at_pins": math.inf,
                                        "slack": math.inf})
        at_pins = path["slack"] + path["wire"]
        if at_pins < group["setup_at_pins"]:
            group.update(setup_at_pins=at_pins, wire_setup=path["wire"], endpoint=endpoint)
        group["slack"] = min(group["slack"], path["slack"])
        left = hold[endpoint]["slack"] - hold[endpoint]["wire"]
        if left < group["hold_at_pins"]:
            group.update(hold_at_pins=left, hold_slack=hold[endpoint]["slack"], wire_hold=hold[endpoint]["wire"],
                         hold_endpoint=endpoint)
    for group in groups.values():
        group["input_slack"] = input_slack.get(group["net"], math.inf)
        group["lead_hold"] = ratio * group["hold_at_pins"]
        group["lead_free"] = min(group["lead_hold"], group["input_slack"], insertion)
        group["lead"] = min(group["lead_free"], skew)
        group["bound"] = group["setup_at_pins"] + group["lead"]
        group["bound_free"] = group["setup_at_pins"] + group["lead_free"]
    return {"worst": min(groups.values(), key=lambda group: group["bound"]),
            "worst_free": min(groups.values(), key=lambda group: group["bound_free"]),
            "nets": len(groups), "worst_slack": min(path["slack"] for path in setup.values()),
            "worst_hold": min(path["slack"] for path in hold.values())}


# Report

def format_table(header, rows):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def signed(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--spef-dir", type=Path, required=True)
    parser.add_argument("--cell-lib", required=True, help="cell Liberty path, CORNER for the corner")
    parser.add_argument("--sram-lib", required=True, help="SRAM Liberty path, CORNER for the corner")
    parser.add_argument("--derate-sdc", type=Path, required=True)
    parser.add_argument("--phases", type=Path, help="CORNER high_ns low_ns period_ns lines")
    parser.add_argument("--skew", type=float, required=True, help="clock skew limit, ns")
    parser.add_argument("--insertion", type=float, required=True, help="clock insertion delay limit, ns")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reuse", action="store_true", help="read the runs already in --out again")
    parser.add_argument("--check", action="store_true", help="one run, which fails where the read misses")
    parser.add_argument("--check-period", type=float, help="period of clk in the check run")
    parser.add_argument("--check-high", type=float, help="high phase of clk in the check run")
    parser.add_argument("--check-corner", default=SLOW)
    parser.add_argument("--check-derate", default="sdc", choices=sorted(DERATES))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for path in (args.derate_sdc, args.spef_dir):
        if not path.exists():
            raise ReachError(f"{path} is missing")

    # One check run
    if args.check:
        run = run_timing(args, f"check_{args.check_derate}_{args.check_corner}", args.check_corner,
                         args.check_derate, args.check_period, args.check_high)
        if run["read_setup"] < 0:
            raise ReachError(f"read setup {run['read_setup']:+.3f} ns at period {run['period']:.3f} ns, "
                             f"high phase {run['high']:.3f} ns")
        print(f"read reach check: read setup {run['read_setup']:+.3f} ns at period {run['period']:.3f} ns, "
              f"high phase {run['high']:.3f} ns")
        return

    phases = load_phases(args.phases)

    # Released period and waveform
    nominal = run_all(args, {(derate, corner): (f"{derate}_{corner}", corner, derate)
                             for derate in DERATES for corner in (SLOW, TYPICAL, FAST)})

    # Checks at the read-limited period and at the longest high phase
    targets = {}
    for derate in DERATES:
        for corner in (SLOW, TYPICAL):
            run = nominal[(derate, corner)]
            period, slack = run["period"], run["read_setup"]
            # The slack is read to 1 ps, so 1 ps more is kept in each
            targets[(derate, corner, "period")] = ceil_to(period - 2 * slack + 0.002)
            high = floor_to(run["high"] + slack - 0.001)
            targets[(derate, corner, "high")] = high if high > 0 else None

    def check_jobs(suffix, values):
        jobs = {}
        for (derate, corner, kind), value in values.items():
            if value is None:
                continue
            name = f"{derate}_{corner}_{kind}{suffix}"
            jobs[(derate, corner, kind)] = (name, corner, derate, value, None) if kind == "period" else \
                (name, corner, derate, None, value)
        return jobs

    checks = run_all(args, check_jobs("", targets))
    retry = {}
    for key, run in checks.items():
        if run["read_setup"] < 0:
            step = ceil_to(2 * -run["read_setup"] if key[2] == "period" else -run["read_setup"])
            retry[key] = targets[key] + step if key[2] == "period" else targets[key] - step
    if retry:
        targets.update(retry)
        checks.update(run_all(args, check_jobs("_again", retry)))
    misses = [f"{run['name']} {run['read_setup']:+.3f} ns" for run in checks.values() if run["read_setup"] < 0]

    # Clock tree ratios and levers
    slow_tree = tree_stages(nominal[("sdc", SLOW)]["out"])
    typical_tree = tree_stages(nominal[("sdc", TYPICAL)]["out"])
    fast_tree = tree_stages(nominal[("sdc", FAST)]["out"])
    ratio_slow = tree_ratio(slow_tree, fast_tree, "max_fall", "min_rise")
    ratio_typical = tree_ratio(typical_tree, fast_tree, "max_fall", "min_rise")
    lever = {(derate, corner): levers(nominal[(derate, corner)], nominal[(derate, FAST)],
                                      (ratio_slow if corner == SLOW else ratio_typical)["sum"], args.skew,
                                      args.insertion)
             for derate in DERATES for corner in (SLOW, TYPICAL)}

    # Skew of the duty cycle from the block's pin to the SRAM clock pins
    def duty_skew(run):
        shifts = []
        for row in sram_pins(run["out"]):
            if row["pin"].endswith(("/clk0", "/clk1")) and row["arrival_max_rise"] and row["arrival_max_fall"]:
                shifts.append(float(row["arrival_max_fall"]) - run["high"] - float(row["arrival_max_rise"]))
        if not shifts:
            raise ReachError(f"{run['out']}.sram_pins.csv holds no SRAM clock pin")
        return min(shifts), max(shifts)

    # Tables
    lines = [f"read reach  {args.config}", f"layout      {os.environ.get('RETIME_DEF', '')}",
             f"parasitics  {args.spef_dir}", f"SRAM views  {args.sram_lib}",
             f"derates     sdc: {os.environ.get('RETIME_SDC', '')} without {args.derate_sdc.name} (SRAM 10%); "
             f"ocv: with {args.derate_sdc} (SRAM 5%)",
             f"phases      {args.phases if args.phases else 'not given: least period and phases open'}", ""]
    rows, table = {}, []
    for derate in DERATES:
        for corner in (SLOW, TYPICAL):
            run = nominal[(derate, corner)]
            check = checks[(derate, corner, "period")]
            limits = phases.get(corner)
            read_period = targets[(derate, corner, "period")]
            if limits:
                period = max(read_period, limits["period"], 2 * limits["low"])
                period_text = f"{period:.2f}"
                limit_text = f"{limits['period']:.2f} / {2 * limits['low']:.2f}"
            else:
                period = None
                period_text = f">= {read_period:.2f}"
                limit_text = "open"
            frequency = 1000.0 / (period if period else read_period)
            table.append([DERATES[derate], corner, f"{run['period']:.2f}", signed(run["read_setup"]),
                          f"{read_period:.2f}", check["name"], signed(check["read_setup"]), limit_text,
                          period_text, f"{'' if period else '<= '}{frequency:.1f}"])
            rows[(derate, corner)] = {"derate": derate, "corner": corner, "period": run["period"],
                                      "read_setup": run["read_setup"], "read_period": round(read_period, 2),
                                      "read_period_check": check["name"], "read_period_slack": check["read_setup"],
                                      "limited_period": round(period, 2) if period else "", "frequency_mhz": round(frequency, 2)}
    lines += ["Read-limited period (ns, MHz): T - 2 x slack, checked by a run at that period",
              *format_table(["Derate", "Corner", "T", "Read slack", "T - 2s", "Check run", "Slack",
                             "Least period / 2 x low", "Period", "MHz"], table), ""]

    table = []
    for derate in DERATES:
        for corner in (SLOW, TYPICAL):
            run = nominal[(derate, corner)]
            high = targets[(derate, corner, "high")]
            limits = phases.get(corner)
            least_shift, most_shift = duty_skew(run)
            if high is None:
                check_name, check_slack, longest = "none", "", "none"
            else:
                check = checks[(derate, corner, "high")]
                check_name, check_slack = check["name"], signed(check["read_setup"])
                longest = f"{high:.2f}"
                if limits:
                    high = min(high, floor_to(run["period"] - limits["low"] - most_shift))
                    longest = f"{high:.2f}" if high + least_shift >= limits["high"] else "none"
                else:
                    longest += " (phases open)"
            table.append([DERATES[derate], corner, f"{run['period']:.2f}", signed(run["read_setup"]),
                          check_name, check_slack, f"{least_shift:+.3f} to {most_shift:+.3f}",
                          f"{limits['high']:.2f} / {limits['low']:.2f}" if limits else "open", longest])
            rows[(derate, corner)].update(high_check=check_name, high_check_slack=check_slack, longest_high=longest)
    lines += ["Longest high phase of clk at the block's pin (ns), checked by a run with that waveform;",
              "the high phase at the SRAM clock pins differs from the pin's by the shift given",
              *format_table(["Derate", "Corner", "T", "Read slack", "Check run", "Slack",
                             "Shift at SRAM", "Least high / low", "Longest high"], table), ""]

    lines += [f"Clock tree stages, delay at the slow or typical corner (late, falling) over the fast corner "
              f"(early, rising), run sdc_{SLOW}, sdc_{TYPICAL} and sdc_{FAST}"]
    table = []
    for name, ratio in (("ss/ff", ratio_slow), ("tt/ff", ratio_typical)):
        table.append([name, ratio["stages"], f"{ratio['sum']:.3f}", f"{ratio['median']:.3f}",
                      f"{ratio['least']:.3f}", f"{ratio['most']:.3f}"])
    lines += format_table(["Ratio", "Stages", "Sum ratio", "Median", "Least", "Most"], table)
    table = [[cell, count, f"{median:.3f}", f"{ratio_typical['cells'].get(cell, (0, math.nan))[1]:.3f}"]
             for cell, (count, median) in sorted(ratio_slow["cells"].items())]
    lines += ["", "Median ratio by cell", *format_table(["Cell", "Stages", "ss/ff", "tt/ff"], table), ""]

    table = []
    for derate in DERATES:
        for corner in (SLOW, TYPICAL):
            result = lever[(derate, corner)]
            worst, free = result["worst"], result["worst_free"]
            ratio = (ratio_slow if corner == SLOW else ratio_typical)["sum"]
            table.append([DERATES[derate], corner, signed(result["worst_slack"]), worst["net"],
                          signed(worst["slack"]), f"{worst['wire_setup']:.3f}", signed(worst["setup_at_pins"]),
                          signed(worst["hold_slack"]), f"{worst['wire_hold']:.3f}", signed(worst["hold_at_pins"]),
                          f"{ratio:.3f}", signed(worst["lead_hold"]), signed(worst["input_slack"]),
                          signed(worst["lead"]), signed(worst["bound"]), signed(free["bound_free"]), free["net"]])
            rows[(derate, corner)].update(lever_bound=round(worst["bound"], 3), lever_net=worst["net"],
                                          lever_bound_without_skew=round(free["bound_free"], 3),
                                          lever_net_without_skew=free["net"])
    lines += ["Read levers (ns) on the worst SRAM clock net: registers beside the read pins, then an earlier",
              "read clock of tree cells. Setup figures at the corner, hold at ff_n40C_1v95; the lead is the",
              f"least of the ratio times the hold left, the SRAM inputs' setup slack and the {args.skew} ns skew limit.",
              f"The last two columns take the {args.insertion} ns insertion delay limit in place of the skew limit.",
              *format_table(["Derate", "Corner", "Worst slack", "SRAM clock net", "Net slack", "Wire", "At pins",
                             "ff hold", "ff wire", "ff left", "Ratio", "Lead by hold", "Input setup", "Lead",
                             "Bound", "Bound, no skew limit", "on net"], table)]
    if misses:
        lines += ["", "MISS " + ", ".join(misses)]
    (args.out / "reach.txt").write_text("\n".join(lines) + "\n")
    with (args.out / "reach.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(next(iter(rows.values()))))
        writer.writeheader()
        writer.writerows(rows.values())
    print("\n".join(lines))
    if misses:
        raise ReachError("a check run missed the read after one retry: " + ", ".join(misses))
    print(f"read reach: {args.config}, table in {args.out / 'reach.txt'}")


if __name__ == "__main__":
    try:
        main()
    except ReachError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
