# Top clock tree repair

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Collect the nets of the ungated tree from the clock port through the
# tree's buffers. Nets behind a clock gate are left out, since a store macro
# must see every edge.
set tree [list $clock_net]
set queue [list $clock_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $tree} {
        lappend tree [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
}

# Move registers off branch nets. The tree builder hung a register on a
# net that drives twelve leaf buffers over 50 um, and its clock pin saw
# 119.7 ps of slew at the typical corner against 60 (run mcr_route_9). Such
# a register moves to the nearest leaf buffer on its net.
proc mcr_is_register {master} {
  expr {![$master isBlock] && [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]}
}
set moved 0
foreach net $tree {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUFx* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend buffers $inst
    } elseif {[mcr_is_register $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} continue

  # prefer buffers that drive no other buffer
  set leaf_buffers {}
  foreach buffer $buffers {
    set leaf 1
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [string match BUFx* [[[$load getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaf_buffers $buffer
    }
  }
  if {[llength $leaf_buffers]} {
    set buffers $leaf_buffers
  }

  foreach iterm $registers {
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    set best ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set gap [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($unit)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $buffer
        set best_gap $gap
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "clock_repair: %s moved from branch net %s to leaf %s, %.1f um away" \
      [$register getName] [$net getName] [$best getName] $best_gap]
    incr moved
  }
}
puts "clock_repair: $moved registers moved off branch nets"

# A leaf net clocks registers and no other tree buffer.
set leaves {}
foreach net $tree {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf 1
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUFx* [$master getName]] || [$master isBlock]} {
      set leaf 0
      break
    }
    incr registers
  }
  if {$leaf && $registers} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
puts "clock_repair: [llength $tree] ungated tree nets, [llength $leaves] leaves"
if {![llength $leaves]} {
  error "clock_repair: no leaf of the register tree found"
}

# Registers and their clock root, traced back through buffers, inverters
# and clock gates
proc mcr_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# mean clock arrival of the registers on clk, slow corner
proc mcr_register_mean {block} {
  estimate_parasitics -placement
  set arrival_sum 0.0
  set arrival_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [mcr_clock_root $clock_pin] ne "clk"} continue
    set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
  }
  if {!$arrival_count} {
    error "clock_repair: no register on clk has a clock arrival"
  }
  return [list [expr {$arrival_sum / $arrival_count}] $arrival_count]
}
set_propagated_clock [all_clocks]
lassign [mcr_register_mean $block] register_mean arrival_count

# The lane views give the lane registers' mean clock arrival from the pin at
# the slow corner. The view's clock tree path spans the banks and clock
# gates too (132 to 376 ps), so its longest path would set the lanes 40 ps
# early.
set latency_file $::env(MCR_LANE_VIEWS)/mcr_lane_slow.latency
set handle [open $latency_file]
set text [read $handle]
close $handle
if {![regexp {register_clock_mean_ps ([-0-9.eE]+)} $text -> lane_latency]} {
  error "clock_repair: no register_clock_mean_ps in $latency_file"
}
puts [format "clock_repair: %d registers on clk at a mean of %.1f ps, lane registers %.1f ps after the lane pin" \
  $arrival_count $register_mean $lane_latency]

