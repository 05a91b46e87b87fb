#!/usr/bin/env bash
# Flat timing of mcr with its lanes, one corner a run

set -uo pipefail

usage() {
  echo "usage: scripts/flat_timing.sh [--ideal-clocks] slow|fast TOP.v TOP.spef LANE.v LANE.spef" >&2
  echo "  --ideal-clocks  for a database without a clock tree; never a sign-off result" >&2
  exit 2
}

ideal_clocks=0
if [[ ${1:-} == --ideal-clocks ]]; then
  ideal_clocks=1
  shift
fi
[[ $# -eq 5 ]] || usage
corner=$1
inputs=()
for path in "${@:2}"; do
  inputs+=("$(realpath -m -- "$path")")
done
set -- "$corner" "${inputs[@]}"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# check the tool and the inputs
if ! command -v sta >/dev/null; then
  echo "flat_timing: FAIL sta not found"
  exit 1
fi
for path in "${@:2}"; do
  if [[ ! -f $path ]]; then
    echo "flat_timing: FAIL missing file $path"
    exit 1
  fi
done

report_dir=${FLAT_REPORT_DIR:-build/sims_work/flat_timing}
mkdir -p "$report_dir"
log=$report_dir/flat_timing_$corner.log

# run one corner in a session of its own
echo "flat_timing: $corner corner, log in $log"
# The top's written SDC names the register nearest the top's own mean clock
# arrival as each port budget's reference. The source SDC, read flat, would
# average the lanes' registers in as well and move every port budget.
sdc_file=$(realpath -m -- "${FLAT_SDC:-constraints/mcr.sdc}")
if [[ ! -f $sdc_file ]]; then
  echo "flat_timing: FAIL missing file $sdc_file"
  exit 1
fi
echo "flat_timing: constraints $sdc_file"

FLAT_CORNER=$corner FLAT_SDC=$sdc_file \
FLAT_TOP_NETLIST=$2 FLAT_TOP_SPEF=$3 \
FLAT_LANE_NETLIST=$4 FLAT_LANE_SPEF=$5 \
FLAT_IDEAL_CLOCKS=$ideal_clocks \
FLAT_REPORT_DIR=$report_dir \
PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 \
  sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl 2>&1 | tee "$log" \
  | grep -v -E 'timing group from output port|module (TAPCELL|FILLER|DECAP)\w* not found'
status=${PIPESTATUS[0]}

# A Tcl error can end the session without a verdict, so the verdict line
# decides as well as the exit status.
if grep -q '^flat_timing: PASS' "$log" && [[ $status -eq 0 ]]; then
  exit 0
fi
if ! grep -q '^flat_timing: \(PASS\|FAIL\)' "$log"; then
  echo "flat_timing: FAIL no verdict from sta (exit $status), see $log"
fi
exit 1
