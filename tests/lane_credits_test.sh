#!/usr/bin/env bash
# Lane request credits under the top-level bench

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/lane_credits}
jobs=${JOBS:-3}
period=0.9375
cd "$root"

# Take the sources and runs of the sign-off bench, so that both stay alike.
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/mcr.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
mapfile -t runs < <(python3 -c '
import json
print("\n".join(json.load(open("designs/mcr.json"))["bench"]["plusargs"]))')
if [ ${#sources[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "lane_credits: no sources or runs read from designs/mcr.json"
  exit 1
fi

# build the bench with the check bound into every lane
mkdir -p "$out"
echo "lane_credits: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP --x-initial unique --x-assign unique --top-module mcr_tb --Mdir "$out/obj" \
  -o bench -j "$jobs" "${sources[@]}" tb/cells/ICGx1_ASAP7_75t_R.sv tb/lane_request_credits.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  echo "lane_credits: the bench does not build, see $out/build.log"
  grep -m 3 "%Error" "$out/build.log"
  exit 1
fi
# A run passes on BENCH PASS with no error; want is pass or fail.
status=0
spent=0
most=0
most_run=""
expect() {
  local want=$1 plusargs=$2
  local log=$out/$(echo "$plusargs" | tr ' +=' '_').log
  local got=fail
  timeout 120 "$out/obj/bench" $plusargs +period_ns=$period > "$log" 2>&1
  if [ "$(grep -v '^- \|^CREDITS' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$log"; then
    got=pass
  fi
  if [ "$got" != "$want" ]; then
    echo "lane_credits: $plusargs: $got, expected $want; see $log"
    grep -m 3 "%Error\|^ERROR" "$log"
    status=1
    return
  fi
  echo "lane_credits: $plusargs: $got as expected"
  if [ "$want" = fail ]; then
    grep -m 1 "%Error" "$log" | sed 's/^/lane_credits:   /'
  fi
  if [ "$want" = pass ]; then
    local lanes=$(grep -c "^CREDITS" "$log")
    local count=$(grep "^CREDITS" "$log" | awk '{ sum += $(NF - 1) } END { print sum + 0 }')
    if [ "$lanes" -ne 4 ]; then
      echo "lane_credits: the check reported on $lanes lanes, not 4"
      status=1
    fi
    grep "^CREDITS" "$log" | sed 's/^CREDITS mcr_tb.dut./lane_credits:   /;s/.u_request_credit_check//'
    spent=$((spent + count))
    if [ "$count" -gt "$most" ]; then
      most=$count
      most_run=$plusargs
    fi
  fi
}

for plusargs in "${runs[@]}"; do
  expect pass "$plusargs"
done

# The check must have met a lane at its limit, and must fail with one
# credit less than the lane holds.
if [ $spent -eq 0 ]; then
  echo "lane_credits: no run spent every credit of a lane, so the check was not tested"
  status=1
fi
if [ -n "$most_run" ]; then
  expect fail "$most_run +request_credits_less=1"
fi
exit $status
