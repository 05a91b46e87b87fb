# Top timing repair on the routed database

# Reads 5_4_routed.odb, the database as the router left it, and writes
# 5_route.odb. The database passes unchanged when every corner meets its
# margins and no clock leaf is late, or when ROUTE_REPAIR_SKIP is 1; the
# repair is otherwise an incremental ECO.

source $::env(SCRIPTS_DIR)/load.tcl

# time each step
set start_time [clock milliseconds]
set step_time $start_time
proc report_step {name} {
  global step_time
  set now [clock milliseconds]
  puts [format "route_repair: %s took %.1f s" $name [expr {($now - $step_time) / 1000.0}]]
  set step_time $now
}

# load the routed database
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
report_step load

# The written SDC already holds the port budgets against the registers'
# mean clock arrival after the tree, with reference pins. Sourcing the
# constraints again would replace those input delays, which OpenSTA cannot
# do safely, so they are kept as written.

# check that every corner has a view of every macro
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macros} {
    lappend macros [$master getName]
  }
}
set scenes [sta::scenes]
foreach corner $::env(CORNERS) {
  if {$corner ni $scenes} {
    error "route_repair: corner $corner is not loaded (loaded: $scenes)"
  }
  set files {}
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[file extension $file] ne ".gz"} {
      lappend files $file
    }
  }
  foreach macro $macros {
    if {[catch {exec grep -l -E "cell *\\( *\"?$macro\"? *\\)" {*}$files}]} {
      error "route_repair: no Liberty view of $macro at corner $corner"
    }
  }
  puts "route_repair: corner $corner has views of [llength $macros] macro masters"
}

