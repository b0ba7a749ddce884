#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_depth_registers.py : depth stage and register unit testbenches
# ----------------------------------------------------------------------------

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

import rtl_level

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNIT = ROOT / "tests" / "unit"

DEPTH_SOURCES = ["dfp_depth.sv"]
REGISTER_SOURCES = ["dfp_sync.sv", "dfp_reset_sync.sv", "dfp_apb_bridge.sv", "dfp_regs.sv"]

# Clock periods in ns: base, ECO, and one that drifts against pclk
CLK_PERIODS = ["13.0", "12.5", "12.777"]

# A level's own clock, and one that drifts against pclk
LEVEL_CLK_PERIODS = {"dfp100": ["10.0", "10.277"]}


def build(name, sources, work, banks, level=None):
    """Build a bench from RTL file names, each taken from the level where it has one."""
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"+define+DFP_NUM_BANKS={banks}", "--top-module", name,
               "--Mdir", str(work), "-o", "sim"]
    command.append(str(rtl_level.package(banks, level)))
    command += [str(source) if isinstance(source, pathlib.Path)
                else str(rtl_level.source(source, level)) for source in sources]
    command.append(str(UNIT / f"{name}.sv"))
    with open(work / "build.log", "w", encoding="utf-8") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run(label, command, log_path):
    start = time.time()
    with open(log_path, "w", encoding="utf-8") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=120)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = -1
    text = log_path.read_text(encoding="utf-8")
    ok = code == 0 and "PASSED" in text
    summary = [line for line in text.splitlines() if " passed, " in line]
    print(f"{'PASS' if ok else 'FAIL'} {label} ({time.time() - start:.1f} s)"
          f" {summary[-1] if summary else ''}")
    if not ok:
        for line in [l for l in text.splitlines()
                     if "ERROR" in l or "%Error" in l or "%Fatal" in l][:10]:
            print("  " + line)
    return ok


def main():
    parser = argparse.ArgumentParser(description="Depth and register unit tests")
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "depth_registers"))
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--level",
                        help="take the package and each RTL file from rtl/LEVEL where it has one")
    parser.add_argument("--depth-source", type=pathlib.Path,
                        help="depth unit in place of the level's")
    arguments = parser.parse_args()
    build_root = pathlib.Path(arguments.build)
    level = arguments.level

    # Bank counts and clocks of the level
    depth_banks = 4
    register_banks = (4, 3, 2)
    suffix = ""
    if level:
        banks, message = rtl_level.check_level(level, None)
        if message:
            print(f"FAIL: {message}")
            print("0 passed, 1 failed")
            return 1
        depth_banks = banks
        register_banks = (banks,)
        suffix = f"_{level}"
        latency = rtl_level.package_value(rtl_level.package(banks, level), "DEPTH_LATENCY")
        print(f"{level}: own files {', '.join(rtl_level.own_files(level))}, DEPTH_LATENCY {latency}")

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        print("0 passed, 1 failed")
        return 1

    outcomes = []

    # Depth stage against the reference formulas
    work = build_root / f"tb_dfp_depth{suffix}"
    depth_sources = [arguments.depth_source] if arguments.depth_source else DEPTH_SOURCES
    if build("tb_dfp_depth", depth_sources, work, depth_banks, level):
        for seed in range(1, arguments.seeds + 1):
            vectors = work / f"vectors_{seed}.txt"
            generated = subprocess.run([sys.executable, str(UNIT / "depth_vectors.py"),
                                        str(vectors), "--seed", str(seed)])
            if generated.returncode != 0:
                print(f"FAIL tb_dfp_depth seed {seed} (vector generation)")
                outcomes.append(False)
                continue
            outcomes.append(run(f"tb_dfp_depth seed {seed}",
                                [str(work / "sim"), f"+vectors={vectors}"],
                                work / f"run_{seed}.log"))
    else:
        print(f"FAIL tb_dfp_depth (build, see {work / 'build.log'})")
        outcomes.append(False)

    # Registers with both clocks, random start state
    for banks in register_banks:
        work = build_root / f"tb_dfp_registers{suffix}_nb{banks}"
        if not build("tb_dfp_registers", REGISTER_SOURCES, work, banks, level):
            print(f"FAIL tb_dfp_registers banks {banks} (build, see {work / 'build.log'})")
            outcomes.append(False)
            continue
        periods = CLK_PERIODS if banks == 4 else CLK_PERIODS[:1]
        if level:
            periods = LEVEL_CLK_PERIODS.get(level, CLK_PERIODS)
        for period in periods:
            for seed in range(1, arguments.seeds + 1):
                label = f"tb_dfp_registers banks {banks} clk {period} seed {seed}"
                command = [str(work / "sim"), f"+verilator+seed+{seed}",
                           "+verilator+rand+reset+2", f"+clk_period={period}"]
                outcomes.append(run(label, command, work / f"run_{period}_{seed}.log"))

    passed = sum(outcomes)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
