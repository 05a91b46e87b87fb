# Placement figures

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_mcr_place.rpt
set out [open $report w]

# count cells and area as the floorplan document defines utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# add the hard placement blockages
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set blocked [expr {$blocked + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set placeable [expr {$core_area - $macro_area - $blocked}]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "blocked_area_um2 %.1f" $blocked]
puts $out [format "placeable_area_um2 %.1f" $placeable]
puts $out [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $placeable}]]

# setup at the slow corner
foreach clock {clk bus_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts $out [format "wns_%s_ps %.1f" $clock [get_property [lindex $paths 0] slack]]
  } else {
    puts $out "wns_${clock}_ps none"
  }
}
puts $out [format "tns_ps %.1f" [total_negative_slack -max]]
close $out

puts "mcr: placement figures in $report"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/3_mcr_worst.rpt
report_tns
report_wns
