# Top rules for the small top layout

# The layout has the top's lanes, store rows and blockage, but one chain of
# its own and a few cells.
source [file join [file dirname [file normalize [info script]]] .. .. scripts floorplan_rules_mcr.tcl]
set rules(utilization_target) 0.1
set rules(chain_count) 1
