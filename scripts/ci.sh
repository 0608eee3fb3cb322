#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh: landing checks of both levels
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=build/ci
mkdir -p "$OUT"

STEP_LABEL=ci
source scripts/steps.sh

# A sign-off run passes with SIGNOFF PASS, OPEN or PARTIAL (exit 0).
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j "$THREADS" --out "$out" "$@"
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

step lock         signoff lock
step bench-part   signoff_step signoff/hge_part.toml $OUT/bench-part --only lock,design,bench,mutants
step bench-top    signoff_step signoff/hge_top.toml  $OUT/bench-top  --only lock,design,bench,mutants
step xcheck       make xcheck THREADS=$THREADS
step proofs-part  make mutant-proofs-part
step proofs-top   make mutant-proofs-top
step kernel-write make kernel-write-proof kernel-write-fault
step power-mutants make power-mutants THREADS=$THREADS

# ----------------------------------------------------------------------------
# Synthesis, equivalence and layout at full size
# ----------------------------------------------------------------------------

step synth        make synth THREADS=$THREADS
step equiv        make equiv THREADS=$THREADS
step port-budgets make check-port-budgets THREADS=$THREADS
step layout-part  make part-layout THREADS=$THREADS
step layout-top   make top-layout THREADS=$THREADS
step equiv-layout make equiv-layout equiv-layout-fault THREADS=$THREADS

# ----------------------------------------------------------------------------
# Constraints, floorplan, scan and slack of the layouts
# ----------------------------------------------------------------------------

step early-part   signoff_step signoff/hge_part.toml $OUT/early-part --early "$(make -s part-last-def)"
step early-top    signoff_step signoff/hge_top.toml  $OUT/early-top  --early "$(make -s top-last-def)"
step floorplan    make check-floorplan-part check-floorplan-top THREADS=$THREADS
step spares       make check-spares-part check-spares-top check-spares-fault THREADS=$THREADS
step scan         make scan-sim-part scan-sim-top THREADS=$THREADS
step layout-reports python3 scripts/layout_reports.py build/hge_part/pnr build/hge_top/pnr tb/pending
step layout-reports-fault make check-layout-reports-fault

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
