#!/usr/bin/env bash
# Four-state simulation against netlists with a cut reset

set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: tests/cases/four_state_bad_inputs.sh TOP.v LANE.v" >&2
  exit 2
fi
top=$1
lane=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=build/sims_work/four_state_bad
mkdir -p "$work"
failures=0

# cut the reset of each level in a copy of its netlist
for level in mcr mcr_lane; do
  source_netlist=$([[ $level == mcr ]] && echo "$top" || echo "$lane")
  sed -f tests/cases/four_state_reset_cut_$level.sed "$source_netlist" > "$work/${level}_reset_cut.v"
  if cmp -s "$source_netlist" "$work/${level}_reset_cut.v"; then
    echo "four_state_bad_inputs: FAIL the edit matched nothing in $source_netlist"
    failures=$((failures + 1))
  fi
done

# each run must fail
echo "four_state_bad_inputs: mcr_lane with its reset register fed from X"
if python3 scripts/four_state_sim.py mcr_lane "$work/mcr_lane_reset_cut.v" --work "$work"; then
  echo "four_state_bad_inputs: FAIL the lane passed with a cut reset"
  failures=$((failures + 1))
fi
echo "four_state_bad_inputs: mcr with its core synchronizer reset from X"
if python3 scripts/four_state_sim.py mcr "$work/mcr_reset_cut.v" "$lane" --work "$work"; then
  echo "four_state_bad_inputs: FAIL the top passed with a cut reset"
  failures=$((failures + 1))
fi
echo "four_state_bad_inputs: missing netlist"
if python3 scripts/four_state_sim.py mcr_lane "$work/no_such_netlist.v" --work "$work"; then
  echo "four_state_bad_inputs: FAIL a missing netlist passed"
  failures=$((failures + 1))
fi

if [[ $failures -gt 0 ]]; then
  echo "four_state_bad_inputs: FAIL $failures bad input(s) not refused"
  exit 1
fi
echo "four_state_bad_inputs: PASS every bad input refused"
