#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh: rebuild every level to GDS, run the sign-off command at each
# level and the project's own measurements, and print one verdict
# ----------------------------------------------------------------------------
#
# The design is signed off when both levels give SIGNOFF PASS and every own
# step passes. A sign-off run that ends OPEN or FAIL is a failed step here.
# SIGNOFF_FLAGS (for example --record) is passed to both sign-off runs.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
OUT=build/signoff-steps
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# One step: its name, then the command. The output goes to a log of its own.
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# A whole sign-off run of one level passes only with SIGNOFF PASS. Its folder
# is build/signoff/NAME, which the measurements read.
signoff_level() {
  local config=$1
  signoff run "$config" -j "$THREADS" $SIGNOFF_FLAGS
  local status=$?
  [ "$status" -eq 0 ] || return "$status"
  local name
  name=$(basename "$config" .toml)
  grep -q '"verdict": *"PASS"' "build/signoff/$name/report.json"
}

# The bumps' feed points follow the routed grid: the committed list must equal
# a fresh one.
bump_sources_current() {
  python3 scripts/bump_sources.py "$(make -s top-last-def)" "$OUT/hge_top_bumps.toml" &&
    diff -u signoff/hge_top_bumps.toml "$OUT/hge_top_bumps.toml"
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

step synth        make synth THREADS="$THREADS"
step equiv        make equiv THREADS="$THREADS"
step layout       make layout top-gds handoff THREADS="$THREADS"
step bumps        bump_sources_current

# ----------------------------------------------------------------------------
# Sign-off, partition first
# ----------------------------------------------------------------------------

step signoff-part signoff_level signoff/hge_part.toml
step signoff-top  signoff_level signoff/hge_top.toml

# ----------------------------------------------------------------------------
# Own checks and measurements on the final layouts
# ----------------------------------------------------------------------------

step floorplan    make check-floorplan-part check-floorplan-top THREADS="$THREADS"
step scan         make scan-sim-part scan-sim-top THREADS="$THREADS" \
                    PART_SCAN_NETLIST="$(make -s part-last-netlist)" \
                    TOP_SCAN_NETLIST="$(make -s top-last-netlist)"
step xcheck       make xcheck THREADS="$THREADS"
step flat-timing  make flat-timing THREADS="$THREADS"
step clock-targets make clock-targets THREADS="$THREADS"
step partition-ir make partition-ir
step layout-reports python3 scripts/layout_reports.py build/hge_part/pnr build/hge_top/pnr signoff/pending

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
  echo "signoff: NOT SIGNED OFF, $passed passed, $failed failed"
  exit 1
fi
echo "signoff: SIGNED OFF, $passed passed"
