#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : continuous integration steps with a closing count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
placed=build/dfp/flow/results/sky130hd/dfp/base/3_place.def
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Each step runs to the end; its log is kept and its tail shown on failure
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - started)) s)"
        tail -25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# Model and unit benches
step model      python3 -m pytest -q -p no:cacheprovider model
step unit_event env BUILD_DIR="$log_dir/unit_event" tests/unit/run_unit.sh
step unit_pixel python3 tests/unit/run_pixel_path.py --build "$log_dir/unit_pixel"
step unit_depth python3 tests/unit/run_depth_registers.py --build "$log_dir/unit_depth"

# Sign-off of the sources: release 1.0 for the base, revision 1.1, and the
# four-bank dfp4
step signoff_sources signoff run signoff/dfp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-sources
step signoff_rev11   signoff run signoff/dfp_rev11.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-rev11
step signoff_dfp4    signoff run signoff/dfp4.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-dfp4-sources
step revision_bench  make revision-bench-check NUM_CORES="$threads"

# Flow through placement, its checks and the proof of its netlist
step flow            make ci-flow NUM_CORES="$threads"
step equiv           make equiv NUM_CORES="$threads"
step signoff_early   signoff run signoff/dfp.toml --early "$placed" --out build/signoff/ci-early
step scan_sim        make scan-sim NUM_CORES="$threads"
step xprop_sim       make xprop-sim NUM_CORES="$threads"

# The four-bank dfp4 through placement, its checks and its proof
step dfp4_flow       make dfp4-ci-flow NUM_CORES="$threads"
step dfp4_equiv      make dfp4-equiv NUM_CORES="$threads"
step dfp4_early      signoff run signoff/dfp4.toml --early build/dfp4/flow/results/sky130hd/dfp/base/3_place.def --out build/signoff/ci-dfp4-early

# The project's own checks, each seen to fail on a bad input
step floorplan_fail  make check-floorplan-fail NUM_CORES="$threads"
step flow_check_fail make check-flow-fail NUM_CORES="$threads"
step equiv_fail      make equiv-fail-check NUM_CORES="$threads"
step scan_sim_fail   make scan-sim-fail-check NUM_CORES="$threads"
step xprop_sim_fail  make xprop-sim-fail-check NUM_CORES="$threads"
step spares_fail     make spares-fail-check NUM_CORES="$threads"

if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
