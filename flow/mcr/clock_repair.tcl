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

# Hang each store clock pin on a buffer of its own, fed from the nearest
# leaf. A store pin loads about 25 fF, too much to share a leaf wire.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach pin $::mcr_store_clock_pins {
  lassign $pin inst_name terminal
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $terminal]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name clkbuf_store_$count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$inst getBBox]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $outward * 2 * $unit}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock_repair: %s/%s on %s from %s, %.1f um away" $inst_name $terminal $name \
    [$best getName] [expr {$best_distance / double($unit)}]]
  incr count
}
global_connect
detailed_placement

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(MCR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair setup and hold at both corners
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

# report the repaired tree
estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
