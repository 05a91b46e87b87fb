# Lane pin placement

# Interfaces from south to north along the west edge. A port that no group
# names falls into "other" at the centre of the span and is reported.
set pin_groups {
  outputs   {req_valid req_phase req_brick[*] smp_valid smp_data[*] bc_credit lane_idle scan_out[*]}
  broadcast {bc_valid bc_ctrl[*] bc_cell_x[*] bc_y[*] bc_z[*] bc_weight[*]}
  control   {clk rst scan_en scan_in[*] lane_index[*] vol_exp[*] invalidate req_credit smp_credit}
  fill      {fill_valid fill_data[*] fill_beat[*] fill_phase fill_brick[*] fill_last}
}

# The span is centred on the logic band, halfway up the lane.
set span 66.0
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set bottom [expr {$centre - $span / 2.0}]

# collect the ports of each group
set assigned {}
set names {}
set total 0
foreach {group patterns} $pin_groups {
  set members {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {![dict exists $assigned $name]} {
        dict set assigned $name $group
        lappend members $name
      }
    }
  }
  dict set names $group $members
  incr total [llength $members]
}
set others {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $assigned $name]} {
    lappend others $name
  }
}
if {[llength $others]} {
  puts "pin_place: [llength $others] ports in no interface group, placed at the centre: $others"
  set pin_groups [linsert $pin_groups 4 other {}]
  dict set names other $others
  incr total [llength $others]
}

# give each group a share of the span by its pin count
set low $bottom
foreach {group patterns} $pin_groups {
  set members [dict get $names $group]
  if {![llength $members]} {
    continue
  }
  set high [expr {$low + $span * [llength $members] / double($total)}]
  puts [format "pin_place: %-9s %4d pins, west %.2f to %.2f um" $group [llength $members] $low $high]
  set_io_pin_constraint -pin_names $members -region [format "left:%.3f-%.3f" $low $high]
  set low $high
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
