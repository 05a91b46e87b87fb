# Top routing fix after the repair

# Reads 5_5_repaired.odb, the database that the routed repair wrote, and
# writes 5_route.odb. With no routing marker and no timing miss left the
# database passes unchanged.

source $::env(SCRIPTS_DIR)/load.tcl

set start_time [clock milliseconds]
proc report_step {name} {
  global start_time
  puts [format "route_fix: %s after %.1f s" $name [expr {([clock milliseconds] - $start_time) / 1000.0}]]
}

load_design 5_5_repaired.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# read the markers that the repair left
set report_file $::env(REPORTS_DIR)/5_4_repair_drc.rpt
if {![file exists $report_file]} {
  error "route_fix: no marker report $report_file"
}
set report [open $report_file]
set text [read $report]
close $report
set number {([-0-9.]+)}
set markers {}
foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline \
    "violation type: (\[^\n\]*)\n\\s*srcs: (\[^\n\]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text] {
  lappend markers [list $type $sources $x0 $y0 $x1 $y1 $layer]
}
set kept [regexp -all {violation type:} $text]
if {$kept != [llength $markers]} {
  error "route_fix: read [llength $markers] of $kept markers in $report_file"
}
puts "route_fix: [llength $markers] markers left by the repair"

# Extract in a session of its own and read the result at each corner.
# Extraction in this session would drop the router's patches.
proc read_routed_parasitics {db_file spef_file} {
  set script [file rootname $spef_file].tcl
  set file [open $script w]
  puts $file "read_db $db_file"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef_file"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef_file
  }
}

# report each corner and return the misses
proc timing_misses {label} {
  set misses {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    puts [format "route_fix: %s corner=%s setup_wns_ns=%.4f hold_wns_ns=%.4f" $label $corner $setup $hold]
    if {$setup < 0} {
      lappend misses setup
    }
    if {$hold < 0} {
      lappend misses hold
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "route_fix: $label max_slew_violations=$slew max_cap_violations=$capacitance"
  if {$slew || $capacitance} {
    lappend misses electrical
  }
  return [lsort -unique $misses]
}

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
read_routed_parasitics $::env(RESULTS_DIR)/5_5_repaired.odb $::env(OBJECTS_DIR)/5_5_repaired.spef
set misses [timing_misses before]
report_step "timing before the fix"
if {![llength $markers] && ![llength $misses]} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  puts "route_fix: database passed on unchanged"
  exit
}

# The supply straps above the lanes are M7, and a lane takes M1 to M6, so
# a net that crosses a lane runs on one M7 track for the whole span. The
# router put a pass-through bit on the track beside a VSS strap over lane 1
# and kept the spacing marker through 64 iterations (net1016 of
# mcr_route_10), and again with the net's cells moved 1 um away. Block that
# track along the marker, so that the net takes another one.
set track_width [[[ord::get_db_tech] findLayer M7] getWidth]
set moved {}
foreach marker $markers {
  lassign $marker type sources x0 y0 x1 y1 layer
  if {$layer ne "M7" || ![regexp {net:(VDD|VSS)} $sources]} continue
  set box_x0 [expr {round($x0 * $dbu)}]
  set box_x1 [expr {round($x1 * $dbu)}]
  regexp {net:(VDD|VSS)} $sources match supply
  set strap_side {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M7"} continue
      if {abs([$shape xMin] - $box_x1) <= 2} {
        set strap_side east
      } elseif {abs([$shape xMax] - $box_x0) <= 2} {
        set strap_side west
      }
    }
  }
  if {$strap_side eq "east"} {
    set box_x0 [expr {$box_x0 - $track_width}]
  } elseif {$strap_side eq "west"} {
    set box_x1 [expr {$box_x1 + $track_width}]
  } else {
    error "route_fix: no $supply strap on M7 beside the marker at ($x0, $y0)"
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    $box_x0 [expr {round($y0 * $dbu)}] $box_x1 [expr {round($y1 * $dbu)}]
  puts "route_fix: M7 track blocked from [expr {$box_x0 / double($dbu)}] to $x1 um, $y0 to $y1 um, beside the strap of the marker on [string trim $sources]"
}

# Record every cell, then repair the few slew and hold misses that the
# routed database keeps. The clock leaves stay as the tree left them: in
# mcr_route_10 the repair's new leaf drivers were routed around the spine
# over up to 576 um and clocked their registers 400 ps late.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {"electrical" in $misses} {
  report_check_types -max_slew -max_capacitance -violators
  # The repair has no wire estimate of its own here (EST-0027). With no
  # margin it inserted three buffers in four nets and left five pins of the
  # scan enable net in the east arm (89 loads, 122 fF on a BUFx24) 1.8 to
  # 4.8 ps over the 320 ps limit at the fast corner (run mcr_route_12), so
  # it repairs to 20% under the limit here.
  set ::env(SLEW_MARGIN) 20
  set small_buffers [get_lib_cells {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7*}]
  set_dont_use $small_buffers
  repair_design_helper
  unset_dont_use $small_buffers
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
if {"hold" in $misses} {
  foreach corner [sta::scenes] {
    report_checks -path_delay min -corner $corner -format end -group_path_count 10
  }
  source $::env(FLOW_HOLD_BUFFERS)
  unset_dont_use [hold_buffer_cells]
  repair_timing -hold -setup_margin 0 -hold_margin [sta::time_sta_ui 3e-12] -verbose
  set_dont_use [hold_buffer_cells]
}

# Repair setup by sizing and threshold swaps only, so that the changed
# cells stay few and in place. On mcr_route_12 the routed wires of the
# grid sequencer's parity select, a five-level buffer tree to 290 broadcast
# control registers, left -22.3 ps at the slow corner.
if {"setup" in $misses} {
  foreach corner [sta::scenes] {
    report_checks -path_delay max -corner $corner -format end -group_path_count 10
  }
  repair_timing -setup -setup_margin [sta::time_sta_ui 3e-12] -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    if {$inst ni $moved} {
      lappend moved $inst
    }
  }
}
puts "route_fix: [llength $moved] cells new, resized or moved"

