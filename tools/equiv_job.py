#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_job.py : eqcheck job file for a netlist against the RTL
# ----------------------------------------------------------------------------
"""Write an eqcheck job file. Paths are taken as given and must lie one
folder below the folder where eqcheck runs."""

import argparse
import pathlib


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at 0")
    parser.add_argument("--mode", default="replace", choices=["replace", "reset"],
                        help="replace: every power-up of the netlist acts as one of the RTL; "
                             "reset: both are compared after the reset")
    parser.add_argument("--reset", action="append", default=[], help="reset input, low during the reset")
    parser.add_argument("--reset-cycles", type=int, default=0, help="rounds of the clocks under reset")
    parser.add_argument("--settle-on", choices=["each_clock"], help="what a reset round counts")
    parser.add_argument("--clock-gates", choices=["as_enables"], help="library clock gates stand for enables")
    parser.add_argument("--hints", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="wall-time budget in seconds")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    boxes = f"{args.reference}.boxes"
    held = ", ".join(f"{name}: 0" for name in args.hold)
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        f"mode: {args.mode}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if held:
        lines.append(f"constants: {{{held}}}")
    if args.reset:
        resets = ", ".join(f"{name}: 0" for name in args.reset)
        lines.append(f"reset: {{{resets}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    elif args.mode == "reset":
        parser.error("--mode reset needs --reset")
    if args.settle_on:
        lines.append(f"settle_on: {args.settle_on}")
    if args.clock_gates:
        lines.append(f"clock_gates: {args.clock_gates}")

    # Several clocks need the pulse and crossing guards off
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    lines += [
        f"hints: {quoted([args.hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
