# Lane and store macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# find the lanes and the store macros by master
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mcr_lane"} {
    lappend lanes [$inst getName]
  } elseif {[string match fakeregfile_* $master]} {
    lappend banks [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set banks [lsort -dictionary $banks]
if {[llength $lanes] != 4 || [llength $banks] != 8} {
  utl::error FLW 801 "expected 4 lanes and 8 store macros, found [llength $lanes] and [llength $banks]"
}

set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_w [expr {[$lane_master getWidth] / double($dbu)}]
set lane_h [expr {[$lane_master getHeight] / double($dbu)}]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
puts "mcr: die $die_w x $die_h um, lane $lane_w x $lane_h um, store macro $bank_w x $bank_h um"

# The lane abstract has its pins on the west edge and its phase 0 bank row
# on the north edge (R0). Each copy is mirrored so that its pins face the
# spine and its phase 0 row faces the die edge. The north lanes stand a band
# below the core edge and the south lanes a band above it, so that the store
# rows at the spine ends clear their pin spans.
set band $::env(MCR_BAND_UM)
set west_x $core_x0
set east_x [expr {$core_x1 - $lane_w}]
set south_y [expr {$core_y0 + $band}]
set north_y [expr {$core_y1 - $band - $lane_h}]
set spine_x0 [expr {$west_x + $lane_w}]
set spine_x1 [expr {$east_x}]

# Signal pin centres of the abstract by layer, in its own frame
set pin_centres [dict create]
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_centres [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

# The track offsets, modulo the pitch, at which a copy in an orientation
# puts every pin of a layer on the top's tracks. A flip about the x axis
# turns a pin at y into one at height - y.
set lane_h_dbu [$lane_master getHeight]
proc mcr_track_rule {layer centres flipped} {
  upvar block block lane_h_dbu lane_h_dbu
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$grid eq "NULL"} {
    utl::error FLW 803 "no track grid on $layer"
  }
  lassign [$grid getGridPatternY 0] origin count step
  set residues {}
  foreach y $centres {
    set placed [expr {$flipped ? $lane_h_dbu - $y : $y}]
    set residue [expr {(($origin - $placed) % $step + $step) % $step}]
    if {$residue ni $residues} {
      lappend residues $residue
    }
  }
  return [list $step $residues]
}

# nearest origin to the wanted one at which every pin layer is on track
proc mcr_on_track {wanted rules} {
  set reach 1
  foreach rule $rules {
    set reach [expr {$reach * [lindex $rule 0]}]
  }
  for {set offset 0} {$offset <= $reach} {incr offset} {
    foreach y [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]] {
      set fits 1
      foreach rule $rules {
        lassign $rule step residues
        if {[llength $residues] != 1 || (($y - [lindex $residues 0]) % $step + $step) % $step != 0} {
          set fits 0
          break
        }
      }
      if {$fits} {
        return $y
      }
    }
  }
  return ""
}

set quadrants [list \
  [list $west_x $north_y MY 0] \
  [list $east_x $north_y R0 0] \
  [list $west_x $south_y R180 1] \
  [list $east_x $south_y MX 1]]
set off_track 0
foreach lane $lanes quadrant $quadrants {
  lassign $quadrant x y orientation flipped
  set rules {}
  dict for {layer centres} $pin_centres {
    lappend rules [mcr_track_rule $layer $centres $flipped]
  }
  set wanted [expr {int(round($y * $dbu))}]
  set track_y [mcr_on_track $wanted $rules]
  if {$track_y ne ""} {
    set y [expr {$track_y / double($dbu)}]
    place_macro -macro_name $lane -location [list $x $y] -orientation $orientation
    puts [format "mcr: %s at (%.3f, %.3f) %s, pins on track" $lane $x $y $orientation]
    continue
  }

  # A lane whose layers cannot all land on the top's tracks (one built on
  # other tracks) stops the flow, unless MCR_LANE_OFF_TRACK allows it for a
  # trial: the copy then keeps its first layer on track and is placed by
  # odb, since place_macro would stop with MPL-0005.
  if {![info exists ::env(MCR_LANE_OFF_TRACK)] || $::env(MCR_LANE_OFF_TRACK) ne "1"} {
    utl::error FLW 804 "$lane in $orientation: no origin near y $y um puts the pins of [dict keys $pin_centres] on the top's tracks"
  }
  set first [lindex $rules 0]
  set track_y [mcr_on_track $wanted [list $first]]
  set inst [$block findInst $lane]
  $inst setOrient $orientation
  $inst setLocation [expr {int(round($x * $dbu))}] $track_y
  $inst setPlacementStatus PLACED
  set y [expr {$track_y / double($dbu)}]
  set missed 0
  foreach rule [lrange $rules 1 end] layer [lrange [dict keys $pin_centres] 1 end] {
    lassign $rule step residues
    if {(($track_y - [lindex $residues 0]) % $step + $step) % $step != 0} {
      incr missed [llength [dict get $pin_centres $layer]]
    }
  }
  incr off_track $missed
  puts [format "mcr: %s at (%.3f, %.3f) %s, %d pin shapes off the top's tracks (MCR_LANE_OFF_TRACK)" \
    $lane $x $y $orientation $missed]
}
set channel_y0 [expr {[[[$block findInst [lindex $lanes 2]] getBBox] yMax] / double($dbu)}]
set channel_y1 [expr {[[[$block findInst [lindex $lanes 0]] getBBox] yMin] / double($dbu)}]
puts [format "mcr: spine %.3f to %.3f um, channel %.3f to %.3f um (%.3f um)" \
  $spine_x0 $spine_x1 $channel_y0 $channel_y1 [expr {$channel_y1 - $channel_y0}]]

# Each store row is two mirrored pairs with a pin channel inside each pair,
# the pairs back to back, centred in the spine.
set pin_channel 4.0
set row_w [expr {4 * $bank_w + 2 * $pin_channel}]
set row_x [expr {($spine_x0 + $spine_x1 - $row_w) / 2.0}]
set offsets [list 0.0 [expr {$bank_w + $pin_channel}] \
  [expr {2 * $bank_w + $pin_channel}] [expr {3 * $bank_w + 2 * $pin_channel}]]
set rows [list \
  [list [expr {$core_y1 - $bank_h}] MX R180] \
  [list $core_y0 R0 MY]]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  lassign [lindex $rows [expr {$index / 4}]] y upright flipped
  set slot [expr {$index % 4}]
  set x [expr {$row_x + [lindex $offsets $slot]}]
  # pins face the pair's channel: west macro flipped, east macro upright
  set orientation [expr {$slot % 2 == 0 ? $flipped : $upright}]
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
  puts "mcr: $bank at ($x, $y) $orientation"
}

