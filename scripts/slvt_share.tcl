# SLVT cell share

set check_name slvt_share
source [file join [file dirname [info script]] check_common.tcl]

set limit [env_value SLVT_LIMIT 28.0]
if {![string is double -strict $limit]} {
  check_fail "SLVT_LIMIT ($limit) must be a number"
}
set block [load_design]

# count placed logic cells by threshold voltage
set counts [dict create]
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_std_cell $master] || [is_tap $master] || ![$inst isPlaced]} {
    continue
  }
  incr total
  if {[string match *_SL* [$master getName]]} {
    incr slvt
  }
  if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
}
if {$total == 0} {
  check_fail "no placed standard cells"
}

foreach flavour [lsort [dict keys $counts]] {
  puts [format "%s: %-6s %7d cells" $check_name $flavour [dict get $counts $flavour]]
}
set share [expr {100.0 * $slvt / $total}]
puts [format "FIGURE slvt_pct %.2f" $share]

if {$share > $limit} {
  puts [format "%s: FAIL %d of %d cells are SLVT, %.2f%% over the %.1f%% limit" $check_name $slvt $total $share $limit]
  exit 1
}
puts [format "%s: PASS %d of %d cells are SLVT, %.2f%% within %.1f%%" $check_name $slvt $total $share $limit]
