#!/usr/bin/env bash
# Scan shift simulation on good and bad chains

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Run the simulation and compare its exit status with the expected outcome.
# Arguments: pass or fail, label, netlist, chain file.
expect() {
  local want=$1 label=$2 netlist=$3 chains=$4
  local got=fail
  if timeout 300 python3 "$root/scripts/scan_shift_sim.py" --netlist "$netlist" --chains "$chains" \
      --work "$work/sim" > "$work/log" 2>&1; then
    got=pass
  fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "ok     $label: $got"
    grep -E "PASS|FAIL" "$work/log" | head -3 | sed 's/^/         /'
  else
    failed=$((failed + 1))
    echo "WRONG  $label: expected $want, got $got"
    tail -15 "$work/log" | sed 's/^/         /'
  fi
}

# The same with a lane netlist and its chains, for a top level.
# Arguments: pass or fail, label, netlist, chain file, lane netlist, lane chain file.
expect_lane() {
  local want=$1 label=$2 netlist=$3 chains=$4 lane_netlist=$5 lane_chains=$6
  local got=fail
  if timeout 300 python3 "$root/scripts/scan_shift_sim.py" --netlist "$netlist" --chains "$chains" \
      --lane-netlist "$lane_netlist" --lane-chains "$lane_chains" --work "$work/sim" > "$work/log" 2>&1; then
    got=pass
  fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "ok     $label: $got"
    grep -E "PASS|FAIL" "$work/log" | head -3 | sed 's/^/         /'
  else
    failed=$((failed + 1))
    echo "WRONG  $label: expected $want, got $got"
    tail -15 "$work/log" | sed 's/^/         /'
  fi
}

# the tools must be there, or nothing below means anything
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan shift test: $tool is not on PATH"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# small netlist
expect pass "small netlist as stitched" "$cases/scan_small.v" "$cases/scan_small_chains.json"
expect fail "two flops swapped in the chain file" "$cases/scan_small.v" "$cases/scan_small_order.json"
expect fail "one scan input reconnected" "$cases/scan_small_si.v" "$cases/scan_small_chains.json"
expect fail "missing chain file" "$cases/scan_small.v" "$cases/scan_small_missing.json"

# Check a wrong inversion count too, written on the fly from the good file.
sed 's/"length": 2, "inversions": 2/"length": 2, "inversions": 3/' "$cases/scan_small_chains.json" \
  > "$work/inversions.json"
expect fail "inversion count off by one" "$cases/scan_small.v" "$work/inversions.json"

# Leave one scan input open, so that the flops after it hold X.
sed 's/\.SI(q0), \.QN(q1)/.SI(), .QN(q1)/' "$cases/scan_small.v" > "$work/open.v"
expect fail "scan input left open" "$work/open.v" "$cases/scan_small_chains.json"

# top with a lane whose chain ends in a tail flop of the top
expect_lane pass "lane chain with its tail flop" "$cases/scan_tail_top.v" "$cases/scan_tail_chains.json" \
  "$cases/scan_tail_lane.v" "$cases/scan_tail_lane_chains.json"
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d.pop("block_tails"); json.dump(d, open(sys.argv[2], "w"))' \
  "$cases/scan_tail_chains.json" "$work/no_tails.json"
expect_lane fail "tail flop left out of the chain file" "$cases/scan_tail_top.v" "$work/no_tails.json" \
  "$cases/scan_tail_lane.v" "$cases/scan_tail_lane_chains.json"
sed 's/"scan_out\[0\]", "flops": \["scan_tail_0"\]/"scan_out[5]", "flops": ["scan_tail_0"]/' \
  "$cases/scan_tail_chains.json" > "$work/stray_tail.json"
expect_lane fail "tail on a scan output that no lane reaches" "$cases/scan_tail_top.v" "$work/stray_tail.json" \
  "$cases/scan_tail_lane.v" "$cases/scan_tail_lane_chains.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
