# Lookup stage slack

set odb $::env(LOOKUP_ODB)
set sdc constraints/mcr_lane.sdc

# read the slow corner, the database and the constraints
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib [glob $lib_dir/fakeregfile_*.lib] {
  read_liberty $lib
}
read_db $odb
read_sdc $sdc
if {![llength [sta::all_clocks]]} {
  puts "lookup_slack: FAIL no clock after reading $sdc"
  exit 1
}

# Estimate wires from placement, or leave them out at synthesis.
set placed [expr {[llength [[ord::get_db_block] getRows]] > 0 && [string match *place* [file tail $odb]]}]
if {$placed} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

proc capture_report {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

# report the stage from the L6 register, the replay entry and the slot states
set patterns {u_cache.stage_base* u_cache.stage_upper* u_cache.stage_valid* u_cache.replay_base*
              u_cache.replay_upper* u_cache.replay_select* u_cache.replay_valid* u_cache.replay_retry*
              u_cache.slot_valid* u_cache.slot_pending* u_cache.g_phase_tag*}
set starts {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend starts $cell
      break
    }
  }
}
puts "lookup_slack: [file tail $odb], [llength $starts] start registers, placement parasitics $placed"
report_checks -from $starts -path_delay max -fields {slew cap fanout}
set ends [capture_report {report_checks -from $starts -path_delay max -format end -group_path_count 12}]
puts $ends
set worst ""
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
    set worst [list $endpoint $slack]
    break
  }
}
if {$worst eq ""} {
  puts "lookup_slack: FAIL no path from the lookup's start registers"
  exit 1
}
puts [format "lookup_slack: worst slack %.1f ps at the slow corner, OCV and uncertainty of the constraints, to %s" [lindex $worst 1] [lindex $worst 0]]