# Read the margins in ns. A repair starts when a corner's slack falls
# under ROUTE_REPAIR_SETUP_MARGIN or ROUTE_REPAIR_HOLD_MARGIN (default 0,
# the constraints' own uncertainty stands), and then repairs to that margin
# plus ROUTE_REPAIR_SETUP_EXTRA (default 0.010 ns) or
# ROUTE_REPAIR_HOLD_EXTRA (default 0.005 ns). With 5 ps of setup, a scan
# output that the repair had met missed by 2.4 ps once routed again; 10 ps
# of hold took 106 hold buffers and 5,016 neighbouring nets into the repair.
set setup_margin [expr {[env_var_exists_and_non_empty ROUTE_REPAIR_SETUP_MARGIN] ?
  $::env(ROUTE_REPAIR_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[env_var_exists_and_non_empty ROUTE_REPAIR_HOLD_MARGIN] ?
  $::env(ROUTE_REPAIR_HOLD_MARGIN) : 0.0}]
set setup_extra [expr {[env_var_exists_and_non_empty ROUTE_REPAIR_SETUP_EXTRA] ?
  $::env(ROUTE_REPAIR_SETUP_EXTRA) : 0.010}]
set hold_extra [expr {[env_var_exists_and_non_empty ROUTE_REPAIR_HOLD_EXTRA] ?
  $::env(ROUTE_REPAIR_HOLD_EXTRA) : 0.005}]
set setup_margin_user [sta::time_sta_ui [expr {($setup_margin + $setup_extra) * 1e-9}]]
set hold_margin_user [sta::time_sta_ui [expr {($hold_margin + $hold_extra) * 1e-9}]]
puts [format "route_repair: repair below setup %.4f ns, hold %.4f ns; repair to %g and %g in the library's time unit" \
  $setup_margin $hold_margin $setup_margin_user $hold_margin_user]

# Extract in an openroad session of its own and read the result at each
# corner. Extraction in this session would drop the router's patches from
# the database that is written afterwards.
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

# Print one line per corner and one for the electrical checks, and return
# the misses against the margins.
proc report_timing_state {label setup_margin hold_margin} {
  set misses {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup_wns [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold_wns [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    puts [format "route_repair: %s corner=%s setup_wns_ns=%.4f setup_tns_ns=%.4f hold_wns_ns=%.4f hold_tns_ns=%.4f" \
      $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < $setup_margin} {
      lappend misses setup
    }
    if {$hold_wns < $hold_margin} {
      lappend misses hold
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "route_repair: $label max_slew_violations=$slew max_cap_violations=$capacitance"
  if {$slew || $capacitance} {
    lappend misses electrical
  }
  return [lsort -unique $misses]
}

# Find the clock leaves whose registers are clocked late. A leaf far from
# its parent takes that wire's delay on top of the tree's. In run
# mcr_route_6 the only leaf at the west end of the arm, which clocks the fill
# master's response registers and the core reset synchronizer (port
# registers all), hung 135 um from its parent at the spine, and clocked them
# 84 ps after the mean against a port skew limit of 46.9 ps.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_buffer {inst} {
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  return [expr {$signal_pins == 2 && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inst_distance {first second} {
  lassign [inst_centre $first] x0 y0
  lassign [inst_centre $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Return the buffers from a leaf's parent up to the clock port.
proc clock_ancestors {leaf} {
  set ancestors {}
  set inst $leaf
  while {1} {
    set driver [clock_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![clock_buffer $inst]} break
    lappend ancestors $inst
  }
  return $ancestors
}

# Plan a new driver for each late leaf that lies far from its parent: a
# buffer of the leaf's own master beside an earlier ancestor, so that the
# tree above sees one more input pin and no wire. The ancestor chosen is the
# one whose output, with the buffer and the wire to the leaf scaled as the
# square of its length, brings the leaf's registers nearest the mean arrival
# of their clock's registers without bringing them ahead of it. The port
# budgets refer to that mean, so a port register clocked early loses setup
# on its input paths: in a trial on mcr_route_6 the leaf was driven from the
# tree's root buffer, its registers came 51 ps ahead of the mean (29 ps more
# than predicted), and the fill master's response inputs missed setup by
# 34 ps.
proc plan_clock_leaves {late_limit reach} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [clock_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
    dict lappend leaves [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  set block [ord::get_db_block]
  set root_arrivals {}
  set leaf_roots {}
  dict for {name arrivals} $leaves {
    set leaf [$block findInst $name]
    set ancestors [clock_ancestors $leaf]
    set top [expr {[llength $ancestors] ? [lindex $ancestors end] : $leaf}]
    set root [[[$top findITerm A] getNet] getName]
    dict set leaf_roots $name $root
    dict lappend root_arrivals $root {*}$arrivals
  }
  set plans {}
  dict for {name arrivals} $leaves {
    set root [dict get $leaf_roots $name]
    set all [dict get $root_arrivals $root]
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set sink [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    if {$sink - $mean <= $late_limit} continue
    set leaf [$block findInst $name]
    set ancestors [clock_ancestors $leaf]
    if {[llength $ancestors] < 2} continue
    set parent [lindex $ancestors 0]
    set parent_distance [inst_distance $parent $leaf]
    if {$parent_distance <= $reach} continue
    set wire [expr {[pin_arrival $leaf A] - [pin_arrival $parent Y]}]
    set buffer [expr {[pin_arrival $leaf Y] - [pin_arrival $leaf A]}]
    set below [expr {$sink - [pin_arrival $leaf A]}]
    set best ""
    set best_error [expr {$sink - $mean}]
    foreach ancestor [lrange $ancestors 1 end] {
      set scale [expr {[inst_distance $ancestor $leaf] / $parent_distance}]
      set predicted [expr {[pin_arrival $ancestor Y] + $buffer + $wire * $scale * $scale + $below}]
      if {$predicted >= $mean && $predicted - $mean < $best_error} {
        set best $ancestor
        set best_error [expr {abs($predicted - $mean)}]
        set best_predicted $predicted
      }
    }
    puts [format "route_repair: clock leaf %s, %d registers at %.1f against the mean of %.1f on %s, %.0f um from its parent %s" \
      $name [llength $arrivals] $sink $mean $root $parent_distance [$parent getName]]
    if {$best eq "" || $best_error > $sink - $mean - [sta::time_sta_ui 10e-12]} {
      puts "route_repair: clock leaf $name has no better driver"
      continue
    }
    puts [format "route_repair: clock leaf %s planned from a buffer beside %s, registers at %.1f expected" \
      $name [$best getName] $best_predicted]
    lappend plans $leaf $best
  }
  return $plans
}

# time the database as routed
read_routed_parasitics $::env(RESULTS_DIR)/5_4_routed.odb $::env(OBJECTS_DIR)/5_4_routed.spef
report_step "extraction before repair"
set misses [report_timing_state before $setup_margin $hold_margin]
set clock_late [sta::time_sta_ui [expr {([env_var_exists_and_non_empty ROUTE_REPAIR_CLOCK_LATE] ?
  $::env(ROUTE_REPAIR_CLOCK_LATE) : 0.035) * 1e-9}]]
set clock_reach [expr {[env_var_exists_and_non_empty ROUTE_REPAIR_CLOCK_REACH] ?
  $::env(ROUTE_REPAIR_CLOCK_REACH) : 80}]
set clock_plans [plan_clock_leaves $clock_late $clock_reach]
if {[llength $clock_plans]} {
  lappend misses clock
}
report_step "timing before repair"

# pass the database on unchanged when nothing misses or when told to
if {![llength $misses]} {
  puts "route_repair: timing meets the margins at every corner, database passed on unchanged"
  write_db $::env(RESULTS_DIR)/5_route.odb
  report_step "write"
  exit 0
}
if {[env_var_equals ROUTE_REPAIR_SKIP 1]} {
  puts "route_repair: ROUTE_REPAIR_SKIP is 1, database passed on unchanged with [join $misses {, }] missed"
  write_db $::env(RESULTS_DIR)/5_route.odb
  report_step "write"
  exit 0
}
puts "route_repair: repairing [join $misses {, }]"

# Keep the pass-through out of the repair. In run mcr_route_5 three of its
# bits, routed again beside repaired cells, took bus_clk setup from +133 ps
# to -33.5 ps. Its nets run from the bus ports through port buffers and the
# two register stages.
set pass_nets {}
set pass_insts {}
foreach port [get_ports {bus_in_* bus_out_*}] {
  set net [$block findNet [get_full_name $port]]
  if {$net ne "NULL"} {
    dict set pass_nets [$net getName] $net
  }
}
set frontier [dict values $pass_nets]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set pins {}
      if {[string match u_bus_pipe.* $name]} {
        set pins {D Q QN}
      } elseif {[llength [[$inst getMaster] getMTerms]] <= 4 &&
                [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
        set pins {A Y}
      }
      if {[llength $pins]} {
        dict set pass_insts $name 1
      }
      foreach pin $pins {
        set other [$inst findITerm $pin]
        if {$other eq "NULL"} continue
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [dict exists $pass_nets [$other_net getName]]} continue
        dict set pass_nets [$other_net getName] $other_net
        lappend next $other_net
      }
    }
  }
  set frontier $next
}
foreach name [dict keys $pass_nets] {
  set_dont_touch [get_nets $name]
}
foreach name [dict keys $pass_insts] {
  set_dont_touch [get_cells $name]
}
puts "route_repair: [dict size $pass_nets] pass-through nets and [dict size $pass_insts] cells kept as routed"

if {"electrical" in $misses} {
  report_check_types -max_slew -max_capacitance -violators
}
foreach corner [sta::scenes] {
  report_checks -path_delay min -corner $corner -format end -group_path_count 10
}

# Describe an instance by master, place and the net on each pin, so that
# new, moved, resized and reconnected cells can be told apart.
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}

# record the routed cells and the filler masters
set fillers {}
set routed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    if {[$master getName] ni $fillers} {
      lappend fillers [$master getName]
    }
    continue
  }
  dict set routed [$inst getName] [instance_state $inst]
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  set fillers $::env(FILL_CELLS)
}
puts "route_repair: [dict size $routed] cells recorded, fill with $fillers"
report_step "record"

# repair slew, setup and hold
remove_fillers
global_route -start_incremental
# Keep the small buffers out of the slew repair. On the band trial
# (mcr_band_4) it put a BUFx2 on the port net of bus_in_valid, whose
# port buffer then missed setup by 173 ps.
if {"electrical" in $misses} {
  set small_buffers [get_lib_cells {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7*}]
  set_dont_use $small_buffers
  repair_design_helper
  unset_dont_use $small_buffers
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
if {"setup" in $misses} {
  repair_timing -setup -setup_margin $setup_margin_user -verbose
}
if {"hold" in $misses} {
  repair_timing -hold -setup_margin $setup_margin_user -hold_margin $hold_margin_user -verbose
}

# drive each late clock leaf from a new buffer beside its planned ancestor
set moved_leaves {}
foreach {leaf ancestor} $clock_plans {
  set name "clkbuf_leaf_drive_[llength $moved_leaves]"
  set driver [odb::dbInst_create $block [$leaf getMaster] $name]
  set location [$ancestor getLocation]
  $driver setLocation [lindex $location 0] [lindex $location 1]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_leaf_drive_[llength $moved_leaves]"]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$ancestor findITerm Y] getNet]
  [$driver findITerm Y] connect $net
  set input [$leaf findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $net
  puts "route_repair: clock leaf [$leaf getName] moved from [$old_net getName] to $name beside [$ancestor getName]"
  lappend moved_leaves $leaf
}
report_step "repair"

# Lock every cell that keeps its master, so that legalizing moves only the
# new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "route_repair: [llength $locked] cells held in place"
report_step "legalization"

# collect the nets of new, moved, resized, reconnected and removed cells
set touched {}
set changed 0
set changed_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set state [instance_state $inst]
  if {[dict exists $routed $name]} {
    set before [dict get $routed $name]
    dict unset routed $name
    if {$before eq $state} continue
    foreach {pin net} [lindex $before end] {
      dict set touched $net 1
    }
  }
  foreach {pin net} [lindex $state end] {
    dict set touched $net 1
  }
  lappend changed_insts $inst
  incr changed
}
dict for {name before} $routed {
  foreach {pin net} [lindex $before end] {
    dict set touched $net 1
  }
}
puts "route_repair: $changed cells new or changed, [dict size $routed] removed"

# Route the nets of the cells beside each new or changed cell again too.
# A new neighbour changes a cell's pin access, and the router stopped on a
# scan flop's SE pin next to a repair buffer whose net was not touched
# (DRT-1231 in run mcr_route_4).
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set neighbours 0
foreach inst $changed_insts {
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_h}] [$box yMin] [expr {[$box yMin] + $row_h}]] {
    if {![dict exists $rows $y]} continue
    foreach other [dict get $rows $y] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]] &&
            ![dict exists $pass_nets [$net getName]]} {
          dict set touched [$net getName] 1
          incr neighbours
        }
      }
    }
  }
}
puts "route_repair: $neighbours nets of neighbouring cells added"

