#!/usr/bin/env bash
# Livelock case of the brick cache

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/livelock_case}
rtl=${LIVELOCK_RTL:-rtl}
jobs=${JOBS:-3}
period=0.9375
cases=tests/cases/livelock_case.args
cd "$root"

# take the sign-off bench's sources, with the RTL read from another folder
# when LIVELOCK_RTL names one
if [ ! -f "$rtl/lane/lane_brick_cache.sv" ]; then
  echo "livelock_case: no RTL in $rtl"
  exit 1
fi
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("designs/mcr.json"))
rtl = sys.argv[1].rstrip("/")
files = [rtl + name[3:] if name.startswith("rtl/") else name for name in design["files"]]
print("\n".join(files + design["bench"]["files"]))' "$rtl")
if [ ! -f "$cases" ]; then
  echo "livelock_case: $cases is missing"
  exit 1
fi
mapfile -t runs < <(grep -v '^#' "$cases" | grep -v '^[[:space:]]*$')
if [ ${#sources[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "livelock_case: no sources or runs read"
  exit 1
fi

# build the bench
mkdir -p "$out"
echo "livelock_case: building the bench on $rtl"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP --x-initial unique --x-assign unique --top-module mcr_tb --Mdir "$out/obj" \
  -o bench -j "$jobs" "${sources[@]}" tb/cells/ICGx1_ASAP7_75t_R.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  echo "livelock_case: the bench does not build, see $out/build.log"
  grep -m 3 "%Error" "$out/build.log"
  exit 1
fi

# A run passes on BENCH PASS with no error line.
failed=0
for plusargs in "${runs[@]}"; do
  log=$out/$(echo "$plusargs" | tr ' +=' '_').log
  timeout 300 "$out/obj/bench" $plusargs +period_ns=$period > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$log"; then
    echo "livelock_case: $plusargs: pass, $(grep -m 1 '^SUMMARY' "$log" | grep -o 'cycles=[0-9]* .*ar=[0-9]*' | sed 's/ beats=[0-9]*//')"
  else
    echo "livelock_case: $plusargs: FAIL, see $log"
    grep "^LIVELOCK" "$log" | sed 's/^LIVELOCK /livelock_case:   /'
    grep -m 3 "%Error\|^ERROR" "$log" | sed 's/^/livelock_case:   /'
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "livelock_case: FAIL, $failed of ${#runs[@]} runs stopped making progress or failed"
  exit 1
fi
echo "livelock_case: PASS, ${#runs[@]} runs"
