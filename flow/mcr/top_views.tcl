# Top timing view and abstract

set odb_file $::env(TOP_ODB)
set sdc_file $::env(TOP_SDC)
set corner $::env(TOP_CORNER)
set out_dir $::env(TOP_VIEWS_DIR)
set lane_views $::env(LANE_VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
puts "top-views: $corner view from $odb_file"

# read one corner's Liberty, the store macro's and the lane's view
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $name $flavour $process]
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib $lane_views/mcr_lane_$corner.lib
foreach library $libraries {
  if {![file exists $library]} {
    utl::error FLW 821 "no Liberty at $library"
  }
  read_liberty $library
}
read_db $odb_file

# Read the constraints without a driving cell on the clock ports, because
# write_timing_model would count that cell into every arc.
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
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename mcr_set_driving_cell set_driving_cell

# routed parasitics and propagated clocks
set spef_file [file rootname $odb_file].spef
if {![file exists $spef_file]} {
  utl::error FLW 822 "no parasitics at $spef_file"
}
read_spef $spef_file
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write the views
file mkdir $out_dir
write_timing_model -library_name mcr_$corner $out_dir/mcr_$corner.lib
puts "top-views: wrote $out_dir/mcr_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mcr.lef
  puts "top-views: wrote $out_dir/mcr.lef"
}
