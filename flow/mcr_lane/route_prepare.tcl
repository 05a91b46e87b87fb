# Lane global route preparation

# Repair slew to 20% under the limit after global routing, where the wires
# around the banks are first known. Nets repaired only to the limit ended
# at up to 317 ps against 320 once routed, and one that detoured around a
# bank reached 353 ps.
set ::env(SLEW_MARGIN) 20
puts "route_prepare: slew repaired to $::env(SLEW_MARGIN)% under the limit"
