# Top pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set centre_y [expr {$die_h / 2.0}]
set lane_east_x0 [expr {($die_w + $::env(MCR_SPINE_UM)) / 2.0}]

proc mcr_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set channel_y0 [expr {$centre_y - $::env(MCR_CHANNEL_UM) / 2.0}]
set channel_y1 [expr {$centre_y + $::env(MCR_CHANNEL_UM) / 2.0}]

# west: fill port, command stream, clocks and resets across the channel mouth
set west [mcr_names {axi_* cmd_* rst_n bus_rst_n}]
set_io_pin_constraint -region left:$channel_y0-$channel_y1 -pin_names $west

# The clock ports go on M6 tracks at the places that config.mk keeps free of
# other ports (PLACE_PINS_ARGS -exclude).
lassign [[$block findTrackGrid [[$block getTech] findLayer M6]] getGridPatternY 0] m6_origin m6_count m6_step
set m6_origin [expr {$m6_origin / double($dbu)}]
set m6_step [expr {$m6_step / double($dbu)}]
foreach {name y} [list clk $::env(MCR_CLK_PIN_Y) bus_clk $::env(MCR_BUS_CLK_PIN_Y)] {
  set track [expr {round(($y - $m6_origin) / $m6_step)}]
  place_pin -pin_name $name -layer M6 -location [list 0 [expr {$m6_origin + $track * $m6_step}]] \
    -pin_size {0.069 0.032} -force_to_die_boundary
}

# east: output stream, status and scan
set east [mcr_names {out_t* status_* scan_*}]
set_io_pin_constraint -region right:$channel_y0-$channel_y1 -pin_names $east

# Spread the pass-through over the east lanes on M7 tracks, bit i of the
# north pins straight above bit i of the south pins, so that each bit crosses
# both lanes in one column. Left to the pin placer they bunch at the spine.
proc mcr_spread {names y x0 x1} {
  set count [llength $names]
  set step [expr {($x1 - $x0) / ($count - 1)}]
  set index 0
  foreach name $names {
    set track [expr {round(($x0 + $index * $step - 0.016) / 0.064)}]
    set x [expr {0.016 + $track * 0.064}]
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.128} \
      -force_to_die_boundary
    incr index
  }
}
set bus_x0 [expr {$lane_east_x0 + 4}]
set bus_x1 [expr {$die_w - 6}]
set bus_in {}
set bus_out {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bus_in "bus_in_data\[$bit\]"
  lappend bus_out "bus_out_data\[$bit\]"
}
lappend bus_in bus_in_valid
lappend bus_out bus_out_valid
mcr_spread $bus_in $die_h $bus_x0 $bus_x1
mcr_spread $bus_out 0 $bus_x0 $bus_x1
