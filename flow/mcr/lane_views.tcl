# Lane timing view and abstract

set odb_file $::env(LANE_ODB)
set sdc_file $::env(LANE_SDC)
set corner $::env(LANE_CORNER)
set out_dir $::env(LANE_VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
puts "lane-views: $corner view from $odb_file"

# read the lane database and one corner's Liberty
read_db $odb_file
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $name $flavour $process]
  }
}
lappend libraries {*}[glob $platform/lib/NLDM/fakeregfile_*.lib]
foreach library $libraries {
  read_liberty $library
}

# Read the lane's constraints without a driving cell on its clock port,
# because write_timing_model would count that cell into every arc.
rename set_driving_cell mcr_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    mcr_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
# Read the project's constraints in mode shift. There scan_en is free and
# timed, so the view holds its setup arc, which the flow's mode drops.
# Every other arc is the same as from the flow's written constraints.
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc_file
rename set_driving_cell {}
rename mcr_set_driving_cell set_driving_cell

# parasitics and clocks by the stage that the database reached
set stage [string index [file tail $odb_file] 0]
set spef_file [file rootname $odb_file].spef
source $platform/setRC.tcl
if {$stage >= 6 && [file exists $spef_file]} {
  read_spef $spef_file
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# write the views
file mkdir $out_dir
write_timing_model -library_name mcr_lane_$corner $out_dir/mcr_lane_$corner.lib
puts "lane-views: wrote $out_dir/mcr_lane_$corner.lib"

# Give each input of the view the standard cells' slew limit. The timing
# model has none, so the top left its nets into the lanes unchecked: 300
# lane pins were over 320 ps at the slow corner, up to 1,035 ps on scan
# inputs (run mcr_route_9). A library default is not applied to inputs.
set cell_library [lindex $libraries 1]
set handle [open $cell_library rb]
zlib push gunzip $handle
set header [read $handle 20000]
close $handle
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> max_transition]} {
  utl::error FLW 814 "no default_max_transition in $cell_library"
}
set view [open $out_dir/mcr_lane_$corner.lib]
set text [read $view]
close $view
set time_unit {time_unit                      : "1ps";}
if {[string first $time_unit $text] < 0} {
  utl::error FLW 815 "no time unit of 1ps in the $corner view"
}
set inputs [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $max_transition;" text]
set view [open $out_dir/mcr_lane_$corner.lib w]
puts -nonewline $view $text
close $view
puts "lane-views: max_transition $max_transition ps on $inputs inputs, from [file tail $cell_library]"

# The view's clock tree paths span the bank macros and clock gates as well
# (132 to 376 ps at the slow corner). The top balances the lane clock
# against the lane registers' mean arrival, which the port registers keep
# to within the port skew limit.
if {$stage >= 4} {
  source /opt/signoff/sdc.tcl
  set mean [mean_clock_arrival [get_full_name [lindex [all_clocks] 0]]]
  set file [open $out_dir/mcr_lane_$corner.latency w]
  puts $file [format "register_clock_mean_ps %.1f" $mean]
  close $file
  puts [format "lane-views: register clock mean %.1f ps at the %s corner" $mean $corner]
}
if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $out_dir/mcr_lane.lef

# Narrow the M6 obstruction to the strip between the pin edge and the core.
# The global router blocks the layer above a block's highest obstruction over
# that obstruction's whole extent, so a lane-wide M6 obstruction took M7 from
# the pass-through. The top obstructs the rest of the lane on M6 itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$core xMin] <= [$die xMin]} {
  utl::error FLW 811 "lane core starts at the die edge, no pin strip to keep"
}
set strip_x [format %.3f [expr {[$core xMin] / double($dbu)}]]
set lef [open $out_dir/mcr_lane.lef]
set text [read $lef]
close $lef
set pattern {(\n    LAYER M6 ;\n     RECT  )(\S+) (\S+) (\S+) (\S+)}
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0 || ![regexp -start $obs_start $pattern $text match prefix x0 y0 x1 y1]} {
  utl::error FLW 812 "no M6 obstruction found in the lane abstract"
}
set text [string map [list $match "$prefix$x0 $y0 $strip_x $y1"] $text]

# Describe each M6 supply strap as pieces 5.4 um long. The static drop
# solver feeds a block's current in at the ends and the centre of each pin
# shape, so a strap drawn as one shape took half of its current at the
# lane's outer edge, 2 um from the nearest top strap (run mcr_band_6). In
# pieces, the current enters along the strap, where the lane's cells draw it.
set piece 5.4
set lines {}
set pin ""
set layer ""
set pieces 0
foreach line [split $text "\n"] {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
    set layer $name
  }
  if {$pin in {VDD VSS} && $layer eq "M6" &&
      [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent rx0 ry0 rx1 ry1] &&
      $rx1 - $rx0 >= 2 * $piece} {
    for {set x $rx0} {$x < $rx1 - 1e-6} {set x [expr {$x + $piece}]} {
      set x_end [expr {min($x + $piece, $rx1)}]
      lappend lines [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $ry0 $x_end $ry1]
      incr pieces
    }
    continue
  }
  lappend lines $line
}
if {!$pieces} {
  utl::error FLW 813 "no M6 supply strap found in the lane abstract"
}
set text [join $lines "\n"]

set lef [open $out_dir/mcr_lane.lef w]
puts -nonewline $lef $text
close $lef
puts "lane-views: wrote $out_dir/mcr_lane.lef, M6 obstruction $x0 to $strip_x um, $pieces supply strap pieces"
