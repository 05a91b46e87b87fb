#!/usr/bin/env bash
# Own placement checks on good and bad layouts

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
scripts=$root/scripts
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Run one check and compare its exit status with the expected outcome.
# Arguments: pass or fail, label, script, then VARIABLE=value settings.
expect() {
  local want=$1 label=$2 script=$3
  shift 3
  local got=fail
  if env "$@" timeout 60 openroad -exit -no_splash "$scripts/$script" > "$work/log" 2>&1; then
    got=pass
  fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "ok     $label: $got"
    grep -E "FIGURE|FAIL|not inserted" "$work/log" | head -3 | sed 's/^/         /'
  else
    failed=$((failed + 1))
    echo "WRONG  $label: expected $want, got $got"
    grep -v "INFO ODB" "$work/log" | tail -15 | sed 's/^/         /'
  fi
}

# the tools must be there, or nothing below means anything
for tool in openroad python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "own checks: $tool is not on PATH"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
export EXTRA_LEFS=$cases/own_lane_abstract.lef

# check that the committed layouts are what the generator writes
echo "== test layouts"
mkdir -p "$work/cases"
if python3 "$cases/own_make_cases.py" "$work/cases" > /dev/null && \
   for def in "$work"/cases/*.def; do cmp -s "$def" "$cases/$(basename "$def")" || exit 1; done; then
  passed=$((passed + 1))
  echo "ok     committed DEFs match own_make_cases.py"
else
  failed=$((failed + 1))
  echo "WRONG  committed DEFs differ from own_make_cases.py, run it again"
fi

lane=$cases/own_lane_good.def
top=$cases/own_top_good.def

echo "== utilization"
expect pass "lane layout at its own 0.21%" utilization.tcl \
  DESIGN_DB=$lane UTILIZATION_TARGET=0.21 UTILIZATION_TOLERANCE=0.01
expect pass "top layout less lanes, macros and blockage, 0.10%" utilization.tcl \
  DESIGN_DB=$top UTILIZATION_TARGET=0.10 UTILIZATION_TOLERANCE=0.01
expect fail "lane layout against the lane target of 52%" utilization.tcl \
  DESIGN_DB=$lane UTILIZATION_TARGET=52
expect fail "lane layout outside a tight tolerance" utilization.tcl \
  DESIGN_DB=$lane UTILIZATION_TARGET=0.5 UTILIZATION_TOLERANCE=0.1
expect fail "no database" utilization.tcl \
  DESIGN_DB=$cases/own_missing.def UTILIZATION_TARGET=52
expect fail "no target" utilization.tcl \
  DESIGN_DB=$lane UTILIZATION_TARGET=

echo "== SLVT share"
expect pass "lane layout, 3 of 16 cells SLVT" slvt_share.tcl DESIGN_DB=$lane
expect fail "lane layout, 8 of 16 cells SLVT" slvt_share.tcl DESIGN_DB=$cases/own_lane_slvt.def

echo "== channel width"
expect pass "top layout, 12 um channel" channel_width.tcl DESIGN_DB=$top
expect fail "top layout, 14 um channel" channel_width.tcl DESIGN_DB=$cases/own_top_wide_channel.def
expect fail "lane layout, no partitions" channel_width.tcl DESIGN_DB=$lane

echo "== floorplan, lane rules"
lane_rules=$cases/own_lane_rules.tcl
lane_config=$cases/own_lane_config.mk
expect pass "good lane" floorplan_check.tcl \
  DESIGN_DB=$lane FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$lane_config
expect fail "port on the north edge" floorplan_check.tcl \
  DESIGN_DB=$cases/own_lane_pin_side.def FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$lane_config
expect fail "ports spread over 31 um" floorplan_check.tcl \
  DESIGN_DB=$cases/own_lane_pin_span.def FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$lane_config
expect fail "rules with the pins on the east edge" floorplan_check.tcl \
  DESIGN_DB=$lane FLOORPLAN_RULES=$cases/own_lane_rules_east.tcl FLOW_CONFIG=$lane_config
expect fail "bank pair not mirrored" floorplan_check.tcl \
  DESIGN_DB=$cases/own_lane_orient.def FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$lane_config
expect fail "cell in a bank keep-out" floorplan_check.tcl \
  DESIGN_DB=$cases/own_lane_keepout.def FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$lane_config
expect fail "chain over two clocks" floorplan_check.tcl \
  DESIGN_DB=$cases/own_lane_chain_clocks.def FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$lane_config
expect fail "chains longer than a 2-flop limit" floorplan_check.tcl \
  DESIGN_DB=$lane FLOORPLAN_RULES=$cases/own_lane_rules_short_chains.tcl FLOW_CONFIG=$lane_config
expect fail "no chains where chains are expected" floorplan_check.tcl \
  DESIGN_DB=$cases/own_lane_no_chains.def FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$lane_config
expect pass "no chains before insertion" floorplan_check.tcl \
  DESIGN_DB=$cases/own_lane_no_chains.def FLOORPLAN_RULES=$cases/own_lane_rules_no_scan.tcl FLOW_CONFIG=$lane_config
expect fail "flow routes the lane to M7" floorplan_check.tcl \
  DESIGN_DB=$lane FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$cases/own_lane_config_m7.mk
expect fail "flow leaves the routing layer to the platform" floorplan_check.tcl \
  DESIGN_DB=$lane FLOORPLAN_RULES=$lane_rules FLOW_CONFIG=$cases/own_lane_config_unset.mk
expect fail "the lane's own rules, 52% and 16 banks" floorplan_check.tcl \
  DESIGN_DB=$lane FLOORPLAN_RULES=$scripts/floorplan_rules_mcr_lane.tcl FLOW_CONFIG=$lane_config
expect fail "no rules file" floorplan_check.tcl \
  DESIGN_DB=$lane FLOORPLAN_RULES=$cases/own_missing.tcl FLOW_CONFIG=$lane_config

echo "== floorplan, top rules"
top_rules=$cases/own_top_rules.tcl
top_config=$cases/own_top_config.mk
expect pass "good top" floorplan_check.tcl \
  DESIGN_DB=$top FLOORPLAN_RULES=$top_rules FLOW_CONFIG=$top_config
expect fail "west arm not blocked" floorplan_check.tcl \
  DESIGN_DB=$cases/own_top_no_blockage.def FLOORPLAN_RULES=$top_rules FLOW_CONFIG=$top_config
expect fail "west arm band fourteen rows high" floorplan_check.tcl \
  DESIGN_DB=$cases/own_top_wide_band.def FLOORPLAN_RULES=$top_rules FLOW_CONFIG=$top_config
expect fail "pin strip 5 um deep" floorplan_check.tcl \
  DESIGN_DB=$cases/own_top_narrow_strip.def FLOORPLAN_RULES=$top_rules FLOW_CONFIG=$top_config
expect fail "north-west lane not mirrored" floorplan_check.tcl \
  DESIGN_DB=$cases/own_top_lane_orient.def FLOORPLAN_RULES=$top_rules FLOW_CONFIG=$top_config
expect fail "south-east lane not flipped" floorplan_check.tcl \
  DESIGN_DB=$cases/own_top_lane_flip.def FLOORPLAN_RULES=$top_rules FLOW_CONFIG=$top_config
expect fail "chain ends on a synchronizer first stage" floorplan_check.tcl \
  DESIGN_DB=$cases/own_top_sync_end.def FLOORPLAN_RULES=$top_rules FLOW_CONFIG=$top_config

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
