# Lane rules for the small lane layout

# The layout has the lane's pins and pairs, but only four banks, two chains
# and a few cells, so those counts and the utilization target are its own.
source [file join [file dirname [file normalize [info script]]] .. .. scripts floorplan_rules_mcr_lane.tcl]
set rules(utilization_target) 0.2
set rules(macro_count) 4
set rules(chain_count) 2
