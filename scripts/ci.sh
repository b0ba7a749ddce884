#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : continuous integration steps in parallel lanes, with a closing count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-4}
log_dir=build/ci
reference=build/dfp/flow/results/sky130hd/dfp/base/2_floorplan.def
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step runs to the end; its log is kept and its tail shown on failure.
# Lanes run side by side, each on build folders of its own, so a step writes
# its verdict to a file rather than to the shell's counters.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - started)) s)" | tee "$log_dir/$name.status"
    else
        echo "FAIL  $name ($((SECONDS - started)) s)" | tee "$log_dir/$name.status"
        tail -25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# Model, unit benches and the sign-off of the sources: release 1.0 for the
# base, revision 1.1, the four-bank dfp4 and the speed grade dfp100; the
# committed SRAM views as Liberty, and the evaluated device models
lane_sources() {
    step model           python3 -m pytest -q -p no:cacheprovider model
    step unit_event      env BUILD_DIR="$log_dir/unit_event" THREADS="$threads" tests/unit/run_unit.sh
    step unit_pixel      python3 tests/unit/run_pixel_path.py --build "$log_dir/unit_pixel"
    step unit_depth      python3 tests/unit/run_depth_registers.py --build "$log_dir/unit_depth"
    step signoff_sources signoff run signoff/dfp.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-sources
    step signoff_rev11   signoff run signoff/dfp_rev11.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-rev11
    step signoff_dfp4    signoff run signoff/dfp4.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-dfp4-sources
    step signoff_dfp100  signoff run signoff/dfp100.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-dfp100-sources
    step revision_bench  make revision-bench-check NUM_CORES="$threads"
    step sram_views      signoff run signoff/sram256x32.toml --only lock,liberty -j "$threads" --out build/signoff/ci-sram-views
    step sram_fast       make sram-fast-check
    step sram_fast_fail  make sram-fast-check-fail
}

# The base through placement, its checks, the proof of its netlist, and the
# project's own checks, each seen to fail on a bad input
lane_dfp() {
    step flow            make ci-flow NUM_CORES="$threads"
    step equiv           make equiv NUM_CORES="$threads"
    step signoff_early   signoff run signoff/dfp.toml --early build/dfp/flow/results/sky130hd/dfp/base/3_place.def --out build/signoff/ci-early
    step scan_sim        make scan-sim NUM_CORES="$threads"
    step xprop_sim       make xprop-sim NUM_CORES="$threads"
    step floorplan_fail  make check-floorplan-fail NUM_CORES="$threads"
    step flow_check_fail make check-flow-fail NUM_CORES="$threads"
    step equiv_fail      make equiv-fail-check NUM_CORES="$threads"
    step scan_sim_fail   make scan-sim-fail-check NUM_CORES="$threads"
    step xprop_sim_fail  make xprop-sim-fail-check NUM_CORES="$threads"
    step spares_fail     make spares-fail-check NUM_CORES="$threads"
}

# The four-bank dfp4 through placement, its checks and its proof, and the
# unit benches of the speed grade's own units
lane_dfp4() {
    step unit_pixel_dfp100 python3 tests/unit/run_pixel_path.py --level dfp100 --build "$log_dir/unit_pixel_dfp100"
    step unit_depth_dfp100 python3 tests/unit/run_depth_registers.py --level dfp100 --build "$log_dir/unit_depth_dfp100"
    step unit_event_dfp100 env LEVEL=dfp100 THREADS="$threads" BUILD_DIR="$log_dir/unit_event_dfp100" tests/unit/run_unit.sh
    step mutant_kills    env THREADS="$threads" tests/unit/run_mutant_kills.sh
    step dfp4_flow       make dfp4-ci-flow NUM_CORES="$threads"
    step dfp4_equiv      make dfp4-equiv NUM_CORES="$threads"
    step dfp4_early      signoff run signoff/dfp4.toml --early build/dfp4/flow/results/sky130hd/dfp/base/3_place.def --out build/signoff/ci-dfp4-early
}

# The speed grade through placement, its checks against the dfp floorplan,
# which the base lane builds, and its proof
lane_dfp100() {
    step dfp100_synth    make dfp100-synth NUM_CORES="$threads"
    local waited=0
    while [ ! -s "$reference" ] && [ -z "$(cat "$log_dir"/flow.status 2>/dev/null)" ] && ((waited < 1800)); do
        sleep 10
        waited=$((waited + 10))
    done
    step dfp100_flow     make dfp100-ci-flow NUM_CORES="$threads"
    step dfp100_equiv    make dfp100-equiv NUM_CORES="$threads"
    step dfp100_early    signoff run signoff/dfp100.toml --early build/dfp100/flow/results/sky130hd/dfp/base/3_place.def --out build/signoff/ci-dfp100-early
    step dfp100_ref_fail make dfp100-reference-fail NUM_CORES="$threads"
}

lane_sources &
lane_dfp &
lane_dfp4 &
lane_dfp100 &
wait

passed=$(cat "$log_dir"/*.status | grep -c "^PASS")
failed=$(cat "$log_dir"/*.status | grep -c "^FAIL")
if ((failed)); then
    echo "failed steps: $(grep -l "^FAIL" "$log_dir"/*.status | xargs -n1 basename | sed 's/\.status$//' | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0 && passed > 0))
