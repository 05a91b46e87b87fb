# Hold repair with hold buffers

# The platform keeps every xp67 cell out of the design for its weak drive,
# and the HB hold buffers with it. A hold buffer drives only the pin whose
# path it delays, and HB4xp67 gives about 36 ps at the fast corner against
# 15 ps for a BUFx2 in 1.4 times the area. An input port path that misses
# hold by 30 to 50 ps then takes one cell instead of three, so the band of
# port registers along the pin edge keeps room for its wires.
proc hold_buffer_cells {} {
  return [get_lib_cells -quiet {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
}

# Repair setup with the platform's cells, then hold with the hold buffers
# allowed. The repair command is ORFS's helper, or its renamed copy.
proc repair_setup_then_hold {command args} {
  set cells [hold_buffer_cells]
  if {![llength $cells]} {
    error "hold_buffers: no HB cell in the libraries"
  }
  $command -setup {*}$args
  unset_dont_use $cells
  $command -hold {*}$args
  set_dont_use $cells
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB*xp67_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts "hold_buffers: $count HB cells in the design"
}
