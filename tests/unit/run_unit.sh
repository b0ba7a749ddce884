#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_unit.sh : builds and runs the event-side unit testbenches
# ----------------------------------------------------------------------------
#
# Usage: tests/unit/run_unit.sh [test ...], with a test written as NAME or
# NAME:BANKS (for example tb_accum_bank:2). BUILD_DIR sets the build folder.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit}
threads=${THREADS:-4}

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

rtl="$root/rtl/dfp_sram_256x32.sv
     $root/rtl/dfp_sine_table.sv
     $root/rtl/dfp_event_lane.sv
     $root/rtl/dfp_bank_queue.sv
     $root/rtl/dfp_accum_bank.sv
     $root/rtl/dfp_row_ctrl.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_event_lane
         tb_accum_bank:4 tb_accum_bank:3 tb_accum_bank:2
         tb_event_side:4 tb_event_side:3 tb_event_side:2)
fi

passed=0
failed=0
failed_names=()

for test in "${tests[@]}"; do
  name=${test%%:*}
  banks=4
  if [ "$name" != "$test" ]; then
    banks=${test##*:}
  fi
  work=$build_dir/${name}_nb$banks
  mkdir -p "$work"

  # Four banks use the dfp4 package, other counts the base package's define
  package=$root/rtl/dfp_pkg.sv
  if [ "$banks" = 4 ]; then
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
