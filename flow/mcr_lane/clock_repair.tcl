# Lane clock tree repair

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Collect the nets of the ungated tree, from each root through
# the tree's buffers. Nets behind a clock gate are left out, since a bank
# must see every edge.
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# propagated clocks and mean arrivals
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# The tree builder places each leaf buffer at its branch point. Where that
# falls on a bank, legalizing moves the buffer into a channel, up to 30 um
# from its registers, and the leaf wire that then detours around the banks
# gave 73 ps of clock slew at the typical corner against 60. Such a buffer
# is moved next to the register nearest its registers' centre, with its
# dummy loads, and the longer wire is left to its input, where only the
# parent buffer sees it.
set leaf_distance 20.0
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match BUFx* [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
      set leaf 0
      break
    }
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      lappend sinks $load
    }
  }
  if {!$leaf || ![llength $sinks]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $sinks {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)) / $unit}]
  if {$distance <= $leaf_distance} {
    continue
  }

  # find the register nearest the centre, which stands on a free row
  set nearest ""
  foreach load $sinks {
    lassign [$load getLocation] x y
    set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $load
      set nearest_gap $gap
    }
  }
  lassign [$inst getLocation] old_x old_y
  lassign [$nearest getLocation] new_x new_y
  foreach cell [concat [list $inst] $dummies] {
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$x + $new_x - $old_x}] [expr {$y + $new_y - $old_y}]
    $cell setPlacementStatus PLACED
  }
  puts [format "clock_repair: %s stood %.1f um from its %d registers, moved next to %s" \
    [$inst getName] $distance [llength $sinks] [$nearest getName]]
  incr moved
}
puts "clock_repair: $moved leaf buffers moved"
if {$moved} {
  detailed_placement
}

# A leaf whose registers stand on both sides of a bank pair detours around
# it: 67.4 ps of clock slew at the typical corner against 60 on a leaf of a
# u_byte_select gate with six registers 22 um west of its buffer (run
# mcr_lane_clock_2). A register more than 15 um from its leaf buffer moves
# to another leaf buffer of the same parent net that stands nearer, at the
# same depth of the tree.
set leaf_reach 15.0
proc center_gap {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {(abs(([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0) +
    abs(([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0)) / $::lane_unit}
}
proc leaf_sinks {inst} {
  # registers on a clock buffer's output, or nothing if it drives a buffer or a macro
  if {![string match clkbuf_* [$inst getName]] || ![string match BUFx* [[$inst getMaster] getName]]} {
    return {}
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUFx* [$master getName]] || [$master isBlock]} {
      return {}
    }
    if {![string match clkload* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set ::lane_unit $unit
set regrouped 0
foreach inst [$block getInsts] {
  set sinks [leaf_sinks $inst]
  if {![llength $sinks]} {
    continue
  }
  set siblings {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && $other ne $inst && [llength [leaf_sinks $other]]} {
      lappend siblings $other
    }
  }
  foreach iterm $sinks {
    set register [$iterm getInst]
    set best $inst
    set best_gap [center_gap $register $inst]
    if {$best_gap <= $leaf_reach} {
      continue
    }
    foreach other $siblings {
      set gap [center_gap $register $other]
      if {$gap < $best_gap - 2.0} {
        set best $other
        set best_gap $gap
      }
    }
    if {$best ne $inst} {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "clock_repair: %s moved from %s to %s, %.1f um away" [$register getName] \
        [$inst getName] [$best getName] $best_gap]
      incr regrouped
    }
  }
}
puts "clock_repair: $regrouped registers moved to a nearer leaf"

estimate_parasitics -placement
set clock [get_full_name [lindex [all_clocks] 0]]

# Clock arrival at a pin, midway between early and late, at one corner
proc pin_arrival {pin_name clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Arrival on a tree net, at its driver's output, or for the port's net at
# its first load
proc net_arrival {net clock corner} {
  sta::worst_slack_cmd max
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] $clock $corner]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock $corner]
    }
  }
  return ""
}

proc net_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set root [$block findNet [lindex $::lane_bank_clock_pins 0 2]]

# Give each bank clock pin a buffer of its own, since a bank pin loads
# 25 fF, too much to share a net with registers. Each buffer is fed from
# the tree net that clocks the bank LANE_BANK_CLOCK_EARLY ps ahead of the
# registers' mean at the fast corner. The bank's 50 ps hold time holds at
# every corner, and clocking it early keeps its inputs from needing
# several hold buffers each, while its 218 ps read delay covers the hold
# of its outputs. Any net of the ungated tree can serve, since nothing
# later than the leaves would come early enough.
set target [expr {[mean_clock_arrival $clock fast] - $::env(LANE_BANK_CLOCK_EARLY)}]
puts [format "clock_repair: register mean %.1f ps at the fast corner, banks aimed at %.1f ps" \
  [mean_clock_arrival $clock fast] $target]
set taps {}
foreach net [tree_nets $root] {
  set arrival [net_arrival $net $clock fast]
  if {$arrival ne ""} {
    lappend taps [list $net {*}[net_location $net] $arrival]
  }
}

# Pick the tap for each pin by its arrival, about 40 ps for the bank's
# buffer and 0.3 ps/um of wire at the fast corner. No tap takes more than
# four banks, so that its own loads keep their timing.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set used {}
set count 0
foreach pin $::lane_bank_clock_pins {
  lassign $pin inst_name terminal root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $terminal]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= 4} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($unit)}]
    set estimate [expr {$arrival + 40.0 + 0.3 * $distance}]
    set error [expr {abs($estimate - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    error "clock_repair: no tap on $root_name for $inst_name/$terminal"
  }
  dict incr used [$best getName]

  # place the pin's buffer just outside the bank's pin edge
  set bank_box [$inst getBBox]
  set outward [expr {$pin_x < ([$bank_box xMin] + [$bank_box xMax]) / 2 ? -1 : 1}]
  set name clkbuf_bank_$count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x + $outward * 2 * $unit}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock_repair: %s/%s on %s from %s, about %.1f ps" $inst_name $terminal $name \
    [$best getName] $best_estimate]
  incr count
}

# Drive the tree from a buffer beside the clock pin. The top then drives
# only this buffer's input, as the lane's own constraints assume, and the
# 70 um wire to the tree's root is driven from inside the lane.
set port [lindex [$root getBTerms] 0]
set port_box [$port getBBox]
set core [$block getCoreArea]
set name clkbuf_port
set buffer [odb::dbInst_create $block $buffer_master $name]
set port_net [odb::dbNet_create $block clknet_port]
$port_net setSigType CLOCK
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $port_net
$buffer setLocation [$core xMin] [expr {max([$core yMin], ([$port_box yMin] + [$port_box yMax]) / 2 - [$buffer_master getHeight] / 2)}]
$buffer setPlacementStatus PLACED
puts [format "clock_repair: %s drives the tree from (%.2f, %.2f) um" $name \
  [expr {[$core xMin] / double($unit)}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $unit}]]
global_connect
detailed_placement
estimate_parasitics -placement

# order the scan chains by clock leaf
source $::env(LANE_SCAN_ORDER)
detailed_placement

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# keep the tree before repair, for path analysis
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# repair setup and hold at both corners
source $::env(FLOW_HOLD_BUFFERS)
repair_setup_then_hold repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

# report the repaired tree
estimate_parasitics -placement
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "clock_repair: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_tns

# report the register clock slew, the worst of both corners
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock_repair: register clock slew at most %.1f ps, at %s" $worst_slew $worst_pin]
