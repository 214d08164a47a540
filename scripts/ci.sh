#!/usr/bin/env bash
# =============================================================================
# ci.sh : integration checks run on every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 40 "$log"
    fi
}

# Function: specification lock, design, bench, coverage, mutants, and the
# generated tables against a fresh copy from their generator
step tables         make tables
step signoff_function signoff run signoff/dpm.toml --only lock,design,bench,coverage,mutants,rebuilt --out build/signoff-ci/function -j 8

# Four-state bench runs on the RTL, and the bench failing on a bad sequencer
step bench          make bench
step bench_case     make bench-case

# Cell list and its audit
step cells          make cells
step audit_case     make check-cells

# The layout checks fail on their bad cases, the SRAM read hold included
step layout_cases   make check-layout-cases

# Synthesis and equivalence of its netlist
step synth          make synth
step equivalence    make equivalence

# Layout through placement, with its own checks
step place          make place
step floorplan      make check-floorplan
step floorplan_case make check-floorplan-case
step audit_placed   make audit-placed
step scan_sim       make scan-sim SCAN_STAGES=3_place
step scan_sim_case  make scan-sim-case
step xprop          make xprop
step xprop_case     make xprop-case

# Constraints and taps on the placed design
step signoff_early  signoff run signoff/dpm.toml --early build/pnr/3_place.def --out build/signoff-ci/early -j 8

# The lag array assertion, the power window and the twin LEF check, each on its bad case
step assert_case       make assert-case
step window_case       make check-window-case
step twin_case         make handoff-twin-case

# The 8-lane derivative dpm8: lock, design and bench, its layout through
# placement with the floorplan and scan checks, and its early run
step dpm8_function      signoff run signoff/dpm8.toml --only lock,design,bench --out build/signoff-ci/dpm8-function -j 8
step dpm8_bench         make bench BLOCK=dpm8
step dpm8_place         make place BLOCK=dpm8
step dpm8_floorplan     make check-floorplan BLOCK=dpm8
step dpm8_scan_sim      make scan-sim BLOCK=dpm8 SCAN_STAGES=3_place
step dpm8_signoff_early signoff run signoff/dpm8.toml --early build/dpm8/pnr/3_place.def --out build/signoff-ci/dpm8-early -j 8

# The faster grade dpm_89mhz: synthesis and placement at 11.2 ns with its
# own constraints, the floorplan check, the early run against its limits and
# its placed slack by unit. It shares the bench and the RTL with dpm.
step fast_place         make place BLOCK=dpm_89mhz
step fast_floorplan     make check-floorplan BLOCK=dpm_89mhz
step fast_signoff_early signoff run signoff/dpm_89mhz.toml --early build/dpm_89mhz/pnr/3_place.def --out build/signoff-ci/fast-early -j 8
step fast_unit_paths    make unit-paths BLOCK=dpm_89mhz

# The KDP slope update of release 2.0: the rain runs fail the accuracy rule
# under release 1.3's update and pass under release 2.0's, and a stage 2 that
# reads the live direction fails on the words
step kdp_scene          make kdp-scene
step dpm8_kdp_scene     make kdp-scene BLOCK=dpm8

# The cell views' contact search on its bad case
step cell_views_case    make cell-views-case

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
