# Top global routing resources

# Derate the upper layers less than the pin layers. M4 to M7 carry no cell
# pins, and their power straps already count as obstructions. With 25% on
# every layer the spine's vertical capacity looked short, so the router sent
# trunks over the lanes on M7 and then had no horizontal way in or out of
# them (run mcr_route_2).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Repair slew to 35% under the limit with the global routes' parasitics.
# Without it, 359 pins on the broadcast nets to the lanes ended over the
# limit once routed, up to 445 ps against 320 (band trial mcr_band_4). At
# 20% the routed broadcast wires still came out up to half again longer
# than their global routes, and 157 pins ended over (run mcr_route_4).
set ::env(SLEW_MARGIN) 35
puts "global_route: slew repaired to $::env(SLEW_MARGIN)% under the limit"
