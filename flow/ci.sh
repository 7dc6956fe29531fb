#!/bin/bash
# Checks run on every landing
set -euo pipefail

THREADS=${THREADS:-4}
SIGNOFF_THREADS=${SIGNOFF_THREADS:-12}
started=$SECONDS

step() {
  echo
  echo "=== $1 ($((SECONDS - started)) s)"
}

step "lock"
signoff lock

step "reference model"
python3 -m pytest -q model/tests

step "four-state reset check"
scripts/check_reset_x.sh --self-test

step "proof: SRAM macros idle in scan shift"
formal/sram_idle.sh

step "top: design, bench, coverage and mutants"
signoff run signoff/chasm_frx.toml --only lock,design,bench,coverage,mutants -j "$SIGNOFF_THREADS" --out build/signoff/ci_chasm_frx

step "lane: design, bench, coverage and mutants"
signoff run signoff/frx_lane.toml --only lock,design,bench,coverage,mutants -j "$SIGNOFF_THREADS" --out build/signoff/ci_frx_lane

step "lane: synthesis, floorplan and placement"
make lane-place THREADS="$THREADS"

step "lane: scan shift simulation on the placed netlist"
SCAN_SHIFT_BUILD=build/checks/ci_scan_shift scripts/scan_shift.sh --self-test build/lane/place.v

step "own checks: self-tests of SLVT share and decision latency"
python3 scripts/slvt_share.py --self-test
scripts/decision_latency.sh --self-test
BENCH_LOG=build/signoff/ci_chasm_frx/bench/run.test=workload.log scripts/decision_latency.sh

step "lane: early sign-off on the placed database"
signoff run signoff/frx_lane.toml --early build/lane/place.odb -j "$THREADS"

step "lane: early views of the placed lane for the top"
make lane-early-views THREADS="$THREADS"

step "top: synthesis"
make top-synth THREADS="$THREADS"

step "top: early sign-off on the synthesized netlist"
signoff run signoff/chasm_frx.toml --early build/top/synth/synth.v -j "$THREADS"

step "top: floorplan"
make top-floorplan THREADS="$THREADS" LANE_VIEWS=build/lane/early_views

step "floorplan check"
make floorplan-check THREADS="$THREADS" LANE_VIEWS=build/lane/early_views

step "cell counts"
make cells

echo
echo "ci: done in $((SECONDS - started)) s"
