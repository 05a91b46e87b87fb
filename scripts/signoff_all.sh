#!/usr/bin/env bash
# Whole sign-off of both levels and both revisions

set -u
cd "$(dirname "$0")/.."

flags=${SIGNOFF_FLAGS:-}
jobs=${SIGNOFF_JOBS:-4}
logs=build/logs/signoff_all
mkdir -p "$logs"
submake="make --no-print-directory"

say() {
  echo "signoff-all: $(date +%H:%M:%S) $*"
}

# run a branch in the background with a log of its own
start() {
  local name=$1
  shift
  say "$name started, log $logs/$name.log"
  ( "$@" ) > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

# wait for a branch and keep its exit status
finish() {
  local name=$1
  wait "${pids[$name]}"
  status[$name]=$?
  say "$name ended with status ${status[$name]}"
  grep -h '^SIGNOFF ' "$logs/$name.log" | sed "s/^/signoff-all:   /"
  if [ "${status[$name]}" -ne 0 ]; then
    tail -n 15 "$logs/$name.log" | sed "s/^/signoff-all:   | /"
  fi
}

declare -A pids status

lane_signoff() {
  signoff run signoff/mcr_lane.toml -j "$jobs" $flags
}

eco_lane() {
  $submake eco-lane && signoff run signoff/mcr_lane_eco.toml -j "$jobs" $flags --out build/signoff/mcr_lane_eco
}

top_signoff() {
  signoff run signoff/mcr.toml -j "$jobs" $flags
}

eco_top() {
  $submake eco-top && signoff run signoff/mcr_eco.toml -j "$jobs" $flags --out build/signoff/mcr_eco
}

# The lane's sign-off and the ECO lane need only the routed lane, so they
# run beside the top's flow.
start mcr_lane lane_signoff
start mcr_lane_eco eco_lane
start top_final $submake top-final
finish top_final

# The top's sign-off reads the lane's finished run for the lane's power
# and its levels check, so it waits for that run. A top run started while
# the lane's was still going counted the lanes at no power (82.9 mW against
# 666.9 mW) and failed levels. The ECO top waits for the ECO lane's run in
# the same way.
if [ "${status[top_final]}" -eq 0 ]; then
  start own_final $submake own-final
fi
finish mcr_lane
if [ "${status[top_final]}" -eq 0 ] && [ "${status[mcr_lane]}" -eq 0 ]; then
  start mcr top_signoff
fi
finish mcr_lane_eco
if [ "${status[top_final]}" -eq 0 ] && [ "${status[mcr_lane_eco]}" -eq 0 ]; then
  start mcr_eco eco_top
fi
for name in mcr own_final mcr_eco; do
  if [ -n "${pids[$name]:-}" ]; then
    finish $name
  fi
done

# verdict
failed=0
for name in mcr_lane top_final mcr_lane_eco mcr own_final mcr_eco; do
  if [ -z "${status[$name]:-}" ]; then
    say "$name not run"
    failed=1
  elif [ "${status[$name]}" -ne 0 ]; then
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  say "FAILED, see $logs"
  exit 1
fi
say "every branch ended with status 0"
