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

# density where the spine crosses the channel and in the west arm's band
set lane_x1 0
set lane_x0 1e12
set channel_y0 0
set channel_y1 1e12
set die_cx [expr {[[$block getDieArea] xMax] / 2}]
set die_cy [expr {[[$block getDieArea] yMax] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcr_lane"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $die_cx} {
    set lane_x1 [expr {max($lane_x1, [$box xMax])}]
  } else {
    set lane_x0 [expr {min($lane_x0, [$box xMin])}]
  }
  if {[$box yMax] < $die_cy} {
    set channel_y0 [expr {max($channel_y0, [$box yMax])}]
  } else {
    set channel_y1 [expr {min($channel_y1, [$box yMin])}]
  }
}
set windows [list crossing [list $lane_x1 $channel_y0 $lane_x0 $channel_y1]]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box xMin] != [$core xMin]} continue
  if {[$box yMin] < $channel_y0 - $row_h || [$box yMax] > $channel_y1 + $row_h} continue
  if {[$box yMin] < $die_cy} {
    set band_y0 [$box yMax]
  } else {
    set band_y1 [$box yMin]
  }
}
if {[info exists band_y0] && [info exists band_y1] && $band_y1 > $band_y0} {
  lappend windows arm_band [list [$core xMin] $band_y0 $lane_x1 $band_y1]
}
foreach {name window} $windows {
  lassign $window wx0 wy0 wx1 wy1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx > $wx0 && $cx < $wx1 && $cy > $wy0 && $cy < $wy1} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set window_area [expr {($wx1 - $wx0) * ($wy1 - $wy0) / double($dbu * $dbu)}]
  puts $out [format "%s_density_pct %.1f" $name [expr {100.0 * $area / $window_area}]]
}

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
