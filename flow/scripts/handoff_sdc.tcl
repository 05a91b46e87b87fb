# Hand-off constraints of one mode

set odb_file $::env(HANDOFF_ODB)
set sdc_file $::env(HANDOFF_SDC)
set step $::env(HANDOFF_SDC_STEP)
set platform $::env(PLATFORM_DIR)
if {$step ni {write check}} {
  utl::error FLW 831 "handoff-sdc: unknown step $step, expected write or check"
}
puts "handoff-sdc: $step $sdc_file on $odb_file"

# read the final database and the slow corner's Liberty
read_db $odb_file
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $name $flavour SS]
  }
}
lappend libraries {*}[glob $platform/lib/NLDM/fakeregfile_*.lib]
if {[info exists ::env(HANDOFF_LIBERTY)]} {
  lappend libraries {*}$::env(HANDOFF_LIBERTY)
}
foreach library $libraries {
  if {![file exists $library]} {
    utl::error FLW 832 "handoff-sdc: no Liberty at $library"
  }
  read_liberty $library
}

if {$step eq "write"} {
  set out_file $::env(HANDOFF_OUT)
  set sdc_mode $::env(SIGNOFF_MODE)
  if {$sdc_mode ni {func shift}} {
    utl::error FLW 833 "handoff-sdc: SIGNOFF_MODE is $sdc_mode, expected func or shift"
  }

  # The flow's mode wins over SIGNOFF_MODE in both SDCs, so drop it.
  unset -nocomplain ::env(MCR_FLOW_MODE)

  # Read the routed parasitics first, so that the port budgets take their
  # reference register on the routed tree.
  set spef_file [file rootname $odb_file].spef
  if {![file exists $spef_file]} {
    utl::error FLW 834 "handoff-sdc: no parasitics at $spef_file"
  }
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  file mkdir [file dirname $out_file]
  write_sdc -no_timestamp $out_file
  puts "handoff-sdc: wrote $out_file in mode $sdc_mode, clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
  exit
}

# refuse a missing file and a sourced helper
if {![file exists $sdc_file]} {
  utl::error FLW 835 "handoff-sdc: no constraints at $sdc_file"
}
set handle [open $sdc_file]
set text [read $handle]
close $handle
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  if {[regexp {^\s*source\s} $line]} {
    utl::error FLW 836 "handoff-sdc: $sdc_file line $line_number sources a file: $line"
  }
}

# Read the file, write it again and compare the lines in sorted order,
# because write_sdc lists the derated library cells in no fixed order. A
# constraint that was dropped or changed on reading shows as a difference.
if {[catch {read_sdc $sdc_file} message]} {
  utl::error FLW 837 "handoff-sdc: $sdc_file does not read: $message"
}
if {![llength [all_clocks]]} {
  utl::error FLW 838 "handoff-sdc: $sdc_file defines no clock"
}
set again /tmp/handoff_sdc_[pid].sdc
write_sdc -no_timestamp $again
set handle [open $again]
set again_text [read $handle]
close $handle
file delete $again
set original [lsort [split $text "\n"]]
set written [lsort [split $again_text "\n"]]
if {$original ne $written} {
  foreach line $original {
    if {[set index [lsearch -exact $written $line]] < 0} {
      utl::error FLW 839 "handoff-sdc: $sdc_file loses on reading: $line"
    }
    set written [lreplace $written $index $index]
  }
  utl::error FLW 840 "handoff-sdc: $sdc_file gains on reading: [lindex $written 0]"
}

# Every port must be constrained. Only the ports in HANDOFF_UNTIMED_INPUTS
# may go without an input delay (the resets, bounded by set_max_delay).
set allowed {}
if {[info exists ::env(HANDOFF_UNTIMED_INPUTS)]} {
  set allowed $::env(HANDOFF_UNTIMED_INPUTS)
}
with_output_to_variable report {check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops}
set warning ""
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Warning: There are \d+ input ports missing set_input_delay} $line]} {
    set warning inputs
  } elseif {[regexp {^\S} $line]} {
    utl::error FLW 841 "handoff-sdc: check_setup on $sdc_file: $line"
  } elseif {$warning ne "inputs" || [string trim $line] ni $allowed} {
    utl::error FLW 842 "handoff-sdc: check_setup on $sdc_file, no input delay on [string trim $line]"
  }
}
puts "handoff-sdc: $sdc_file reads back unchanged, $line_number lines,\
  clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
