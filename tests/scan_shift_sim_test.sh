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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
