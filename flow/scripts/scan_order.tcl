# Scan chain order by clock leaf

# The chains are stitched again once the tree is built. Every leaf's flops
# stay together, and the leaves follow one another from the latest clock
# to the earliest, so that a shift path only crosses leaves where the
# capturing flop is clocked no later than the launching one. Leaves whose
# arrivals lie within one window are toured by distance.
namespace eval ::scan_order {}
set ::scan_order::block [ord::get_db_block]
set ::scan_order::dbu [$::scan_order::block getDbUnitsPerMicron]
set ::scan_order::window 4.0
if {[info exists ::env(SCAN_ORDER_WINDOW)] && $::env(SCAN_ORDER_WINDOW) ne ""} {
  set ::scan_order::window $::env(SCAN_ORDER_WINDOW)
}
set ::scan_order::max_length 500
if {[info exists ::env(SCAN_MAX_CHAIN)] && $::env(SCAN_MAX_CHAIN) ne ""} {
  set ::scan_order::max_length $::env(SCAN_MAX_CHAIN)
}
set ::scan_order::keep {(^|\.)(release|assert)_stage\\?\[}
if {[info exists ::env(SCAN_KEEP_REGEXP)] && $::env(SCAN_KEEP_REGEXP) ne ""} {
  set ::scan_order::keep $::env(SCAN_KEEP_REGEXP)
}
set ::scan_order::json_path $::env(RESULTS_DIR)/scan_chains.json

proc ::scan_order::fail {message} {
  utl::error FLW 9300 "scan_order: $message"
}

proc ::scan_order::center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_order::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_order::dbu}]]
}

proc ::scan_order::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::scan_order::json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc ::scan_order::is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

