# Lane rules with a chain limit that the layout cannot meet

source [file join [file dirname [file normalize [info script]]] own_lane_rules.tcl]
set rules(chain_max_flops) 2