# report how far each lane's pin span stays from the store rows
set store_south [expr {$core_y0 + $bank_h}]
set store_north [expr {$core_y1 - $bank_h}]
foreach lane $lanes {
  set low 1e9
  set high -1e9
  foreach iterm [[$block findInst $lane] getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin] / double($dbu))}]
    set high [expr {max($high, [$box yMax] / double($dbu))}]
  }
  set clear [expr {min($store_north - $high, $low - $store_south)}]
  puts [format "mcr: %s pins span y %.2f to %.2f um, %.2f um clear of the store rows" $lane $low $high $clear]
  if {$clear < 0} {
    utl::error FLW 805 "$lane has pins beside a store row"
  }
}

# fix the macros for the rest of the flow
foreach name [concat $lanes $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep M6 off the lanes. The abstract obstructs M1 to M5 over the whole lane
# but M6 only over the strip at its pin edge, so the top covers the rest.
set tech [ord::get_db_tech]
set pin_strip {}
foreach box [$lane_master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    set pin_strip [$box xMax]
  }
}
if {$pin_strip eq ""} {
  utl::error FLW 802 "the lane abstract has no M6 obstruction at its pin edge"
}
foreach lane $lanes {
  set inst [$block findInst $lane]
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[$box xMin] + $pin_strip}]
    set x1 [$box xMax]
  } else {
    set x0 [$box xMin]
    set x1 [expr {[$box xMax] - $pin_strip}]
  }
  odb::dbObstruction_create $block [$tech findLayer M6] $x0 [$box yMin] $x1 [$box yMax]
}
puts "mcr: M6 obstructed over the lanes beyond a [format %.2f [expr {$pin_strip / double($dbu)}]] um pin strip"

