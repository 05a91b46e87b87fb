#!/bin/bash
# Bench runs of both lane revisions

set -u
if [ $# -ne 2 ]; then
  echo "usage: eco_bench.sh ECO_COPY OUT_DIR"
  exit 2
fi
copy=$1
out=$2
period=0.9375
runs=("+test=workload +seed=1" "+test=lane_miss +seed=2" "+test=deadlock +seed=3" "+test=volume_change +seed=4"
  "+test=one_brick +seed=5" "+test=handshake +seed=6" "+test=framing +seed=7" "+test=fill_error +seed=8"
  "+test=resets +seed=9" "+test=collision +seed=10" "+test=faces +seed=11" "+test=reuse +seed=12")
status=0

# build one bench from an RTL tree and a bench tree
build() {
  local name=$1 rtl=$2 tb=$3
  local sources="$rtl/rtl/common/mcr_pkg.sv $rtl/rtl/common/sram_2p.sv $rtl/rtl/common/clock_gate.sv
    $rtl/rtl/common/reset_sync.sv $(ls $rtl/rtl/lane/*.sv) $(ls $rtl/rtl/top/*.sv)"
  local bench="$(ls $tb/tb/models/bank_monitor.sv 2>/dev/null) $tb/tb/models/fakeregfile_128x64.sv
    $tb/tb/models/fakeregfile_64x64.sv $tb/tb/cells/ICGx1_ASAP7_75t_R.sv $tb/tb/mcr_tb.sv"
  mkdir -p $out/$name
  echo "eco_bench: building $name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP --x-initial unique --x-assign unique --top-module mcr_tb --Mdir $out/$name/obj \
    -o bench -j 4 $sources $bench > $out/$name/build.log 2>&1
  if [ $? -ne 0 ] || [ ! -x $out/$name/obj/bench ]; then
    echo "eco_bench: $name does not build, see $out/$name/build.log"
    grep -m 3 "%Error" $out/$name/build.log
    exit 1
  fi
}

# build the lane collision bench from an RTL tree and a bench tree
build_lane() {
  local name=$1 rtl=$2 tb=$3
  local sources="$rtl/rtl/common/mcr_pkg.sv $rtl/rtl/common/sram_2p.sv $rtl/rtl/common/clock_gate.sv
    $(ls $rtl/rtl/lane/*.sv)"
  local bench="$tb/tb/models/bank_monitor.sv $tb/tb/models/fakeregfile_128x64.sv $tb/tb/models/fakeregfile_64x64.sv
    $tb/tb/cells/ICGx1_ASAP7_75t_R.sv $tb/tb/lane_collision_tb.sv"
  mkdir -p $out/$name
  echo "eco_bench: building $name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP --x-initial unique --x-assign unique --top-module lane_collision_tb --Mdir $out/$name/obj \
    -o bench -j 4 $sources $bench > $out/$name/build.log 2>&1
  if [ $? -ne 0 ] || [ ! -x $out/$name/obj/bench ]; then
    echo "eco_bench: $name does not build, see $out/$name/build.log"
    grep -m 3 "%Error" $out/$name/build.log
    exit 1
  fi
}

# log of one run of one bench
log_of() {
  echo $out/$1/$(echo $2 | tr ' +=' '_').log
}

# run one bench over the given runs; a run passes on BENCH PASS with no error
run() {
  local name=$1 extra=$2
  shift 2
  for plusargs in "$@"; do
    local log=$(log_of $name "$plusargs")
    timeout 120 $out/$name/obj/bench $plusargs $extra +period_ns=$period > $log 2>&1
    if ! grep -q "^BENCH PASS" $log || grep -q "BENCH FAIL\|%Error\|^ERROR" $log; then
      echo "eco_bench: $name $plusargs FAILS, see $log"
      status=1
    else
      echo "eco_bench: $name $plusargs passes, $(grep -o 'cycles=[0-9]*' $log | head -1)"
    fi
    grep "^FIGURE\|stalled by fill beats" $log | sed "s/^/eco_bench:   /"
  done
}

# The base is measured a second time under the ECO's bank monitor, whose
# model matches the base one wherever a macro is not read and written at once.
# Its monitor is told that every beat holds the base's reads.
build base . .
build eco $copy $copy
build base_monitored . $copy
build_lane lane_eco $copy $copy
build_lane lane_base . $copy
run base "" "${runs[@]}"
run eco "" "${runs[@]}"
run base_monitored "+stall_rule=base" "${runs[@]}"

# The directed lane case sends a fill's later beats again while L7 holds a
# sample that reads their slot, which the fill broadcast never does.
lane_runs=("+train_phase=0" "+train_phase=1")
run lane_eco "" "${lane_runs[@]}"
run lane_base "+stall_rule=base" "${lane_runs[@]}"
for plusargs in "${lane_runs[@]}"; do
  grep "lane_collision:.*train beats\|lane_collision:.*collector opened\|lane_collision:.*beats of brick 1" \
    $(log_of lane_eco "$plusargs") | sed "s/^/eco_bench:   ECO $plusargs /"
done

# compare the first tile, which waits for the fills, in both revisions
workload=${runs[0]}
base_fill=$(grep -m 1 "^FIGURE fill_samples_per_cycle" $(log_of base_monitored "$workload") | cut -d' ' -f3)
eco_fill=$(grep -m 1 "^FIGURE fill_samples_per_cycle" $(log_of eco "$workload") | cut -d' ' -f3)
if [ -z "$base_fill" ] || [ -z "$eco_fill" ]; then
  echo "eco_bench: fill_samples_per_cycle missing from a workload run (base '$base_fill', ECO '$eco_fill')"
  status=1
else
  echo "eco_bench: fill_samples_per_cycle base $base_fill, ECO $eco_fill," \
    "$(awk -v base=$base_fill -v eco=$eco_fill 'BEGIN { printf "%+.1f%%", 100 * (eco / base - 1) }') in the ECO"
fi

# The bench draws its idle command words from the stream that later fields
# and weights come from, so a run whose timing changes can send different
# tiles. Such runs do not compare cycle for cycle.
for plusargs in "${runs[@]}"; do
  if ! cmp -s <(grep "^TRACE cmd" $(log_of base "$plusargs")) <(grep "^TRACE cmd" $(log_of eco "$plusargs")); then
    echo "eco_bench: $plusargs sends other commands in the ECO than in the base, its cycles do not compare"
  fi
done
exit $status