# Greedy tour over items {name x y}, from the point start. Returns the names.
proc ::scan_order::tour {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_gap ""
    set index 0
    foreach item $items {
      set gap [distance $here [lrange $item 1 2]]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

# read the chains that the stitch wrote
set ::scan_order::file [open $::scan_order::json_path]
set ::scan_order::text [read $::scan_order::file]
close $::scan_order::file
set ::scan_order::ports {}
foreach {match index in_name out_name} [regexp -all -inline \
    {"index": ([0-9]+), "scan_in": "([^"]+)",\s*"scan_out": "([^"]+)"} $::scan_order::text] {
  lappend ::scan_order::ports [list $index $in_name $out_name]
}
if {![llength $::scan_order::ports]} {
  ::scan_order::fail "no chain found in $::scan_order::json_path"
}

# Find each chain's head net, behind the scan input's port buffers, and the
# port buffer that its last flop drives.
set ::scan_order::heads {}
set ::scan_order::tails {}
foreach port $::scan_order::ports {
  lassign $port index in_name out_name
  set net [[$::scan_order::block findBTerm $in_name] getNet]
  set head ""
  for {set depth 0} {$depth < 8 && $head eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[::scan_order::is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$head eq ""} {
      if {$next eq ""} {
        break
      }
      set net $next
    }
  }
  if {$head eq ""} {
    ::scan_order::fail "no chain head behind $in_name"
  }
  set driver [[[$::scan_order::block findBTerm $out_name] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![::scan_order::is_buffer [$driver getInst]]} {
    ::scan_order::fail "$out_name is not driven by a port buffer"
  }
  dict set ::scan_order::heads $index $head
  dict set ::scan_order::tails $index [$driver getInst]
}

# group the scan flops by the net at their clock pin
set ::scan_order::leaves {}
set ::scan_order::flop_count 0
foreach inst [$::scan_order::block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    ::scan_order::fail "[$inst getName] ($master_name) is not a rising-edge scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend ::scan_order::leaves [$clock_net getName] $inst
  incr ::scan_order::flop_count
}

# each leaf's mean clock arrival at the fast corner, and its centre
set ::scan_order::clock [get_full_name [lindex [all_clocks] 0]]
sta::worst_slack_cmd max
set ::scan_order::leaf_items {}
dict for {leaf insts} $::scan_order::leaves {
  set sum 0.0
  set number 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set pin [get_pins [$inst getName]/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $::scan_order::clock fast]} {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $times $::scan_order::clock fast]]}]
      incr number
    }
    lassign [::scan_order::center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {!$number} {
    ::scan_order::fail "leaf $leaf has no clock arrival at the fast corner"
  }
  set count [llength $insts]
  lappend ::scan_order::leaf_items [list $leaf [expr {$sum / $number}] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set ::scan_order::leaf_items [lsort -real -decreasing -index 1 $::scan_order::leaf_items]
puts [format "scan_order: %d flops on %d leaves, clocked %.1f to %.1f ps at the fast corner" \
  $::scan_order::flop_count [llength $::scan_order::leaf_items] \
  [lindex $::scan_order::leaf_items end 1] [lindex $::scan_order::leaf_items 0 1]]

# Cut the arrivals into windows, tour the leaves of each window, and tour
# the flops of each leaf.
set ::scan_order::first_in [[$::scan_order::block findBTerm [lindex $::scan_order::ports 0 1]] getBBox]
set ::scan_order::here [list [expr {[$::scan_order::first_in xMin] / double($::scan_order::dbu)}] \
  [expr {[$::scan_order::first_in yMin] / double($::scan_order::dbu)}]]
set ::scan_order::order {}
set ::scan_order::crossings 0
set position 0
while {$position < [llength $::scan_order::leaf_items]} {
  set top [lindex $::scan_order::leaf_items $position 1]
  set group {}
  while {$position < [llength $::scan_order::leaf_items] &&
         [lindex $::scan_order::leaf_items $position 1] > $top - $::scan_order::window} {
    lassign [lindex $::scan_order::leaf_items $position] leaf arrival x y
    lappend group [list $leaf $x $y]
    incr position
  }
  foreach leaf [::scan_order::tour $group $::scan_order::here] {
    set items {}
    foreach inst [dict get $::scan_order::leaves $leaf] {
      lappend items [list $inst {*}[::scan_order::center $inst]]
    }
    set flops [::scan_order::tour $items $::scan_order::here]
    lappend ::scan_order::order {*}$flops
    set ::scan_order::here [::scan_order::center [lindex $flops end]]
    incr ::scan_order::crossings
  }
}

# cut the order into chains of equal length
set ::scan_order::chain_count [llength $::scan_order::ports]
set ::scan_order::chains {}
set start 0
for {set chain 0} {$chain < $::scan_order::chain_count} {incr chain} {
  set length [expr {$::scan_order::flop_count / $::scan_order::chain_count + \
    ($chain < $::scan_order::flop_count % $::scan_order::chain_count ? 1 : 0)}]
  if {$length > $::scan_order::max_length} {
    ::scan_order::fail "chain $chain would hold $length flops, over $::scan_order::max_length"
  }
  lappend ::scan_order::chains [lrange $::scan_order::order $start [expr {$start + $length - 1}]]
  incr start $length
}

# take every scan input off its old chain net
set ::scan_order::old_nets {}
foreach inst $::scan_order::order {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    dict set ::scan_order::old_nets [[$si getNet] getName] 1
  }
  $si disconnect
}
set ::scan_order::buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::scan_order::new_buffers 0

# Stitch each chain. A chain's last flop drives the scan output's port
# buffer through a buffer of its own beside the flop, so that the wire to
# the pin edge does not load the flop's functional output.
set ::scan_order::records {}
set ::scan_order::total_wire 0.0
foreach port $::scan_order::ports insts $::scan_order::chains {
  lassign $port index in_name out_name
  set previous [dict get $::scan_order::heads $index]
  set wire [::scan_order::distance [::scan_order::center [$::scan_order::block findBTerm $in_name]] \
    [::scan_order::center [lindex $insts 0]]]
  set last_at ""
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::scan_order::block "scan_q_[$inst getId]"]
      $qn connect $previous
    }
    if {$last_at ne ""} {
      set wire [expr {$wire + [::scan_order::distance $last_at [::scan_order::center $inst]]}]
    }
    set last_at [::scan_order::center $inst]
  }
  set last [lindex $insts end]
  if {[regexp $::scan_order::keep [$last getName]]} {
    ::scan_order::fail "chain $index ends on synchronizer flop [$last getName]"
  }

  set tail [dict get $::scan_order::tails $index]
  set old_net [[$tail findITerm A] getNet]
  [$tail findITerm A] disconnect
  set name scan_tail_$index
  set buffer [odb::dbInst_create $::scan_order::block $::scan_order::buffer_master $name]
  set tail_net [odb::dbNet_create $::scan_order::block ${name}_net]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $tail_net
  [$tail findITerm A] connect $tail_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::scan_order::new_buffers
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  set wire [expr {$wire + [::scan_order::distance $last_at [::scan_order::center $tail]]}]
  set ::scan_order::total_wire [expr {$::scan_order::total_wire + $wire}]
  lappend ::scan_order::records [list $index $in_name $out_name $insts $wire]
}

