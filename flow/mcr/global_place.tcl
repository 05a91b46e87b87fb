# Cells off the lanes after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

# find the blocks and the channel between the lanes
set lane_boxes {}
set south_top 0
set north_bottom 1e12
set east_x0 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die_centre_y [expr {[[$block getDieArea] yMax] / 2}]
  if {$centre_y < $die_centre_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  if {[[$inst getMaster] getName] eq "mcr_lane" && [$box xMin] > [[$block getDieArea] xMax] / 2} {
    set east_x0 [expr {min($east_x0, [$box xMin])}]
  }
}
set core [$block getCoreArea]
set arm_x1 [$core xMax]
puts "mcr: channel [expr {$south_top / double($dbu)}] to [expr {$north_bottom / double($dbu)}] um, east arm from [expr {$east_x0 / double($dbu)}] um"

# Open the band of the west arm again, now that the registers have their
# places. Of the three blockages that start at the core's west edge, the
# band's own lies between the other two.
set arm {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$core xMin] && [$box yMin] >= $south_top - $row_h
      && [$box yMax] <= $north_bottom + $row_h} {
    lappend arm [list [$box yMin] $blockage]
  }
}
if {[llength $arm] != 3} {
  utl::error FLW 812 "expected three blockages in the west arm, found [llength $arm]"
}
set band [lindex [lsort -integer -index 0 $arm] 1 1]
set band_box [$band getBBox]
set band_x0 [$band_box xMin]
set band_x1 [$band_box xMax]
set band_y0 [$band_box yMin]
set arm_rows [expr {[$band_box getDY] / $row_h}]
odb::dbBlockage_destroy $band
puts [format "mcr: west arm band of %d rows opened, x %.3f to %.3f um" $arm_rows \
  [expr {$band_x0 / double($dbu)}] [expr {$band_x1 / double($dbu)}]]

# Place the buffers of the west ports at the band's west end, next to their
# pins, in the order of their pins and at about half the band's density.
# Spread along the whole band (run mcr_route_4), the farthest port nets ran
# up to 146 um on the external driver alone and ended over the slew limit
# once routed, up to 368 ps against 320. The global placer leaves them on the
# blocked arm, where legalization would pile them up.
set die_x0 [[$block getDieArea] xMin]
set port_buffers {}
set buffer_width 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [[$pin getBBox] xMin] != $die_x0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isFixed] || ![[$inst getMaster] isCoreAutoPlaceable]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend port_buffers [list [[$pin getBBox] yMin] $inst]
    incr buffer_width [[$inst getMaster] getWidth]
  }
}
set count [llength $port_buffers]
set span [expr {min($band_x1 - $band_x0, 2 * $buffer_width / $arm_rows)}]
set step [expr {$span / double(max($count, 1))}]
set index 0
foreach entry [lsort -integer -index 0 $port_buffers] {
  set inst [lindex $entry 1]
  set x [expr {int($band_x0 + $index * $step)}]
  set y [expr {$band_y0 + ($index % $arm_rows) * $row_h}]
  $inst setLocation $x $y
  incr index
}
puts [format "mcr: %d west port buffers placed along the first %.1f um of the band" $count [expr {$span / double($dbu)}]]

# Stack each pass-through bit under its pins. The input buffer stands in
# the rows along the north edge beside its pin and drives the wire over the
# lane, so that the external driver sees only a short wire. The two stages
# and the output buffer, which drives the wire to the south pin, stand in
# the east arm. Global placement leaves them over the blocks, where the
# legalizer would scatter them.
proc mcr_bus_chain {port} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set net [[$block findBTerm $port] getNet]
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || $inst in $seen} continue
        lappend seen $inst
        lappend found [list $depth $inst]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Bits take turns over five bands of rows in the arm, and over the rows of
# the north edge, so that neighbouring bits do not pile into the same rows.
set bands 5
set band_rows [expr {int(($north_bottom - $south_top) / $row_h / $bands)}]
set bus_rows $::env(MCR_BUS_ROWS)
set moved_bus 0
set moved_north 0
set bus_ports {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bus_ports "bus_in_data\[$bit\]"
}
lappend bus_ports bus_in_valid
set bit 0
foreach port $bus_ports {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set x [[$pin getBBox] xMin]
  set y [expr {$south_top + (1 + ($bit % $bands) * $band_rows) * $row_h}]
  set north_y [expr {[$core yMax] - (1 + $bit % $bus_rows) * $row_h}]
  foreach entry [mcr_bus_chain $port] {
    lassign $entry depth inst
    if {[$inst isFixed]} continue
    set cell_x [expr {min($x, $arm_x1 - [[$inst getMaster] getWidth])}]
    if {$depth == 0} {
      $inst setLocation $cell_x $north_y
      incr moved_north
      continue
    }
    $inst setLocation $cell_x $y
    incr y $row_h
    incr moved_bus
  }
  incr bit
}
puts "mcr: $moved_north pass-through input buffers in the north rows, $moved_bus pass-through cells stacked in the east arm"

# Move any other cell over a lane to the nearest edge of that lane.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach lane $lane_boxes {
    lassign $lane x0 y0 x1 y1
    if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} continue
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    set moves [list \
      [list [expr {$cx - $x0}] [expr {$x0 - $w - $row_h}] [$box xMin]] \
      [list [expr {$x1 - $cx}] [expr {$x1 + $row_h}] [$box xMin]] \
      [list [expr {$cy - $y0}] [$box xMin] [expr {$y0 - $h - $row_h}]] \
      [list [expr {$y1 - $cy}] [$box xMin] [expr {$y1 + $row_h}]]]
    set inside {}
    foreach move $moves {
      lassign $move distance nx ny
      if {$nx >= [$core xMin] && $nx + $w <= [$core xMax] && $ny >= [$core yMin] && $ny + $h <= [$core yMax]} {
        lappend inside $move
      }
    }
    lassign [lindex [lsort -integer -index 0 $inside] 0] distance nx ny
    $inst setLocation [expr {int($nx)}] [expr {int($ny)}]
    incr moved
    break
  }
}
puts "mcr: $moved other cells moved off the lanes"

# Stitch the scan chains by the cells' places.
source $::env(MCR_SCAN_STITCH)
