# Flat timing across the lane boundary

proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc stop {text} {
  say "FAIL $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    stop "missing file $path"
  }
}

# Return a report command's text instead of printing it.
proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "[lindex $args 0]: $message"
  }
  return $text
}

# Convert a slack in the session's unit to ns, refusing an empty or infinite one.
proc slack_ns {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no slack for $what (got '$value')"
  }
  return [format %.4f [expr {[sta::time_ui_sta $value] * 1e9}]]
}

proc worst_path_slack {what args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    stop "no path for $what"
  }
  return [slack_ns [get_property [lindex $paths 0] slack] $what]
}

set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER must be slow or fast, not $corner"
}
set top_netlist [setting FLAT_TOP_NETLIST]
set lane_netlist [setting FLAT_LANE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set lane_spef [setting FLAT_LANE_SPEF]
set sdc_file [setting FLAT_SDC constraints/mcr.sdc]
set report_dir [setting FLAT_REPORT_DIR build/sims_work/flat_timing]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set ideal_clocks [setting FLAT_IDEAL_CLOCKS 0]
foreach path [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc_file] {
  require_file $path
}
file mkdir $report_dir
say "corner $corner, mode func"

# check the lane ports against the top's instances
set lane_text [read [open $lane_netlist]]
if {![regexp {module\s+mcr_lane\s*\(([^;]*)\);} $lane_text -> lane_header]} {
  stop "no module mcr_lane in $lane_netlist"
}
set lane_ports [lsort [regexp -all -inline {[A-Za-z_]\w*} $lane_header]]
unset lane_text
set top_text [read [open $top_netlist]]
set lane_instances {}
set mismatches 0
foreach {block name} [regexp -all -inline -indices {\ymcr_lane\s+(\S+)\s*\(} $top_text] {
  set instance [string range $top_text {*}$name]
  set start [lindex $block 1]
  set end [string first ");" $top_text $start]
  set connected [lsort -unique [regexp -all -inline {\.\w+\s*\(} [string range $top_text $start $end]]]
  set connected [lmap port $connected {string trim $port ".( \t\n"}]
  set extra [lmap port $connected {expr {$port in $lane_ports ? [continue] : $port}}]
  if {[llength $extra]} {
    say "port mismatch at $instance: [join $extra {, }] unknown to the lane netlist"
    incr mismatches
  }
  lappend lane_instances $instance
}
unset top_text
if {![llength $lane_instances]} {
  stop "no mcr_lane instance in $top_netlist"
}
if {$mismatches} {
  stop "the lane netlist's ports differ from the top's lane instances"
}
say "lane instances [join $lane_instances {, }], every connection names one of the lane's [llength $lane_ports] ports"

# read one corner's Liberty
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $name $flavour $process]
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  require_file $library
  read_liberty $library
}
say "read [llength $libraries] Liberty files ($process)"

# link both levels
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design mcr]} {
  stop "link_design mcr failed"
}

# Taps, fillers and decaps have no Liberty and stay black boxes. Any other
# cell without a timing view fails.
set leaf_count 0
set physical_count 0
set unknown_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[get_property $cell liberty_cell] in {NULL ""}} {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
      incr physical_count
    } else {
      dict incr unknown_cells $master
    }
  }
}
if {[dict size $unknown_cells]} {
  stop "no timing view for [join [dict keys $unknown_cells] {, }]"
}
say "linked mcr with the lane netlist, $leaf_count leaf instances, $physical_count of them physical only"

