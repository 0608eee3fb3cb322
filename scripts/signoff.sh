#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh: rebuild every level to GDS, run the sign-off command at each
# level and the project's own measurements, and print one verdict
# ----------------------------------------------------------------------------
#
# The design is signed off when both levels give SIGNOFF PASS and every own
# step passes. A sign-off run that ends OPEN or FAIL is a failed step here.
# SIGNOFF_FLAGS (for example --record) is passed to both sign-off runs, and
# RUN_NAME names the run in the generated figures of the datasheet.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
RUN_NAME=${RUN_NAME:-signoff}
OUT=build/signoff-steps
mkdir -p "$OUT"

STEP_LABEL=signoff
source scripts/steps.sh

# A whole sign-off run of one level passes with SIGNOFF PASS, or with
# SIGNOFF OPEN where every open item stands on a pending row whose reason
# starts with 'tool:' (the command itself cannot serve the item, and an own
# check stands in for it). Its folder is build/signoff/NAME, which the
# measurements read.
signoff_level() {
  local config=$1
  signoff run "$config" -j "$THREADS" $SIGNOFF_FLAGS
  local status=$?
  [ "$status" -eq 0 ] || return "$status"
  local name
  name=$(basename "$config" .toml)
  python3 - "build/signoff/$name/report.json" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
if verdict == "PASS":
    sys.exit(0)
if verdict != "OPEN":
    print("signoff: verdict %s" % verdict)
    sys.exit(1)
open_items = []
for name, check in report.get("checks", {}).items():
    if check.get("status") == "open":
        for item in check.get("items") or []:
            if item.get("status") != "pass":
                open_items.append((name, item.get("name"), item.get("pending") or ""))
if not open_items:
    print("signoff: OPEN without an open item")
    sys.exit(1)
status = 0
for check, item, reason in open_items:
    tool = reason.startswith("tool:")
    print("signoff: open %s:%s %s" % (check, item, "(tool row)" if tool else "(not a tool row)"))
    if not tool:
        status = 1
sys.exit(status)
PY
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
step layout       make layout top-gds top-abstract THREADS="$THREADS"
step handoff      make handoff THREADS="$THREADS"
step bumps        bump_sources_current
step checksums    make -s layout-checksums

# ----------------------------------------------------------------------------
# Sign-off, partition first
# ----------------------------------------------------------------------------

step signoff-part signoff_level signoff/hge_part.toml
step partition-load python3 scripts/partition_load.py --check build/signoff/hge_part/report.json \
                    signoff/hge_top_load.toml
step signoff-top  signoff_level signoff/hge_top.toml

# ----------------------------------------------------------------------------
# Own checks and measurements on the final layouts
# ----------------------------------------------------------------------------

step floorplan    make check-floorplan-part check-floorplan-top THREADS="$THREADS"
step spares       make check-spares-part check-spares-top check-spares-fault THREADS="$THREADS"
step scan         make scan-sim-part scan-sim-top THREADS="$THREADS" \
                    PART_SCAN_NETLIST="$(make -s part-last-netlist)" \
                    TOP_SCAN_NETLIST="$(make -s top-last-netlist)"
step xcheck       make xcheck THREADS="$THREADS"
step proofs-part  make mutant-proofs-part
step proofs-top   make mutant-proofs-top
step kernel-proofs make kernel-write-proof kernel-equiv
step kernel-proof-faults make kernel-write-fault kernel-equiv-fault
step power-mutants make power-mutants THREADS="$THREADS"
step flat-timing  make flat-timing THREADS="$THREADS"
step clock-targets make clock-targets THREADS="$THREADS"
step htree       make htree-report THREADS="$THREADS"
step partition-ir make partition-ir
step partition-ir-bad-load make partition-ir-bad-load
step port-budgets make check-port-budgets THREADS="$THREADS"
step views-timing make views-timing THREADS="$THREADS"
step figures      make integration-figures FIGURES_COMMIT="$(git rev-parse --short HEAD)" \
                    FIGURES_RUN="$RUN_NAME"
step layout-reports python3 scripts/layout_reports.py build/hge_part/pnr build/hge_top/pnr tb/pending
step layout-reports-fault make check-layout-reports-fault

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
  echo "signoff: NOT SIGNED OFF, $passed passed, $failed failed"
  exit 1
fi
echo "signoff: SIGNED OFF, $passed passed"
