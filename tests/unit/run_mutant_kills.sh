#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_mutant_kills.sh : unit benches run on the mutants of tests/cases
# ----------------------------------------------------------------------------
#
# Usage: tests/unit/run_mutant_kills.sh [mutant ...], with a mutant named as
# its patch without mutant_ and .patch (for example drain_valid). Each patch
# is applied to a copy of rtl/ in build/mutants/kill_NAME, and the benches
# that must catch it are run on that copy. A mutant counts as killed only
# when its bench fails with the expected message, never on a build error.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/mutants}
threads=${THREADS:-4}

# Mutant, bench command, message of the kill. The benches build into
# BUILD_DIR, or --build for the register bench.
declare -A bench=(
  [phase_valid]="tests/unit/run_unit.sh tb_dfp_resets:2 tb_dfp_resets:4"
  [reg_error]="python3 tests/unit/run_depth_registers.py --seeds 1 --build"
  [first_stage]="tests/unit/run_unit.sh tb_dfp_resets:4"
  [drain_valid]="tests/unit/run_unit.sh tb_accum_bank:4:2"
)
declare -A message=(
  [phase_valid]="lane 2 valids .* after rst_n fell"
  [reg_error]="changed without an access"
  [first_stage]="units apart at edge 3"
  [drain_valid]="drain_valid high after reset"
)

mutants=("$@")
if [ ${#mutants[@]} -eq 0 ]; then
  mutants=(phase_valid reg_error first_stage drain_valid)
fi

killed=0
survived=0

for mutant in "${mutants[@]}"; do
  patch_file=$root/tests/cases/mutant_$mutant.patch
  work=$build_dir/kill_$mutant
  if [ -z "${bench[$mutant]:-}" ] || [ ! -f "$patch_file" ]; then
    echo "FAIL $mutant (no patch or no bench)"
    survived=$((survived + 1))
    continue
  fi

  # Patched copy
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"
  if ! patch -s -d "$work" -p1 < "$patch_file"; then
    echo "FAIL $mutant (patch does not apply)"
    survived=$((survived + 1))
    continue
  fi

  # Benches on the copy
  start=$(date +%s)
  command=${bench[$mutant]}
  if [ "${command% --build}" != "$command" ]; then
    command="$command $work/unit"
  fi
  (cd "$root" && env RTL_DIR="$work/rtl" BUILD_DIR="$work/unit" THREADS="$threads" $command) \
      > "$work/bench.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -ne 0 ] && grep -q -E "${message[$mutant]}" "$work/bench.log"; then
    echo "PASS $mutant killed by ${bench[$mutant]% --build} (${seconds} s)"
    grep -m 1 -E "${message[$mutant]}" "$work/bench.log" | sed 's/^ */  /'
    killed=$((killed + 1))
  else
    echo "FAIL $mutant survived ${bench[$mutant]% --build} (exit $status, see $work/bench.log)"
    survived=$((survived + 1))
  fi
done

echo "$killed passed, $survived failed"
[ $survived -eq 0 ]
