# Top global routing resources

# Derate the upper layers less than the pin layers. M4 to M7 carry no cell
# pins, and their power straps already count as obstructions. With 25% on
# every layer the spine's vertical capacity looked short, so the router sent
# trunks over the lanes on M7 and then had no horizontal way in or out of
# them (run mcr_route_2).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Leave more of M2 to the router in the east arm, the channel between the
# east lanes. It carries the 160 scan nets and the output stream from the
# east edge, the pass-through stages, and logic that spills in from the
# spine. Once the slew repair had buffered the scan nets into the lanes,
# the incremental global route overflowed there, on two gcells at x 210 um,
# or did not end within 45 minutes (run mcr_route_10).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcr_lane" && [[$inst getBBox] xMin] > ([$core xMin] + [$core xMax]) / 2} {
    lappend east_lanes [$inst getBBox]
  }
}
if {[llength $east_lanes] != 2} {
  utl::error FLW 831 "expected two lanes east of the core's centre, found [llength $east_lanes]"
}
lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $east_lanes] south_lane north_lane
set arm [list [expr {[$north_lane xMin] / double($dbu)}] [expr {[$south_lane yMax] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$north_lane yMin] / double($dbu)}]]
set_global_routing_region_adjustment $arm -layer M2 -adjustment 0.15
puts "global_route: M2 derated by 15% in the east arm, [join $arm { }] um"

# Repair slew to 35% under the limit with the global routes' parasitics.
# Without it, 359 pins on the broadcast nets to the lanes ended over the
# limit once routed, up to 445 ps against 320 (band trial mcr_band_4). At
# 20% the routed broadcast wires still came out up to half again longer
# than their global routes, and 157 pins ended over (run mcr_route_4).
set ::env(SLEW_MARGIN) 35
puts "global_route: slew repaired to $::env(SLEW_MARGIN)% under the limit"

# Repair hold with hold buffers after global routing as well. ORFS calls
# its helper once for setup and hold, so the helper is wrapped here.
source $::env(FLOW_HOLD_BUFFERS)
if {[info commands platform_repair_timing] eq ""} {
  rename repair_timing_helper platform_repair_timing
  proc repair_timing_helper {args} {
    repair_setup_then_hold platform_repair_timing {*}$args
  }
}
