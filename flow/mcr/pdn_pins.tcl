# Pass-through pins clear of the M7 straps

# A pass-through bit runs straight down its M7 track from the north pin to
# the south pin. A wire beside a 0.544 um supply strap needs 72 nm of space,
# one track more than the layer's pitch leaves, and the router kept one such
# wire 40 nm from a lane grid strap over the whole lane (run mcr_route_5).
# So each bit whose track is too close to an M7 strap moves, with its north
# and south pins, to the nearest free track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]
set pitch 0.064
set track_offset 0.016
set reach [expr {0.016 + 0.072}]

# collect the M7 straps
set strap_edges {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend strap_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
if {![llength $strap_edges]} {
  error "pdn_pins: no M7 supply strap found"
}

proc mcr_track_free {x strap_edges reach} {
  foreach edges $strap_edges {
    lassign $edges x0 x1
    if {$x + $reach > $x0 && $x - $reach < $x1} {
      return 0
    }
  }
  return 1
}

# find each bit's track
set bits {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bits [list "bus_in_data\[$bit\]" "bus_out_data\[$bit\]"]
}
lappend bits {bus_in_valid bus_out_valid}
set used {}
set tracks {}
foreach pair $bits {
  set pin [lindex [[$block findBTerm [lindex $pair 0]] getBPins] 0]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
  set track [expr {round(($x - $track_offset) / $pitch)}]
  dict set used $track 1
  lappend tracks $track
}

# move the bits beside a strap
set moved 0
foreach pair $bits track $tracks {
  if {[mcr_track_free [expr {$track_offset + $track * $pitch}] $strap_edges $reach]} continue
  set new_track ""
  for {set offset 1} {$offset < 40 && $new_track eq ""} {incr offset} {
    foreach candidate [list [expr {$track + $offset}] [expr {$track - $offset}]] {
      if {$new_track eq "" && ![dict exists $used $candidate]
          && [mcr_track_free [expr {$track_offset + $candidate * $pitch}] $strap_edges $reach]} {
        set new_track $candidate
      }
    }
  }
  if {$new_track eq ""} {
    error "pdn_pins: no free M7 track near [lindex $pair 0]"
  }
  dict unset used $track
  dict set used $new_track 1
  set x [expr {$track_offset + $new_track * $pitch}]
  foreach name $pair y [list $die_h 0] {
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.128} \
      -force_to_die_boundary
  }
  incr moved
}
puts "pdn_pins: [llength $bits] pass-through bits, $moved moved off the M7 supply straps"
