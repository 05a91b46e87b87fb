# Lane slew repair on the routed database

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extract the routed lane in a session of its own and read the result at
# each corner. Extraction drops the router's patches from the database it
# runs on, and the DEF written after it then lacked five M2 patches.
proc read_routed_parasitics {db_file spef_file} {
  set script $::env(OBJECTS_DIR)/6_1_extract.tcl
  set file [open $script w]
  puts $file "read_db $db_file"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef_file"
  close $file
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef_file
  }
}
set spef_file $::env(OBJECTS_DIR)/6_1_repair.spef
read_routed_parasitics $::env(RESULTS_DIR)/6_1_fill.odb $spef_file
set violations [sta::max_slew_violation_count]
puts "final_repair: $violations pins over the slew limit after routing"
if {!$violations} {
  return
}
report_check_types -max_slew -violators

# Record the cells as routed, so that new, moved and resized cells can be
# told apart after the repair.
set placed {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
}

# repair slew with margin on the extracted nets
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -verbose

# Lock every cell that was placed before, so that legalizing moves only
# the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $locked {
  set before [dict get $placed [$inst getName]]
  if {[lindex $before 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net that meets a new, moved or resized cell,
# and route those nets again.
set changed {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y]
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
puts "final_repair: [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_repair_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "final_repair: nets left unrouted after the repair"
}

# fill and connect again
filler_placement $fillers
check_placement
global_connect

# check the repaired slew on a copy
set repaired_db $::env(OBJECTS_DIR)/6_1_repaired.odb
write_db $repaired_db
read_routed_parasitics $repaired_db $spef_file
set violations [sta::max_slew_violation_count]
puts "final_repair: $violations pins over the slew limit after the repair"
report_check_types -max_slew -violators
