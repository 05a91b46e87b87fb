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

# A leaf whose registers stand on both sides of a bank pair detours around
# it (mcr_lane_clock_2: 67.4 ps at the typical corner on one such leaf).
# Every register of such a leaf that lies nearer another leaf buffer of the
# same parent net moves to that buffer, which is at the same depth of the
# tree, so its arrival changes only by the wire.
proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc gap {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc leaf_buffer {inst} {
  # a clock buffer whose output drives no buffer and no macro
  if {![string match BUFx* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([string match BUFx* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock])} {
      return 0
    }
  }
  return 1
}
set clock_moves {}
set leaves {}
foreach item [typical_clock_slews $::env(RESULTS_DIR)/6_1_fill.odb $spef_file $clock_slew_aim] {
  set pin [lindex $item 0]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps the brackets of bus registers escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "final_repair: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![leaf_buffer [$driver getInst]]} {
    error "final_repair: $pin is over the clock slew aim and not on a leaf buffer"
  }
  dict set leaves [$net getName] [$driver getInst]
}
dict for {name leaf} $leaves {
  set parent [[$leaf findITerm A] getNet]
  set siblings {}
  foreach iterm [$parent getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && $other ne $leaf && [leaf_buffer $other]} {
      lappend siblings $other
    }
  }
  set moved 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set sink [$iterm getInst]
    set best $leaf
    set best_gap [gap $sink $leaf]
    foreach other $siblings {
      if {[gap $sink $other] < $best_gap - 2.0} {
        set best $other
        set best_gap [gap $sink $other]
      }
    }
    if {$best ne $leaf} {
      lappend clock_moves [list $iterm [[$best findITerm Y] getNet]]
      incr moved
    }
  }
  puts "final_repair: leaf $name of [$leaf getName]: $moved registers move to a nearer leaf of [$parent getName]"
  if {!$moved} {
    error "final_repair: leaf $name is over the clock slew aim and has no nearer leaf buffer to take its registers"
  }
}

if {!$violations && ![llength $clock_moves]} {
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

# repair slew with margin on the extracted nets, and move the clock sinks
# The final report's session has no routing layers set, and the router then
# took M1 for the rerouted nets (152 M1 spacing markers, mcr_lane_clock_3).
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
if {$violations} {
  repair_design -slew_margin 10 -verbose
}
set clock_nets {}
foreach move $clock_moves {
  lassign $move iterm net
  dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
  dict set clock_nets [$net getName] $net
  puts "final_repair: [[$iterm getInst] getName] from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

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
set changed [dict merge $changed $clock_nets]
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
# the router runs again on its stored guides.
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
