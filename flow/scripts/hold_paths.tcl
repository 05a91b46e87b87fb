# Lane hold path census

set platform /opt/orfs/flow/platforms/asap7
set db_file $::env(LANE_DB)
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 10.0}]
puts "hold_paths: $db_file, endpoints under $limit ps at the fast corner"

# read both corners, as the flow does
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach name [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_*.lib*] {
      read_liberty -corner $corner $name
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $db_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(MCR_FLOW_MODE) flow
set ::clock_tree_built 1
source [file dirname [info script]]/../../constraints/mcr_lane.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival of every register and bank clock pin at the fast corner
proc clock_pin_arrival {inst_name} {
  foreach pin_name {CLK rclk wclk} {
    set pin [get_pins -quiet $inst_name/$pin_name]
    if {[llength $pin]} {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times clk fast]} {
        return [sta::time_sta_ui [dict get $times clk fast]]
      }
    }
  }
  return ""
}

proc leaf_of {inst_name} {
  foreach pin_name {CLK rclk wclk} {
    set pin [get_pins -quiet $inst_name/$pin_name]
    if {[llength $pin]} {
      return [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return ""
}

proc instance_of {name} {
  set slash [string last / $name]
  return [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
}

proc kind_of {name} {
  set inst [instance_of $name]
  if {$inst eq ""} {
    return port
  }
  set cell [get_property [get_cells $inst] ref_name]
  if {[string match fakeregfile* $cell]} {
    return bank
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  return reg
}

# collect the endpoints short of the limit
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $limit]
puts "hold_paths: [llength $paths] endpoints"

# Take the names first, since the clock queries below retime the design
# and free the path objects.
set found {}
foreach path $paths {
  set end [get_property $path endpoint]
  lappend found [list [get_property $path slack] [get_property $path startpoint] $end \
    [get_property $end lib_pin_name]]
}
set found [lmap item $found {list [lindex $item 0] [get_full_name [lindex $item 1]] \
  [get_full_name [lindex $item 2]] [lindex $item 3]}]
set mean [mean_clock_arrival clk fast]

set classes {}
set skews {}
set rows {}
foreach item $found {
  lassign $item slack start end end_pin
  set start_kind [kind_of $start]
  set end_kind [kind_of $end]
  if {$end_kind eq "reg" && $end_pin eq "SI"} {
    set end_kind scan
  }
  set key "$start_kind -> $end_kind"
  set skew ""
  set launch_leaf ""
  set capture_leaf ""
  if {$start_kind ne "port" && $end_kind ne "port"} {
    set launch_inst [instance_of $start]
    set capture_inst [instance_of $end]
    set launch [clock_pin_arrival $launch_inst]
    set capture [clock_pin_arrival $capture_inst]
    if {$launch ne "" && $capture ne ""} {
      set skew [expr {$capture - $launch}]
    }
    set launch_leaf [leaf_of $launch_inst]
    set capture_leaf [leaf_of $capture_inst]
    if {$launch_leaf ne $capture_leaf} {
      append key " across leaves"
    } else {
      append key " same leaf"
    }
  } elseif {$end_kind ne "port"} {
    set capture [clock_pin_arrival [instance_of $end]]
    if {$capture ne ""} {
      set skew [expr {$capture - $mean}]
    }
  }
  dict lappend classes $key $slack
  if {$skew ne ""} {
    dict lappend skews $key $skew
  }
  lappend rows [list $slack $key $skew $start $end $launch_leaf $capture_leaf]
}

# report each class: count, worst slack, mean capture-minus-launch clock
puts [format "hold_paths: %-32s %6s %9s %9s" class count "worst ps" "skew ps"]
foreach key [lsort [dict keys $classes]] {
  set values [dict get $classes $key]
  set mean_skew ""
  if {[dict exists $skews $key]} {
    set list [dict get $skews $key]
    set mean_skew [format %.1f [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
  }
  puts [format "hold_paths: %-32s %6d %9.1f %9s" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean_skew]
}

# list the worst paths
set count [expr {[info exists ::env(HOLD_LIST)] ? $::env(HOLD_LIST) : 30}]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
  lassign $row slack key skew start end launch_leaf capture_leaf
  puts [format "hold_paths: %7.1f %-26s skew %6s  %s -> %s  (%s / %s)" $slack \
    $key [expr {$skew eq "" ? "-" : [format %.1f $skew]}] $start $end $launch_leaf $capture_leaf]
}

# spread of the register clock arrivals at each corner
foreach corner {slow fast} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set number 0
  foreach pin [all_registers -clock_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $times clk $corner]]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    set sum [expr {$sum + $time}]
    incr number
  }
  puts [format "hold_paths: %s register clock %.1f to %.1f ps, mean %.1f ps, %d pins" $corner $low $high [expr {$sum / $number}] $number]
}

# report the named endpoints in full
if {[info exists ::env(HOLD_REPORT)]} {
  foreach pin_name $::env(HOLD_REPORT) {
    report_checks -path_delay min -scenes fast -to [get_pins $pin_name] -format full_clock_expanded \
      -fields {slew capacitance} -digits 1
  }
}
