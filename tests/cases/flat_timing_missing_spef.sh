#!/usr/bin/env bash
# Flat timing against a missing and a mismatched lane SPEF

set -uo pipefail

if [[ $# -lt 5 ]]; then
  echo "usage: tests/cases/flat_timing_missing_spef.sh [--ideal-clocks] slow|fast TOP.v TOP.spef LANE.v LANE.spef" >&2
  exit 2
fi
options=()
if [[ $1 == --ideal-clocks ]]; then
  options=(--ideal-clocks)
  shift
fi
corner=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
export FLAT_REPORT_DIR=build/sims_work/flat_timing_bad
mkdir -p "$FLAT_REPORT_DIR"
failures=0

# a lane SPEF path that does not exist
echo "flat_timing_missing_spef: lane SPEF missing"
if scripts/flat_timing.sh "${options[@]}" "$corner" "$2" "$3" "$4" "$FLAT_REPORT_DIR"/no_such_lane.spef; then
  echo "flat_timing_missing_spef: FAIL a missing SPEF passed"
  failures=$((failures + 1))
fi

# The top's SPEF read under each lane path leaves the lanes' nets bare.
echo "flat_timing_missing_spef: top SPEF in place of the lane's"
if scripts/flat_timing.sh "${options[@]}" "$corner" "$2" "$3" "$4" "$3" > "$FLAT_REPORT_DIR"/mismatched_spef.log 2>&1; then
  echo "flat_timing_missing_spef: FAIL a mismatched SPEF passed"
  failures=$((failures + 1))
fi
grep -E '^(flat_timing: (FAIL|drivers)|FIGURE flat_unannotated)' "$FLAT_REPORT_DIR"/mismatched_spef.log

if [[ $failures -gt 0 ]]; then
  echo "flat_timing_missing_spef: FAIL $failures bad input(s) not refused"
  exit 1
fi
echo "flat_timing_missing_spef: PASS every bad input refused"