# Snap blockages to the site grid, or the row ends that tapcell cuts there
# fall between sites and fail the row check.
set site [[lindex [$block getRows] 0] getSite]
set site_w [expr {[$site getWidth] / double($dbu)}]
set site_h [expr {[$site getHeight] / double($dbu)}]
proc mcr_blockage {x0 y0 x1 y1} {
  upvar block block dbu dbu core_x0 core_x0 core_y0 core_y0 site_w site_w site_h site_h
  set box {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    lappend box [expr {int(round(($core_x0 + round(($x - $core_x0) / $site_w) * $site_w) * $dbu))}]
    lappend box [expr {int(round(($core_y0 + round(($y - $core_y0) / $site_h) * $site_h) * $dbu))}]
  }
  odb::dbBlockage_create $block {*}$box
}

# Block the west arm of the channel, which carries the fill port and the
# command stream, except for a band of rows along its middle. The band holds
# the port buffers of those ports and the repeaters on their wires, which
# the legalizer otherwise packed into the crossing of spine and channel
# (run mcr_route_3). The placement hooks keep it closed while the global
# placer runs, so that no register is drawn into it.
set band_rows $::env(MCR_ARM_BAND_ROWS)
set band_y0 [expr {$core_y0 + round((($channel_y0 + $channel_y1) / 2.0 - $band_rows * $site_h / 2.0 - $core_y0) / $site_h) * $site_h}]
set band_y1 [expr {$band_y0 + $band_rows * $site_h}]
mcr_blockage $core_x0 $channel_y0 $spine_x0 $band_y0
mcr_blockage $core_x0 $band_y1 $spine_x0 $channel_y1
puts [format "mcr: west arm blocked but for a band of %d rows, y %.3f to %.3f um" $band_rows $band_y0 $band_y1]

# Keep cells out of a strip of the spine beside each lane's pin edge, between
# the store row and the channel. The vertical wires at that cut need M3 as
# well as M5 and M7, and M3 is only free where no cells sit.
set strip $::env(MCR_STRIP_UM)
set store_south [expr {$core_y0 + $bank_h + $::env(MACRO_ROWS_HALO_Y)}]
set store_north [expr {$core_y1 - $bank_h - $::env(MACRO_ROWS_HALO_Y)}]
foreach {y0 y1} [list $store_south $channel_y0 $channel_y1 $store_north] {
  foreach {x0 x1} [list $spine_x0 [expr {$spine_x0 + $strip}] [expr {$spine_x1 - $strip}] $spine_x1] {
    mcr_blockage $x0 $y0 $x1 $y1
  }
}
puts "mcr: pin strips of $strip um blocked beside the lanes"

# Block the bands beyond the lanes but for the pass-through's rows along the
# north edge over the east lanes. No cell of the top belongs over the
# west lanes' outer edges, and the pass-through leaves the channel for its
# south pins on M7 alone.
set bus_rows_y [expr {$core_y1 - $::env(MCR_BUS_ROWS) * $site_h}]
set north_top [expr {[[[$block findInst [lindex $lanes 0]] getBBox] yMax] / double($dbu)}]
set south_bottom [expr {[[[$block findInst [lindex $lanes 2]] getBBox] yMin] / double($dbu)}]
mcr_blockage $core_x0 $north_top $spine_x0 $core_y1
mcr_blockage $spine_x1 $north_top $core_x1 $bus_rows_y
mcr_blockage $core_x0 $core_y0 $spine_x0 $south_bottom
mcr_blockage $spine_x1 $core_y0 $core_x1 $south_bottom
puts [format "mcr: bands blocked beyond the lanes, %d pass-through rows open from y %.3f um" \
  $::env(MCR_BUS_ROWS) $bus_rows_y]

# Cut the rows under the hard blockages, so that tapcell puts no tap or
# endcap inside them, which detailed placement would then report as off row.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set row_site [$row getSite]
    set width [$row_site getWidth]
    set pieces [list [list [$row_box xMin] [$box xMin] a] [list [$box xMax] [$row_box xMax] b]]
    set name [$row getName]
    set y [$row_box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach piece $pieces {
      lassign $piece x0 x1 suffix
      set count [expr {($x1 - $x0) / $width}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$suffix $row_site $x0 $y $orient HORIZONTAL $count $width
      }
    }
  }
}
puts "mcr: rows cut under the blockages, [llength [$block getRows]] rows"
