# West arm band closed for global placement

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the band between the two blockages of the west arm. They are the hard
# blockages that start at the core's west edge inside the channel.
set channel_y0 0
set channel_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcr_lane"} continue
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set channel_y0 [expr {max($channel_y0, [$box yMax])}]
  } else {
    set channel_y1 [expr {min($channel_y1, [$box yMin])}]
  }
}
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set arm {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$core xMin] && [$box yMin] >= $channel_y0 - $row_h
      && [$box yMax] <= $channel_y1 + $row_h} {
    lappend arm [list [$box yMin] [$box yMax] [$box xMax]]
  }
}
if {[llength $arm] != 2} {
  utl::error FLW 811 "expected two blockages in the west arm, found [llength $arm]"
}
lassign [lsort -integer -index 0 $arm] south north
set band_y0 [lindex $south 1]
set band_y1 [lindex $north 0]
set band_x1 [lindex $south 2]

# Close the band, so that the global placer draws no register into it. The
# hook after global placement opens it again.
odb::dbBlockage_create $block [$core xMin] $band_y0 $band_x1 $band_y1
set dbu [$block getDbUnitsPerMicron]
puts [format "mcr: west arm band y %.3f to %.3f um closed for global placement" \
  [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}]]

# Keep the spine's logic out of the first 30 um of the east arm. The arm
# carries the 160 scan nets and the output stream from the east edge to the
# spine, beside the pass-through stages. With the miss arbiter and collector
# spilled into its entrance at 72 to 83% cell density, global routing
# overflowed there at x 205 to 210 um once the slew repair had buffered the
# scan nets (run mcr_route_10). The blockage is soft, so the pass-through
# stacks, repair buffers and the legalizer may still use the rows.
set east_x0 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcr_lane" && [[$inst getBBox] xMin] > ([$core xMin] + [$core xMax]) / 2} {
    set east_x0 [expr {min($east_x0, [[$inst getBBox] xMin])}]
  }
}
set entrance_x1 [expr {$east_x0 + 30 * $dbu}]
set entrance [odb::dbBlockage_create $block $east_x0 $channel_y0 $entrance_x1 $channel_y1]
$entrance setSoft
puts [format "mcr: east arm entrance x %.3f to %.3f um kept free of the spine's logic in global placement" \
  [expr {$east_x0 / double($dbu)}] [expr {$entrance_x1 / double($dbu)}]]

# Thin the spine's logic over the next 42 um of the east arm. Past the
# entrance the collector, the repair buffers of the lane sample buses and
# the scan tails reached 80 to 83% cell density at x 222 to 234 um, and the
# incremental global route after the slew repair overflowed by one or two
# tracks in 68 gcells there (run mcr_route_11). Every third row of that
# stretch is closed to global placement, which spreads those cells east,
# where the arm holds about 20%. The rows stay open to the legalizer.
set stripe_x1 [expr {$entrance_x1 + 42 * $dbu}]
set row_y0 [$core yMin]
set first_row [expr {($channel_y0 - $row_y0 + $row_h - 1) / $row_h}]
set stripes 0
for {set y [expr {$row_y0 + $first_row * $row_h}]} {$y + $row_h <= $channel_y1} {incr y [expr {3 * $row_h}]} {
  set stripe [odb::dbBlockage_create $block $entrance_x1 $y $stripe_x1 [expr {$y + $row_h}]]
  $stripe setSoft
  incr stripes
}
puts [format "mcr: east arm x %.3f to %.3f um, %d rows closed to global placement" \
  [expr {$entrance_x1 / double($dbu)}] [expr {$stripe_x1 / double($dbu)}] $stripes]
