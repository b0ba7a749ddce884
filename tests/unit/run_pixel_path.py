#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_pixel_path.py : build and run the pixel-path unit testbench
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import time

import rtl_level

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCENARIOS = ["frame", "lost", "ready", "starve", "skip", "reset", "extreme"]
RTL = [
    "dfp_sram_256x32.sv",
    "dfp_clock_gate.sv",
    "dfp_csa_tree.sv",
    "dfp_line_buffer.sv",
    "dfp_window.sv",
    "dfp_fusion.sv",
    "dfp_depth_out.sv",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenarios", nargs="*", default=SCENARIOS)
    parser.add_argument("--level",
                        help="take the package and each RTL file from rtl/LEVEL where it has one")
    parser.add_argument("--banks", type=int,
                        help="bank count, 4 by default and the level's own with --level")
    parser.add_argument("--latency", type=int,
                        help="LATENCY of the depth unit in use, DEPTH_LATENCY of the package by default")
    parser.add_argument("--depth-source")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "pixel_path"))
    args = parser.parse_args()

    # Level, bank count and depth latency
    if args.level:
        args.banks, message = rtl_level.check_level(args.level, args.banks)
        if message:
            print(f"FAIL: {message}")
            return 1
        print(f"{args.level}: own files " + ", ".join(rtl_level.own_files(args.level)))
    elif args.banks is None:
        args.banks = 4
    package = rtl_level.package(args.banks, args.level)
    package_latency = rtl_level.package_value(package, "DEPTH_LATENCY") if package.is_file() else None
    if args.latency is None:
        args.latency = package_latency
    if args.latency is None:
        print(f"FAIL: no DEPTH_LATENCY found in {package}")
        return 1

    # A level runs the latency of its package, which its top passes to the
    # depth output. Other values are left to stand-in depth units.
    if args.level and args.latency != package_latency:
        print(f"FAIL: --latency {args.latency} differs from DEPTH_LATENCY {package_latency} of {package}")
        return 1

    # Inputs
    pdk = os.environ.get("PDK_ROOT", "")
    cells = pathlib.Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sram = pathlib.Path(pdk) / ("sky130A/libs.ref/sky130_sram_macros/verilog/"
                                "sky130_sram_1kbyte_1rw1r_32x256_8.v")
    depth_source = args.depth_source or rtl_level.source("dfp_depth.sv", args.level)
    sources = [package] + [rtl_level.source(name, args.level) for name in RTL]
    sources += [pathlib.Path(depth_source), ROOT / "tests/unit/tb_pixel_path.sv"]
    sources += [sram, cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if shutil.which("verilator") is None:
        missing.append("verilator")
    if missing:
        print("FAIL: missing " + ", ".join(missing))
        return 1

    # Build
    prefix = f"{args.level}_" if args.level else ""
    build = pathlib.Path(args.build) / f"{prefix}banks{args.banks}_latency{args.latency}"
    build.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "+define+FUNCTIONAL", "+define+UNIT_DELAY=#1",
        f"+define+DFP_NUM_BANKS={args.banks}",
        f"+define+STANDIN_LATENCY={args.latency}",
        f"-GDEPTH_LATENCY={args.latency}",
        "--Mdir", str(build), "--top-module", "tb_pixel_path", "-o", "Vtb",
    ] + [str(path) for path in sources]
    with open(build / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL: build, see {build / 'build.log'}")
        return 1

    # Scenarios
    failures = 0
    for scenario in args.scenarios:
        start = time.time()
        log_path = build / f"{scenario}.log"
        with open(log_path, "w") as log:
            result = subprocess.run(
                [str(build / "Vtb"), f"+scenario={scenario}",
                 f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                stdout=log, stderr=subprocess.STDOUT, timeout=600)
        text = log_path.read_text()
        summary = [line for line in text.splitlines()
                   if line.startswith(("FIGURE", "scenario"))]
        passed = result.returncode == 0 and "PASS" in text.splitlines()
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {scenario:8s} {time.time() - start:5.1f} s  "
              + "  ".join(summary))
        if not passed:
            for line in [line for line in text.splitlines()
                         if "%Error" in line or "%Fatal" in line][:5]:
                print("  " + line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