# legalize those cells with every other cell held
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_step "legalization of [llength $moved] cells"

# Free the nets of the moved cells, the nets at each marker and the nets on
# every cell pin within 1.5 um of one.
set freed {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set freed [$net getName] 1
    }
  }
}
set reach [expr {round(1.5 * $dbu)}]
foreach marker $markers {
  lassign $marker type sources x0 y0 x1 y1 layer
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    dict set freed [string map {\\ {}} $name] 1
  }
  set box_x0 [expr {round($x0 * $dbu) - $reach}]
  set box_y0 [expr {round($y0 * $dbu) - $reach}]
  set box_x1 [expr {round($x1 * $dbu) + $reach}]
  set box_y1 [expr {round($y1 * $dbu) + $reach}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $box_x0 || [$box xMin] > $box_x1 || [$box yMax] < $box_y0 || [$box yMin] > $box_y1
        || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set freed [$net getName] 1
      }
    }
  }
}
set count 0
foreach name [dict keys $freed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr count
}
puts "route_fix: $count nets freed"

# Free the untouched nets that end on a gcell line inside a pin, whose
# access point the router's first passes miss (DRT-1231 on a scan enable
# pin of the miss arbiter in mcr_route_12).
# The pass-through's port nets keep the tracks that they were routed on.
source $::env(MCR_ROOT)/flow/scripts/gcell_edge_nets.tcl
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[string match bus_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set port_nets [[$bterm getNet] getName] 1
  }
}
set edge_nets [free_gcell_edge_nets $block $port_nets]
puts "route_fix: [llength $edge_nets] untouched nets end on a gcell line inside a pin, their wires freed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_5_fix.rpt
report_step "global route"

# Route with the flow's settings and up to 20 iterations: the repair's ten
# left the markers of a cell cluster that the first routing had cleared by
# its twelfth.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_fix_drc.rpt -droute_end_iter 20 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "route_fix: $violations routing violations after the fix"
if {![design_is_routed]} {
  error "route_fix: nets left unrouted after the fix"
}
report_step "detailed route"

# fill, connect and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
report_step "write"

# time the written database
read_routed_parasitics $::env(RESULTS_DIR)/5_route.odb $::env(OBJECTS_DIR)/5_5_fixed.spef
set misses [timing_misses after]
if {[llength $misses]} {
  puts "route_fix: still missing [join $misses {, }] after the fix"
}
report_step "timing after the fix"