# Hard obstacles for clock repeaters: blocks, macros and hard blockages
set ::mcr_unit $unit
set ::mcr_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::mcr_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::mcr_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# A point is free when it, or a point 3 um from it, lies outside every
# obstacle, so that the legalizer finds a row nearby.
proc mcr_free {x y} {
  set reach [expr {3 * $::mcr_unit}]
  foreach {dx dy} [list 0 0 $reach 0 -$reach 0 0 $reach 0 -$reach] {
    set clear 1
    foreach box $::mcr_obstacles {
      lassign $box x0 y0 x1 y1
      if {$x + $dx > $x0 && $x + $dx < $x1 && $y + $dy > $y0 && $y + $dy < $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# Move a branch buffer to its loads. The tree builder left two level-four
# buffers in the channel's east arm, 85 and 121 um from the centre of the
# leaves that they drive in the north spine, and the command decoder's port
# registers on those leaves came 83 ps after the mean at the slow corner
# against 46.9 (run mcr_route_10). A buffer more than 60 um from the centre
# of its loads, about twice the tree's own branch length, moves to the free
# point nearest that centre, so that the long wire is left to its input,
# where its parent sees one load. The tree is walked from the root, so a
# moved buffer's children are judged from its new place.
set branch_moved 0
foreach net $tree {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {$loads < 2} continue
  set centre_x [expr {int($sum_x / $loads)}]
  set centre_y [expr {int($sum_y / $loads)}]
  lassign [$buffer getLocation] x y
  set gap [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($unit)}]
  if {$gap <= 60.0} continue

  # search outward from the centre for a free point
  set step [expr {2 * $unit}]
  set found 0
  for {set ring 0} {$ring < 40 && !$found} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && !$found} {incr dx} {
      foreach dy [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]] {
        set point_x [expr {$centre_x + $dx * $step}]
        set point_y [expr {$centre_y + $dy * $step}]
        if {[mcr_free $point_x $point_y]} {
          set found 1
          break
        }
      }
    }
  }
  if {!$found} {
    puts "clock_repair: no free point within 80 um of the loads of [$buffer getName]"
    continue
  }
  $buffer setLocation $point_x $point_y
  puts [format "clock_repair: %s moved %.1f um to its %d loads, now at (%.1f, %.1f) um" [$buffer getName] \
    $gap $loads [expr {$point_x / double($unit)}] [expr {$point_y / double($unit)}]]
  incr branch_moved
}
puts "clock_repair: $branch_moved branch buffers moved to their loads"
if {$branch_moved} {
  detailed_placement
  lassign [mcr_register_mean $block] register_mean arrival_count
  puts [format "clock_repair: registers on clk at a mean of %.1f ps after the move" $register_mean]
}

