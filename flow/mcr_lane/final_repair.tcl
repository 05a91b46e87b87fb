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
# Register clock slew at the typical corner, whose limit (60 ps on ASAP7)
# the flow's slow and fast corners do not hold. A session of its own reads
# the typical Liberty with the routed parasitics and lists every clock pin
# over the aim. Its output is parsed line by line; anything unparsed stops
# the stage.
set clock_slew_aim 55.0
proc typical_clock_slews {db_file spef_file aim} {
  set script $::env(OBJECTS_DIR)/6_1_clock_slew.tcl
  set file [open $script w]
  puts $file "foreach lib {$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)} { read_liberty \$lib }"
  puts $file "read_db $db_file"
  puts $file "read_spef $spef_file"
  puts $file "set ::clock_tree_built 1"
  puts $file "read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc"
  puts $file "set_propagated_clock \[all_clocks\]"
  puts $file "set count 0"
  puts $file "foreach pin \[all_registers -clock_pins\] {"
  puts $file "  incr count"
  puts $file "  set slew \[get_property \$pin slew_max\]"
  puts $file "  if {!\[string is double -strict \$slew\]} { puts \"clock_slew_unread: \[get_full_name \$pin\]\"; continue }"
  puts $file "  if {\$slew > $aim} { puts \"clock_slew: \[get_full_name \$pin\] \$slew\" }"
  puts $file "}"
  puts $file "puts \"clock_slew_pins: \$count\""
  close $file
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set output [exec $openroad -no_init -no_splash -exit -threads $threads $script 2>@ stderr]
  set pins {}
  set counted 0
  foreach line [split $output "\n"] {
    if {[regexp {^clock_slew: (\S+) ([0-9.eE+-]+)$} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    } elseif {[regexp {^clock_slew_pins: ([0-9]+)$} $line -> counted]} {
    } elseif {[regexp {^clock_slew} $line]} {
      error "final_repair: unread line from the typical clock slew session: $line"
    }
  }
  if {!$counted} {
    error "final_repair: the typical clock slew session found no clock pin"
  }
  puts [format "final_repair: %d of %d clock pins over %.0f ps at the typical corner" [llength $pins] $counted $aim]
  foreach item $pins {
    puts [format "final_repair:   %s %.1f ps" {*}$item]
  }
  return $pins
}

set spef_file $::env(OBJECTS_DIR)/6_1_repair.spef
read_routed_parasitics $::env(RESULTS_DIR)/6_1_fill.odb $spef_file
set violations [sta::max_slew_violation_count]
puts "final_repair: $violations pins over the slew limit after routing"
if {$violations} {
  report_check_types -max_slew -violators
}

# The tree stage keeps each register near its leaf buffer. Moving sinks
# here and routing the two leaf nets again was tried on the routed lane
# (mcr_lane_clock_3): the router stopped on a scan enable pin that had lost
# its access point (DRT-1231), and with that net's wires taken up it kept
# 471 markers through two iterations. The typical clock slew is therefore
# only reported here.
typical_clock_slews $::env(RESULTS_DIR)/6_1_fill.odb $spef_file $clock_slew_aim

if {!$violations} {
  return
}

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
# The final report's session has no routing layers of its own.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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

# Route the changed nets. The router can stop on a pin of an untouched net
# that has lost its access point (DRT-1231, seen on a scan enable pin in run
# mcr_lane_clock_3). The wires of each such net are taken up as well, and
# the router runs again on its stored guides; in that run it did not
# converge.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_repair_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt >= 4} {
    error "final_repair: detailed routing failed on attempt $attempt: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "final_repair: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "final_repair: attempt $attempt stopped at $pin, wires of [$net getName] taken up"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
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
typical_clock_slews $repaired_db $spef_file $clock_slew_aim