# Destroy the wires of the touched nets, so that only they are routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "route_repair: $rerouted nets to route again"

# Free the untouched nets that end on a gcell line inside a pin. The first
# routing of mcr_route_9's repair stopped on DRT-1231 at
# u_fill_master.addr[25] SE. The pass-through keeps its wires.
source $::env(MCR_ROOT)/flow/scripts/gcell_edge_nets.tcl
set edge_nets [free_gcell_edge_nets $block [dict merge $touched $pass_nets]]
puts "route_repair: [llength $edge_nets] untouched nets end on a gcell line inside a pin, their wires freed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_repair.rpt
report_step "global route"

# route in detail with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# End after ten iterations. On the trial of mcr_band_6 the router was down
# to its last marker by the eighth, and kept it for the remaining 56.
set end_iteration 10
if {[env_var_exists_and_non_empty ROUTE_REPAIR_END_ITERATION]} {
  set end_iteration $::env(ROUTE_REPAIR_END_ITERATION)
}
lappend route_args -droute_end_iter $end_iteration
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt $route_args -verbose 1]

# Route again after freeing the nets of any pin that still loses its access
# point (DRT-1231).
proc route_with_access_retry {block route_args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || ![llength $pins]} {
      error "route_repair: detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "route_repair: no instance for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "route_repair: route attempt $attempt lost access on [expr {[llength $pins] / 2}] pins, their nets freed"
  }
}
route_with_access_retry $block $route_args
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iteration 0
  while {$iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log
report_step "detailed route"

# Stop on an open net. A marker that the router keeps is written with the
# database and left to sign-off's routing check, which fails on it. On a
# trial of mcr_band_6 the repair's routing kept the store macro marker of
# the routed database, even with the nets at the marker routed again from
# fresh wires.
set violations [detailed_route_num_drvs]
puts "route_repair: $violations routing violations after the repair"

# Free the nets at each marker that the router keeps, with every net on a
# cell pin within 1.5 um of it, and route again. The repair of mcr_route_9 kept
# four shorts in the channel between the east lanes, down from 17 in its
# last four iterations.
set dbu [$block getDbUnitsPerMicron]
set marker_reach [expr {round(1.5 * $dbu)}]
for {set round 1} {$round <= 2 && $violations} {incr round} {
  set report [open $::env(REPORTS_DIR)/5_4_repair_drc.rpt]
  set text [read $report]
  close $report
  # A pass-through net at a marker is freed too, its neighbours not. In
  # mcr_route_10 a hold buffer of the global-routing repair put a bit's M7
  # wire over a lane beside a VSS strap (a spacing marker 103 um long).
  set freed {}
  set marked {}
  foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {net_match name} [regexp -all -inline {net:(\S+)} $names] {
      dict set freed $name 1
      dict set marked $name 1
    }
  }
  set number {([-0-9.]+)}
  foreach {match x0 y0 x1 y1} [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
    set box_x0 [expr {round($x0 * $dbu) - $marker_reach}]
    set box_y0 [expr {round($y0 * $dbu) - $marker_reach}]
    set box_x1 [expr {round($x1 * $dbu) + $marker_reach}]
    set box_y1 [expr {round($y1 * $dbu) + $marker_reach}]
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
    if {[dict exists $pass_nets $name] && ![dict exists $marked $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  if {!$count} {
    break
  }
  puts "route_repair: marker round $round frees $count nets at $violations markers"
  route_with_access_retry $block $route_args
  set violations [detailed_route_num_drvs]
  puts "route_repair: $violations routing violations after marker round $round"
}
if {![design_is_routed]} {
  error "route_repair: nets left unrouted after the repair"
}
if {$violations} {
  puts "route_repair: WARNING $violations routing violations left, see 5_4_repair_drc.rpt"
}

# Clear the pass-through's dont-touch marks before the supplies are
# connected and the database is written. global_connect skips a dont-touch
# cell, and the first sign-off run of mcr_route_7 found 91 of them with no
# supply.
foreach name [dict keys $pass_nets] {
  unset_dont_touch [get_nets $name]
}
foreach name [dict keys $pass_insts] {
  unset_dont_touch [get_cells $name]
}

# fill, connect and write
filler_placement $fillers
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
report_step "fill and write"

# time the written database
read_routed_parasitics $::env(RESULTS_DIR)/5_route.odb $::env(OBJECTS_DIR)/5_4_repaired.spef
report_step "extraction after repair"
set misses [report_timing_state after $setup_margin $hold_margin]
if {[llength $misses]} {
  puts "route_repair: still missing [join $misses {, }] after the repair"
  foreach corner [sta::scenes] {
    report_checks -path_delay min -corner $corner -format end -group_path_count 10
    report_checks -path_delay max -corner $corner -format end -group_path_count 10
  }
} else {
  puts "route_repair: timing meets the margins at every corner after the repair"
}
foreach leaf $moved_leaves {
  set arrivals {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  puts [format "route_repair: clock leaf %s registers at %.1f after the repair" \
    [$leaf getName] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
}
report_step "timing after repair"
puts [format "route_repair: done in %.1f min" [expr {([clock milliseconds] - $start_time) / 60000.0}]]
