#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_unit.sh : builds and runs the event-side unit testbenches
# ----------------------------------------------------------------------------
#
# Usage: tests/unit/run_unit.sh [test ...], with a test written as NAME or
# NAME:BANKS (for example tb_accum_bank:2). BUILD_DIR sets the build folder.
# LEVEL (for example dfp100) takes the package and each RTL file from
# rtl/LEVEL where it has one, at the level's bank count.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit}
threads=${THREADS:-4}
level=${LEVEL:-}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "run_unit.sh: PDK_ROOT is not set" >&2
  exit 2
fi
if ! command -v verilator > /dev/null; then
  echo "run_unit.sh: verilator not found" >&2
  exit 2
fi

sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
if [ ! -f "$sram_model" ]; then
  echo "run_unit.sh: SRAM model missing: $sram_model" >&2
  exit 2
fi

# Level package and bank count
level_banks=
prefix=
if [ -n "$level" ]; then
  level_package=$root/rtl/$level/dfp_pkg.sv
  if [ ! -f "$level_package" ]; then
    echo "run_unit.sh: level $level has no package $level_package" >&2
    exit 2
  fi
  level_banks=$(sed -nE -e 's/^`define DFP_NUM_BANKS ([0-9]+).*/\1/p' \
                        -e 's/.*localparam int NUM_BANKS *= *([0-9]+);.*/\1/p' "$level_package" | head -n 1)
  if [ -z "$level_banks" ]; then
    echo "run_unit.sh: no bank count in $level_package" >&2
    exit 2
  fi
  prefix=${level}_
fi

rtl=
for file in dfp_sram_256x32.sv dfp_sine_table.sv dfp_event_lane.sv \
            dfp_bank_queue.sv dfp_accum_bank.sv dfp_row_ctrl.sv; do
  if [ -n "$level" ] && [ -f "$root/rtl/$level/$file" ]; then
    rtl="$rtl $root/rtl/$level/$file"
  else
    rtl="$rtl $root/rtl/$file"
  fi
done

tests=("$@")
if [ ${#tests[@]} -eq 0 ] && [ -n "$level" ]; then
  tests=(tb_event_lane:$level_banks tb_accum_bank:$level_banks tb_event_side:$level_banks)
elif [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_event_lane
         tb_accum_bank:4 tb_accum_bank:3 tb_accum_bank:2
         tb_event_side:4 tb_event_side:3 tb_event_side:2)
fi

passed=0
failed=0
failed_names=()

for test in "${tests[@]}"; do
  name=${test%%:*}
  banks=${level_banks:-4}
  if [ "$name" != "$test" ]; then
    banks=${test##*:}
  fi
  if [ -n "$level" ] && [ "$banks" != "$level_banks" ]; then
    echo "FAIL $test (level $level has $level_banks banks)"
    failed=$((failed + 1))
    failed_names+=("$test")
    continue
  fi
  work=$build_dir/$prefix${name}_nb$banks
  mkdir -p "$work"

  # Four banks use the dfp4 package, other counts the base package's define
  package=$root/rtl/dfp_pkg.sv
  if [ -n "$level" ]; then
    package=$level_package
  elif [ "$banks" = 4 ]; then
    package=$root/rtl/dfp4/dfp_pkg.sv
  fi

  # Build
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         +define+DFP_NUM_BANKS=$banks --top-module "$name" --Mdir "$work" -o sim \
         "$package" $rtl -v "$sram_model" "$root/tests/unit/$name.sv" > "$work/build.log" 2>&1; then
    echo "FAIL $test (build, see $work/build.log)"
    failed=$((failed + 1))
    failed_names+=("$test")
    continue
  fi

  # Run
  start=$(date +%s)
  if timeout 120 "$work/sim" > "$work/run.log" 2>&1 && grep -q "PASSED" "$work/run.log"; then
    echo "PASS $test ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $test (see $work/run.log)"
    grep -m 10 -E "ERROR|FAILED|timed out|Assertion" "$work/run.log"
    failed=$((failed + 1))
    failed_names+=("$test")
  fi
done

if [ $failed -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
