#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_unit.sh : builds and runs the event-side and reset unit testbenches
# ----------------------------------------------------------------------------
#
# Usage: tests/unit/run_unit.sh [test ...], with a test written as NAME,
# NAME:BANKS or NAME:BANKS:INDEX (for example tb_accum_bank:4:2, where INDEX
# sets the bench's BANK). BUILD_DIR sets the build folder. LEVEL (for example
# dfp100) takes the package and each RTL file from rtl/LEVEL where it has one,
# at the level's bank count. RTL_DIR reads the RTL from another folder laid
# out as rtl/.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit}
threads=${THREADS:-4}
level=${LEVEL:-}
rtl_dir=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || exit 2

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
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Level package and bank count
level_banks=
prefix=
if [ -n "$level" ]; then
  level_package=$rtl_dir/$level/dfp_pkg.sv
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

# RTL files, each from the level where it has one
level_sources() {
  local file
  for file in "$@"; do
    if [ -n "$level" ] && [ -f "$rtl_dir/$level/$file" ]; then
      echo "$rtl_dir/$level/$file"
    else
      echo "$rtl_dir/$file"
    fi
  done
}

event_rtl=$(level_sources dfp_sram_256x32.sv dfp_sine_table.sv dfp_event_lane.sv \
                          dfp_bank_queue.sv dfp_accum_bank.sv dfp_row_ctrl.sv)
top_rtl=$(level_sources $(cd "$rtl_dir" && ls *.sv | grep -v '^dfp_pkg\.sv$'))

tests=("$@")
if [ ${#tests[@]} -eq 0 ] && [ -n "$level" ]; then
  tests=(tb_event_lane:$level_banks tb_accum_bank:$level_banks tb_event_side:$level_banks
         tb_dfp_resets:$level_banks)
elif [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_event_lane
         tb_accum_bank:4 tb_accum_bank:4:2 tb_accum_bank:3 tb_accum_bank:2
         tb_event_side:4 tb_event_side:3 tb_event_side:2
         tb_dfp_resets:4 tb_dfp_resets:2)
fi

passed=0
failed=0
failed_names=()

for test in "${tests[@]}"; do
  IFS=: read -r name banks index <<< "$test"
  banks=${banks:-${level_banks:-4}}
  if [ -n "$level" ] && [ "$banks" != "$level_banks" ]; then
    echo "FAIL $test (level $level has $level_banks banks)"
    failed=$((failed + 1))
    failed_names+=("$test")
    continue
  fi
  work=$build_dir/$prefix${name}_nb$banks${index:+_b$index}
  mkdir -p "$work"

  # Four banks use the dfp4 package, other counts the base package's define
  package=$rtl_dir/dfp_pkg.sv
  if [ -n "$level" ]; then
    package=$level_package
  elif [ "$banks" = 4 ]; then
    package=$rtl_dir/dfp4/dfp_pkg.sv
  fi

  # The top-level bench takes every unit and the cell models of the clock gate
  options=()
  sources=($event_rtl)
  if [ "$name" = tb_dfp_resets ]; then
    options=(+define+FUNCTIONAL +define+UNIT_DELAY=#1)
    sources=($top_rtl "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v")
  fi
  if [ -n "$index" ]; then
    options+=(-GBANK=$index)
  fi

  # Build
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         +define+DFP_NUM_BANKS=$banks "${options[@]}" --top-module "$name" --Mdir "$work" -o sim \
         "$package" "${sources[@]}" -v "$sram_model" "$root/tests/unit/$name.sv" > "$work/build.log" 2>&1; then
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