# Remove buffers that fed only old chain links and now drive nothing.
set ::scan_order::removed 0
set pending [dict keys $::scan_order::old_nets]
while {[llength $pending]} {
  set net [$::scan_order::block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![::scan_order::is_buffer [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ::scan_order::removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
puts "scan_order: $::scan_order::new_buffers tail buffers added, $::scan_order::removed dead chain buffers removed"

# walk every chain back from its port and compare it with the order
set ::scan_order::seen [dict create]
foreach record $::scan_order::records {
  lassign $record index in_name out_name insts wire
  set net [dict get $::scan_order::heads $index]
  set walked {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      ::scan_order::fail "net [$net getName] of chain $index feeds [llength $next] scan inputs"
    }
    if {![llength $next]} {
      break
    }
    lappend walked [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {$walked ne $insts} {
    ::scan_order::fail "chain $index does not walk as ordered"
  }
  foreach inst $insts {
    if {[dict exists $::scan_order::seen [$inst getId]]} {
      ::scan_order::fail "[$inst getName] is in two chains"
    }
    dict set ::scan_order::seen [$inst getId] 1
  }
  set leaves [llength [lsort -unique [lmap inst $insts {[[$inst findITerm CLK] getNet] getName}]]]
  puts [format "scan_order: chain %2d %-13s -> %-14s %4d flops on %3d leaves, %8.1f um" \
    $index $in_name $out_name [llength $insts] $leaves $wire]
}
if {[dict size $::scan_order::seen] != $::scan_order::flop_count} {
  ::scan_order::fail "[expr {$::scan_order::flop_count - [dict size $::scan_order::seen]}] scan flops left out"
}

# write the chain description again
set ::scan_order::json [open $::scan_order::json_path w]
puts $::scan_order::json "\{"
puts $::scan_order::json "  \"design\": [::scan_order::json_string [$::scan_order::block getName]],"
puts $::scan_order::json "  \"scan_enable\": \"scan_en\","
puts $::scan_order::json "  \"chains\": \["
set separator ""
foreach record $::scan_order::records {
  lassign $record index in_name out_name insts wire
  set names [lmap inst $insts {::scan_order::json_string [string map {\\ {}} [$inst getName]]}]
  puts -nonewline $::scan_order::json $separator
  puts $::scan_order::json "    \{\"index\": $index, \"scan_in\": [::scan_order::json_string $in_name],\
    \"scan_out\": [::scan_order::json_string $out_name], \"clock\": [::scan_order::json_string $::scan_order::clock],\
    \"edge\": \"rise\", \"length\": [llength $insts], \"inversions\": [llength $insts],\
    \"wire_um\": [format %.1f $wire],"
  puts -nonewline $::scan_order::json "     \"flops\": \[[join $names {, }]\]\}"
  set separator ",\n"
}
puts $::scan_order::json "\n  \]\n\}"
close $::scan_order::json
puts [format "scan_order: %d flops in %d chains, %d leaf groups, %.0f um of chain wire, written to %s" \
  $::scan_order::flop_count $::scan_order::chain_count $::scan_order::crossings $::scan_order::total_wire \
  $::scan_order::json_path]
