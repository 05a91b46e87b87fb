# Placed lane checks

set odb build/mcr_lane/results/asap7/mcr_lane/base/3_place.odb
if {[info exists ::env(LANE_PLACED_ODB)]} {
  set odb $::env(LANE_PLACED_ODB)
}
set sdc constraints/mcr_lane.sdc
if {[info exists ::env(LANE_SDC)]} {
  set sdc $::env(LANE_SDC)
}
set flow_logs [file join [file dirname [file dirname [file dirname [file dirname [file dirname $odb]]]]] \
  logs asap7 mcr_lane base]

# Run a script and return its printed report. The error of a failed
# script is kept in ::captured_error, since with_output_to_variable would
# swallow it.
proc capture {script} {
  sta::redirect_string_begin
  set ::captured_error ""
  if {[catch {uplevel 1 $script} message]} {
    set ::captured_error $message
  }
  return [sta::redirect_string_end]
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_placed: FAIL $message"
}

# Read the slow-corner Liberty of every threshold voltage and of the
# macros before the database, so that every instance links to its cell.
if {![file exists $odb]} {
  puts "check_placed: FAIL no placed database at $odb"
  exit 1
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*] {
      if {![string match *FAKE* $lib]} {
        read_liberty $lib
      }
    }
  }
}
foreach lib [glob $lib_dir/fakeregfile_*.lib] {
  read_liberty $lib
}

# read the placed database
puts "check_placed: reading $odb"
read_db $odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Any object query in the SDC that matches nothing is an error here, not a
# warning that scrolls past.
namespace eval ::strict {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict::COMMAND {*}$args]
    if {"-quiet" ni $args && [llength $found] == 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# read the constraints
puts "check_placed: reading $sdc"
set sdc_text [capture {read_sdc $sdc}]
puts $sdc_text
if {$::captured_error ne ""} {
  fail "constraint matches nothing or is wrong in $sdc: $::captured_error"
}
if {![llength [sta::all_clocks]]} {
  fail "no clock after reading $sdc"
}
foreach line [split $sdc_text "\n"] {
  if {[regexp {STA-\d+.*'[^']+' not found} $line]} {
    fail "constraint names a missing object: $line"
  }
}

# Check the flow logs for names that matched nothing. Only messages that
# quote a name count, because the Liberty warnings about missing timing
# groups also say "not found".
foreach log [lsort [glob -nocomplain $flow_logs/2_*.log $flow_logs/3_*.log]] {
  if {[string match *3_9_check_placed* $log]} {
    continue
  }
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {STA-\d+.*'[^']+' not found} $line]} {
      fail "[file tail $log]: $line"
    }
  }
  close $channel
}

# check for unconstrained endpoints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set setup_text [capture {check_setup -verbose -unconstrained_endpoints -no_clock -loops}]
puts $setup_text
foreach line [split $setup_text "\n"] {
  if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $line]} {
    fail "check_setup: $line"
  }
}
# check the macros: placed, inside the core, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER PLACED}} {
    fail "macro $name is not placed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid of $grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# check the standard cells
if {[catch {check_placement -verbose} placement_error]} {
  fail "check_placement: $placement_error"
}

# check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies unconnected supply pins in all"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no $net net"
    continue
  }
  if {[catch {check_power_grid -net $net} grid_error]} {
    fail "check_power_grid $net: $grid_error"
  }
}

# report the placed figures
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [$box getDX] * [$box getDY] / double($unit * $unit)}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($unit * $unit)}]
set free_area [expr {$core_area - $macro_area - $blocked}]
puts [format "check_placed: %d cells, %d taps, SLVT %.1f%% of cells" $cells $taps [expr {100.0 * $slvt / max($cells, 1)}]]
puts [format "check_placed: cell area %.1f um2 incl. taps, core %.1f um2, macros %.1f um2, blockages %.1f um2" \
  $cell_area $core_area $macro_area $blocked]
puts [format "check_placed: utilization %.1f%% of the core less macros and blockages" [expr {100.0 * $cell_area / $free_area}]]
puts [format "check_placed: setup WNS %.1f ps, TNS %.1f ps at the slow corner (placement parasitics)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay max -format end -group_path_count 10

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: PASS"