# Every bit of a lane input must have a net at the top. A width that
# differs leaves bits open, which link_design only warns about.
set open_inputs {}
set open_outputs 0
foreach instance $lane_instances {
  foreach pin [get_pins $instance/*] {
    if {[get_nets -quiet -of_objects $pin] ni {NULL ""}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend open_inputs [get_full_name $pin]
    } else {
      incr open_outputs
    }
  }
}
if {[llength $open_inputs]} {
  stop "lane inputs without a net at the top: [join [lrange $open_inputs 0 19] {, }]"
}
say "every lane input bit connected, $open_outputs lane output bits unused at the top"

# read the parasitics, the lanes' under their instance paths
if {[catch {read_spef $top_spef} read] || !$read} {
  stop "read_spef failed on $top_spef: $read"
}
foreach instance $lane_instances {
  if {[catch {read_spef -path $instance $lane_spef} read] || !$read} {
    stop "read_spef -path $instance failed on $lane_spef: $read"
  }
}
say "read $top_spef and $lane_spef for [llength $lane_instances] lanes"

# constraints of mode func
set ::env(SIGNOFF_MODE) func
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
set_case_analysis 0 [get_ports scan_en]

# The top's written constraints are the flow's, in which scan_en is free.
# Func holds it at 0, as above, and drops the setup check from the scan
# inputs, which reach only SI pins (constraints, func), so that is set too.
set scan_inputs [get_ports -quiet {scan_in[*]}]
if {[llength $scan_inputs]} {
  set_false_path -setup -from $scan_inputs
  say "no setup check from [llength $scan_inputs] scan inputs, as in func"
}
if {$ideal_clocks} {
  say "note: clocks kept ideal for a database without a clock tree, not a sign-off result"
} else {
  set_propagated_clock [all_clocks]
}

# count unannotated nets
set annotation [capture report_parasitic_annotation -report_unannotated]
set annotation_file [open $report_dir/annotation_$corner.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "unparsed parasitic annotation report, see $report_dir/annotation_$corner.rpt"
}

# A driver whose net has no load has no wire to extract (unused macro bits,
# scan inputs, adder outputs), so only loaded nets count.
set loaded {}
set unloaded 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {[string match "Found *" $name]} {
    break
  }
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    stop "unannotated driver $name not found in the design"
  }
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
say "drivers without parasitics: $unannotated, partially annotated $partial, of them without a load $unloaded"
foreach name [lrange $loaded 0 9] {
  say "unannotated loaded net at $name"
}
set unannotated_nets [expr {[llength $loaded] + $partial}]
puts "FIGURE flat_unannotated_nets_$corner $unannotated_nets"

# worst slack of each clock
set failures {}
if {$unannotated_nets > 0} {
  lappend failures "$unannotated_nets unannotated nets"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  stop "no clock in $sdc_file"
}
foreach clock $clocks {
  foreach {check delay} {setup max hold min} {
    set slack [worst_path_slack "$check of $clock" -to [get_clocks $clock] -path_delay $delay]
    puts "FIGURE flat_${check}_slack_${clock}_ns_$corner $slack"
    if {$slack < 0} {
      lappend failures "$check slack of $clock $slack ns"
    }
  }
}

# worst slack overall
set summary {}
set worst_report $report_dir/worst_$corner.rpt
file delete $worst_report
foreach {check delay} {setup max hold min} {
  set slack [worst_path_slack $check -path_delay $delay]
  puts "FIGURE flat_${check}_slack_ns_$corner $slack"
  dict set summary $check $slack
  report_checks -path_delay $delay -group_path_count 20 -format end >> $worst_report
  report_checks -path_delay $delay -fields {slew capacitance fanout} -digits 1 >> $worst_report
}
say "worst paths in $worst_report"

# paths that cross a lane boundary
set boundary_in {}
set boundary_out {}
foreach instance $lane_instances {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend boundary_in $pin
    } else {
      lappend boundary_out $pin
    }
  }
}
foreach {side pins} [list into_lane $boundary_in out_of_lane $boundary_out] {
  foreach {check delay} {setup max hold min} {
    set slack [worst_path_slack "$check $side" -through $pins -path_delay $delay]
    puts "FIGURE flat_${side}_${check}_slack_ns_$corner $slack"
  }
}
set crossing_report $report_dir/crossing_$corner.rpt
file delete $crossing_report
foreach {check delay} {setup max hold min} {
  report_checks -through [concat $boundary_in $boundary_out] -path_delay $delay \
    -group_path_count 10 -format end >> $crossing_report
  report_checks -through [concat $boundary_in $boundary_out] -path_delay $delay \
    -fields {slew capacitance fanout} -digits 1 >> $crossing_report
}
say "worst crossing paths in $crossing_report"
foreach {check delay} {setup max hold min} {
  puts [capture report_checks -through [concat $boundary_in $boundary_out] -path_delay $delay \
    -group_path_count 5 -format end]
}

# judge against the limits
set setup [dict get $summary setup]
set hold [dict get $summary hold]
if {$setup < 0} {
  lappend failures "setup slack $setup ns"
}
if {$hold < 0} {
  lappend failures "hold slack $hold ns"
}
set kind [expr {$ideal_clocks ? "development run, ideal clocks" : "propagated clocks"}]
if {[llength $failures]} {
  say "FAIL $corner ($kind): setup $setup ns, hold $hold ns, limit 0 each; [join [lsort -unique $failures] {; }]"
  exit 1
}
say "PASS $corner ($kind): setup $setup ns, hold $hold ns, limit 0 each, every net annotated"
exit 0
