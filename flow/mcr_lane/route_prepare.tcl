# Lane global route preparation

# Repair slew to 20% under the limit after global routing, where the wires
# around the banks are first known. Nets repaired only to the limit ended
# at up to 317 ps against 320 once routed, and one that detoured around a
# bank reached 353 ps.
set ::env(SLEW_MARGIN) 20
puts "route_prepare: slew repaired to $::env(SLEW_MARGIN)% under the limit"

# Repair hold with hold buffers after global routing as well. ORFS calls
# its helper once for setup and hold, so the helper is wrapped here.
source $::env(FLOW_HOLD_BUFFERS)
if {[info commands platform_repair_timing] eq ""} {
  rename repair_timing_helper platform_repair_timing
  proc repair_timing_helper {args} {
    repair_setup_then_hold platform_repair_timing {*}$args
  }
}
