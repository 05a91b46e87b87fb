# Lane rules before scan insertion

source [file join [file dirname [file normalize [info script]]] own_lane_rules.tcl]
set rules(chains_expected) 0