# Give a stray register a leaf of its own. The tree builder put a grid
# sequencer register 58 um from the leaf of its gated tree, whose other
# registers all stand within 25 um of it, and that register's clock pin saw
# 83.6 ps of slew at the typical corner against 60 (run mcr_route_10). A
# register more than 30 um from its leaf buffer moves to another leaf of the
# same parent net within 30 um, or else is clocked by a new buffer beside
# it, fed from that parent net, so it stays one buffer below the parent like
# its old leaf.
# Strays of one leaf within 15 um of each other share a buffer.
proc mcr_leaf_registers {inst} {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUFx* [[$inst getMaster] getName]]} {
    return {}
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  set registers {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUFx* [$master getName]] || [$master isBlock]} {
      return {}
    }
    if {[mcr_is_register $master]} {
      lappend registers $iterm
    }
  }
  return $registers
}
proc mcr_gap {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::mcr_unit)}
}
set stray_buffers 0
foreach inst [$block getInsts] {
  set registers [mcr_leaf_registers $inst]
  if {![llength $registers]} continue
  set parent_net [[$inst findITerm A] getNet]
  set siblings {}
  foreach iterm [$parent_net getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && $other ne $inst && [llength [mcr_leaf_registers $other]]} {
      lappend siblings $other
    }
  }
  set strays {}
  foreach iterm $registers {
    set register [$iterm getInst]
    set gap [mcr_gap $register $inst]
    if {$gap <= 30.0} continue
    set nearest ""
    foreach other $siblings {
      set other_gap [mcr_gap $register $other]
      if {$other_gap <= 30.0 && ($nearest eq "" || $other_gap < $nearest_gap)} {
        set nearest $other
        set nearest_gap $other_gap
      }
    }
    if {$nearest eq ""} {
      lappend strays $iterm
    } else {
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      puts [format "clock_repair: %s moved from leaf %s to %s, %.1f um away" [$register getName] \
        [$inst getName] [$nearest getName] $nearest_gap]
    }
  }
  while {[llength $strays]} {
    set first [lindex $strays 0]
    set group {}
    set rest {}
    foreach iterm $strays {
      if {[mcr_gap [$iterm getInst] [$first getInst]] <= 15.0} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set strays $rest
    set name clkbuf_stray_$stray_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[[$first getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "clock_repair: %s clocks %d registers %.1f um from leaf %s, fed from %s" $name \
      [llength $group] [mcr_gap [$first getInst] $inst] [$inst getName] [$parent_net getName]]
    incr stray_buffers
  }
}
puts "clock_repair: $stray_buffers buffers for stray registers"
if {$stray_buffers} {
  detailed_placement
  lassign [mcr_register_mean $block] register_mean arrival_count
}

# An L-shaped path from a tree net's driver to a new buffer that crosses no
# obstacle, horizontal leg first if it can. Returns the corner, or nothing.
proc mcr_path {from_x from_y to_x to_y} {
  set step [expr {5 * $::mcr_unit}]
  foreach corner [list [list $to_x $from_y] [list $from_x $to_y]] {
    lassign $corner corner_x corner_y
    set clear 1
    foreach {x0 y0 x1 y1} [list $from_x $from_y $corner_x $corner_y $corner_x $corner_y $to_x $to_y] {
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      for {set d 0} {$d <= $length && $clear} {incr d $step} {
        set f [expr {$length ? double($d) / $length : 0.0}]
        set clear [mcr_free [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
      }
    }
    if {$clear} {
      return $corner
    }
  }
  return {}
}

# Drive a new clock buffer from a tree net through repeaters along the path,
# the first one beside the net's driver, so that the tree net sees one short
# stub and no wire of the new branch is longer than the spacing. Without
# them the lane buffers hung on long upper-tree wires with 461 to 486 ps of
# input slew (run mcr_cts_4).
set ::mcr_spacing [expr {60 * $unit}]
set ::mcr_repeaters 0

# Keep repeaters of parallel chains off one rail. The chains to the four
# store clock buffers of a row run side by side, and their repeaters were
# legalized into one row end at the edge of the spine's logic column: four
# BUFx12 on 3.7 um of M1 and M2 rail short of the nearest M5 strap, where
# the static drop read 1.74% against 1.6% (run mcr_route_13). A repeater
# within 3 um of another one along a row moves two rows up or down, in
# turn, until it is clear.
set ::mcr_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::mcr_repeater_points [dict create]
proc mcr_spread {x y} {
  set reach [expr {3 * $::mcr_unit}]
  for {set k 0} {$k < 24} {incr k} {
    set dy [expr {($k % 2 ? -1 : 1) * (($k + 1) / 2) * 2 * $::mcr_row_height}]
    set clear 1
    foreach point [dict values $::mcr_repeater_points] {
      lassign $point px py
      if {abs($px - $x) < $reach && abs($py - ($y + $dy)) < 2 * $::mcr_row_height} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    set dy 0
  }
  return [list $x [expr {$y + $dy}]]
}
set ::mcr_block $block
set ::mcr_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc mcr_chain {buffer candidate} {
  lassign $candidate net driver_arrival from_x from_y
  lassign [$buffer getLocation] to_x to_y
  if {abs($to_x - $from_x) + abs($to_y - $from_y) <= $::mcr_spacing} {
    [$buffer findITerm A] connect $net
    return [list 1 {}]
  }
  set corner [mcr_path $from_x $from_y $to_x $to_y]
  if {![llength $corner]} {
    return [list 0 {}]
  }
  lassign $corner corner_x corner_y
  set legs [list [list $from_x $from_y $corner_x $corner_y] [list $corner_x $corner_y $to_x $to_y]]
  set length [expr {abs($corner_x - $from_x) + abs($corner_y - $from_y) + abs($to_x - $corner_x) + abs($to_y - $corner_y)}]
  set count [expr {int(ceil(double($length) / $::mcr_spacing))}]
  set cells {}
  set source $net
  for {set i 0} {$i < $count} {incr i} {

    # point along the path, the first 2 um from the driver
    set distance [expr {$i == 0 ? 2.0 * $::mcr_unit : double($i) * $length / $count}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $leg_length || $leg eq [lindex $legs end]} {
        set f [expr {$leg_length ? min(1.0, $distance / $leg_length) : 0.0}]
        set x [expr {int($x0 + ($x1 - $x0) * $f)}]
        set y [expr {int($y0 + ($y1 - $y0) * $f)}]
        break
      }
      set distance [expr {$distance - $leg_length}]
    }
    lassign [mcr_spread $x $y] x y
    set name clkrep_[incr ::mcr_repeaters]
    dict set ::mcr_repeater_points $name [list $x $y]
    set repeater [odb::dbInst_create $::mcr_block $::mcr_buffer_master $name]
    set output [odb::dbNet_create $::mcr_block ${name}_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $output
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend cells $repeater
    set source $output
  }
  [$buffer findITerm A] connect $source
  return [list 1 $cells]
}
proc mcr_unchain {buffer cells} {
  [$buffer findITerm A] disconnect
  foreach cell $cells {
    dict unset ::mcr_repeater_points [$cell getName]
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

# Feed a new clock buffer from the tree net that brings a pin nearest the
# wanted arrival. The nets are tried in turn, ranked by their driver's
# arrival plus an estimate of the repeated path, which each trial scales
# again for the next.
proc mcr_best_net {buffer pin target candidates trials} {
  lassign [$buffer getLocation] to_x to_y
  set per_um 0.5
  set tried {}
  set best ""
  for {set trial 0} {$trial < $trials} {incr trial} {
    set pick ""
    foreach candidate $candidates {
      lassign $candidate net driver_arrival from_x from_y
      if {$net in $tried} continue
      set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($::mcr_unit)}]
      set error [expr {abs($driver_arrival + 20.0 + $per_um * $length - $target)}]
      if {$pick eq "" || $error < $pick_error} {
        set pick $candidate
        set pick_error $error
        set pick_length $length
      }
    }
    if {$pick eq ""} break
    lassign $pick net driver_arrival
    lappend tried $net
    lassign [mcr_chain $buffer $pick] routed cells
    if {!$routed} continue
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    mcr_unchain $buffer $cells
    if {![string is double -strict $arrival]} continue
    if {$pick_length > 0} {
      set per_um [expr {max(0.1, ($arrival - $driver_arrival - 20.0) / $pick_length)}]
    }
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $pick
      set best_error $error
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "clock_repair: no net of the tree times [get_full_name $pin]"
  }
  lassign [mcr_chain $buffer $best] routed cells
  return [list [lindex $best 0] $best_arrival [llength $tried] [llength $cells]]
}

# The lanes' registers come about 330 ps after their clock pin at the slow
# corner, and the top's mean is about 445 ps, but no lane pin can be reached
# before about 200 ps: the port sits at the west edge, 160 um from the lane
# pins. Fed from the tree, the lanes were clocked 100 to 150 ps late
# (mcr_route_9), and hold repair into the lanes took about 1,000 buffers.
# The lanes are therefore fed from the net where the tree first branches,
# and a chain of buffers after that point holds the top's tree back until
# its registers' mean meets the lanes'.
set branch_net $clock_net
set upstream_nets {}
for {set depth 0} {$depth < 16} {incr depth} {
  lappend upstream_nets $branch_net
  set loads {}
  foreach iterm [$branch_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set load_inst [[lindex $loads 0] getInst]
  if {![string match BUFx* [[$load_inst getMaster] getName]]} break
  set branch_net [[$load_inst findITerm Y] getNet]
}
set tree_loads $loads
set branch_driver [$branch_net getFirstOutput]
if {$branch_driver eq "NULL"} {
  error "clock_repair: the clock port net is the tree's branch point, no buffer to feed the lanes from"
}
set branch_inst [$branch_driver getInst]
lassign [$branch_inst getLocation] branch_x branch_y
set branch_arrival [get_property [get_pins [$branch_inst getName]/[[$branch_driver getMTerm] getName]] arrival_max_rise]
puts [format "clock_repair: tree branches at %s, driven by %s at %.1f ps, %d loads" \
  [$branch_net getName] [$branch_inst getName] $branch_arrival [llength $tree_loads]]

# Drive each lane's clock pin from a buffer just past its pin strip, fed
# through repeaters from the branch net.
set buffer_master $::mcr_buffer_master
set strip [expr {int(round($::env(MCR_STRIP_UM) * $unit))}]
set candidates [list [list $branch_net $branch_arrival $branch_x $branch_y]]
set count 0
foreach pin $::mcr_lane_clock_pins {
  lassign $pin inst_name terminal
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $terminal]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set lane_box [$inst getBBox]
  if {$pin_x > ([$lane_box xMin] + [$lane_box xMax]) / 2} {
    set x [expr {$pin_x + $strip + $unit}]
  } else {
    set x [expr {$pin_x - $strip - $unit - [$buffer_master getWidth]}]
  }

  set name clkbuf_lane_$count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set lane_net [odb::dbNet_create $block ${name}_net]
  $lane_net setSigType CLOCK
  [$buffer findITerm Y] connect $lane_net
  $iterm connect $lane_net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  lassign [mcr_best_net $buffer [get_pins $inst_name/$terminal] 0.0 $candidates 1] best best_arrival tried repeaters
  puts [format "clock_repair: %s/%s on %s from %s through %d repeaters, %.1f ps" $inst_name $terminal $name \
    [$best getName] $repeaters $best_arrival]
  incr count
}

# mean clock arrival of the lanes' registers
proc mcr_lane_register_mean {lane_latency} {
  set sum 0.0
  foreach pin $::mcr_lane_clock_pins {
    lassign $pin inst_name terminal
    set sum [expr {$sum + [get_property [get_pins $inst_name/$terminal] arrival_max_rise] + $lane_latency}]
  }
  return [expr {$sum / [llength $::mcr_lane_clock_pins]}]
}

# Hold the tree back by buffers after the branch point, one at a time,
# until the top's registers are no earlier than half a buffer's delay
# before the lanes'.
set lane_mean [mcr_lane_register_mean $lane_latency]
set delay_net $branch_net
set delay_count 0
set step 0.0
while {$register_mean + $step / 2.0 < $lane_mean && $delay_count < 16} {
  set name clkbuf_root_delay_$delay_count
  set delay_buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$delay_buffer findITerm A] connect $delay_net
  [$delay_buffer findITerm Y] connect $output
  foreach load $tree_loads {
    $load disconnect
    $load connect $output
  }
  $delay_buffer setLocation [expr {$branch_x + ($delay_count + 1) * [$buffer_master getWidth]}] $branch_y
  $delay_buffer setPlacementStatus PLACED
  set delay_net $output
  incr delay_count
  set before $register_mean
  lassign [mcr_register_mean $block] register_mean arrival_count
  set lane_mean [mcr_lane_register_mean $lane_latency]
  set step [expr {$register_mean - $before}]
  puts [format "clock_repair: %s after the branch point, registers at %.1f ps, lane registers at %.1f ps" \
    $name $register_mean $lane_mean]
}
puts [format "clock_repair: %d delay buffers, registers on clk at a mean of %.1f ps, lane registers at %.1f ps" \
  $delay_count $register_mean $lane_mean]

# Feed a stray leaf from the tree net that times it best. The tree builder
# hung one leaf at the west end of the channel arm, beside the fill port and
# the core reset synchronizer, 122 um from its parent, whose ten other loads
# stand in the spine, and one reading of the slow corner put its registers
# 62 ps after the mean (a trial of this tree stage on mcr_route_10's
# placement). A leaf over 80 um from its parent and from the centre of its
# siblings is fed through repeaters from the net that brings its registers
# nearest the mean, as the lane pins are.
set tree_candidates {}
foreach net $tree {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  set driver_arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  if {![string is double -strict $driver_arrival]} continue
  lappend tree_candidates [list $net $driver_arrival {*}[$driver_inst getLocation]]
}
set strays 0
foreach leaf $leaves {
  lassign $leaf net
  set buffer [[$net getFirstOutput] getInst]
  set parent_net [[$buffer findITerm A] getNet]
  set parent [$parent_net getFirstOutput]
  if {$parent eq "NULL"} continue
  lassign [$buffer getLocation] x y
  lassign [[$parent getInst] getLocation] parent_x parent_y
  set sum_x 0.0
  set sum_y 0.0
  set siblings 0
  foreach iterm [$parent_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
    lassign [[$iterm getInst] getLocation] sibling_x sibling_y
    set sum_x [expr {$sum_x + $sibling_x}]
    set sum_y [expr {$sum_y + $sibling_y}]
    incr siblings
  }
  if {!$siblings} continue
  set parent_gap [expr {(abs($parent_x - $x) + abs($parent_y - $y)) / double($unit)}]
  set sibling_gap [expr {(abs($sum_x / $siblings - $x) + abs($sum_y / $siblings - $y)) / double($unit)}]
  if {$parent_gap <= 80.0 || $sibling_gap <= 80.0} continue

  set register_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [mcr_is_register [[$iterm getInst] getMaster]]} {
      set register_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      break
    }
  }
  if {$register_pin eq ""} continue
  set before [get_property $register_pin arrival_max_rise]
  [$buffer findITerm A] disconnect
  set usable {}
  foreach candidate $tree_candidates {
    if {[lindex $candidate 0] ne $net} {
      lappend usable $candidate
    }
  }
  lassign [mcr_best_net $buffer $register_pin $register_mean $usable 4] best best_arrival tried repeaters
  puts [format "clock_repair: stray leaf %s, %.1f um from its parent, fed from %s through %d repeaters, registers %.1f ps, before %.1f ps, mean %.1f ps" \
    [$buffer getName] $parent_gap [$best getName] $repeaters $best_arrival $before $register_mean]
  incr strays
}
puts "clock_repair: $strays stray leaves fed again"
if {$strays} {
  detailed_placement
  lassign [mcr_register_mean $block] register_mean arrival_count
}

# Registers on port paths must arrive within 5% of the period of the mean
# (46.9 ps). Report those that this session sees further off. Driving each
# from a buffer of its own, as the lanes are, was tried and stopped: this
# session read some 200 fill data registers 80 to 125 ps late, where a
# separate one-corner reading of the same tree found one register over
# (the core reset synchronizer, mcr_cts_3), and each trial took half a
# minute. The routed repair drives a late leaf again (route_repair.tcl).
set port_limit 46.9
set port_registers {}
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {$port_name in {clk bus_clk rst_n bus_rst_n scan_en} || [string match scan_* $port_name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach port_net $frontier {
        foreach load [$port_net getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          set load_master [[$load_inst getMaster] getName]
          if {[regexp {^(SDF|DFF|ASYNC)} $load_master]} {
            lappend port_registers $load_inst
          } elseif {[regexp {^(BUF|INV|HB)} $load_master] && [[$load_inst findITerm Y] getNet] ne "NULL"} {
            lappend next [[$load_inst findITerm Y] getNet]
          }
        }
      }
      set frontier $next
    }
  } else {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ASYNC)} $driver_master]} {
        lappend port_registers $driver_inst
        break
      }
      if {![regexp {^(BUF|INV|HB)} $driver_master]} break
      set net [[$driver_inst findITerm A] getNet]
    }
  }
}
set over {}
foreach register [lsort -unique $port_registers] {
  set clock_pin [$register findITerm CLK]
  if {[mcr_clock_root $clock_pin] ne "clk"} continue
  set arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival - $register_mean) > $port_limit} {
    lappend over [format "%s %+.1f" [$register getName] [expr {$arrival - $register_mean}]]
  }
}
puts "clock_repair: [llength [lsort -unique $port_registers]] port registers, [llength $over] more than $port_limit ps off the mean in this session"
foreach line [lrange $over 0 9] {
  puts "clock_repair:   $line ps"
}

# Hang each store clock pin on a buffer of its own. A store pin loads about
# 25 fF, too much to share a leaf wire. Hung on the nearest leaf, the store
# clocks came about 20 ps after the registers that write them, and the
# write inputs, which need about 50 ps of hold, took 230 chains of hold
# buffers (run mcr_cts_3). The buffer is fed so that the pin comes 20 ps
# ahead of the registers' mean.
set store_lead 20.0
set candidates {}
foreach net $tree {
  if {$net in $upstream_nets} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  set driver_arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  lassign [$driver_inst getLocation] driver_x driver_y
  if {[string is double -strict $driver_arrival]} {
    lappend candidates [list $net $driver_arrival $driver_x $driver_y]
  }
}
set count 0
foreach pin $::mcr_store_clock_pins {
  lassign $pin inst_name terminal
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $terminal]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name clkbuf_store_$count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$inst getBBox]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $outward * 2 * $unit}] $pin_y
  $buffer setPlacementStatus PLACED
  lassign [mcr_best_net $buffer [get_pins $inst_name/$terminal] [expr {$register_mean - $store_lead}] \
    $candidates 4] best best_arrival tried repeaters
  puts [format "clock_repair: %s/%s on %s from %s through %d repeaters, %.1f ps" $inst_name $terminal $name \
    [$best getName] $repeaters $best_arrival]
  incr count
}
global_connect
detailed_placement

# report the lanes' clock arrival against the registers
estimate_parasitics -placement
foreach pin $::mcr_lane_clock_pins {
  lassign $pin inst_name terminal
  set arrival [get_property [get_pins $inst_name/$terminal] arrival_max_rise]
  puts [format "clock_repair: %s/%s at %.1f ps, its registers at %.1f ps against the top's mean of %.1f ps" \
    $inst_name $terminal $arrival [expr {$arrival + $lane_latency}] $register_mean]
}

# order the chains by the tree's leaves
source $::env(MCR_ROOT)/flow/scripts/scan_reorder.tcl

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(MCR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair setup and hold at both corners
source $::env(FLOW_HOLD_BUFFERS)
repair_setup_then_hold repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

# report the repaired tree
estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
