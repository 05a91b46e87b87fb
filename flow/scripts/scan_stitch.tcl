# Scan chain stitch

# ORFS sources this hook inside a proc, so the state lives in ::scan_stitch.
namespace eval ::scan_stitch {}
set ::scan_stitch::block [ord::get_db_block]
set ::scan_stitch::dbu [$::scan_stitch::block getDbUnitsPerMicron]
set ::scan_stitch::max_length 500
if {[info exists ::env(SCAN_MAX_CHAIN)] && $::env(SCAN_MAX_CHAIN) ne ""} {
  set ::scan_stitch::max_length $::env(SCAN_MAX_CHAIN)
}

proc ::scan_stitch::fail {message} {
  utl::error FLW 9200 "scan_stitch: $message"
}

proc ::scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc ::scan_stitch::sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend result $iterm
    }
  }
  return $result
}

proc ::scan_stitch::is_buffer {master_name} {
  return [regexp {^(BUF|HB[0-9])} $master_name]
}

proc ::scan_stitch::is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Walk a clock pin back to its port through buffers, inverters and clock
# gates. Returns the port name and the number of inversions.
proc ::scan_stitch::clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return {}
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $master_name]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return {}
    }
  }
  return {}
}

# A free scan input has no load, or only a port buffer without a load.
# Returns the net that the chain head connects to, or NULL.
proc ::scan_stitch::head_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_stitch::block [$bterm getName]]
    $bterm connect $net
  }
  while {1} {
    set loads [sinks $net]
    if {[llength $loads] == 0} {
      return $net
    }
    if {[llength $loads] > 1} {
      return NULL
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::scan_stitch::block "[$inst getName]_out"]
      [$inst findITerm Y] connect $net
    }
  }
}

# Add a port buffer beside the pin. Sign-off wants one at every port that
# switches, and the flow buffered the ports before the chains existed.
proc ::scan_stitch::add_port_buffer {bterm} {
  set name "scan_buffer_[string map {[ _ ] {}} [$bterm getName]]"
  set inst [odb::dbInst_create $::scan_stitch::block $::scan_stitch::buffer_master $name]
  lassign [port_center $bterm] x y
  set core [$::scan_stitch::block getCoreArea]
  set width [$::scan_stitch::buffer_master getWidth]
  set height [$::scan_stitch::buffer_master getHeight]
  set x [expr {min(max(int($x * $::scan_stitch::dbu), [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(int($y * $::scan_stitch::dbu), [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::scan_stitch::added
  return $inst
}

# Take the tie-low off a scan output and return the port buffer whose
# input the chain end will drive. Fails on anything but a tie-low, since
# such an output already carries a signal.
proc ::scan_stitch::release_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_stitch::block [$bterm getName]]
    $bterm connect $net
  }
  if {[llength [sinks $net]] > 0 || [llength [$net getBTerms]] > 1} {
    fail "[$bterm getName] has other loads on its net"
  }

  set removed {}
  set buffer NULL
  set walk $net
  while {1} {
    set source [driver $walk]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      lappend removed $inst
      break
    }
    if {![is_buffer $master_name]} {
      fail "[$bterm getName] is driven by [$inst getName] ($master_name), not by a tie-low"
    }
    if {$buffer eq "NULL"} {
      set buffer $inst
    } else {
      lappend removed $inst
    }
    set walk [[$inst findITerm A] getNet]
    if {$walk eq "NULL"} {
      break
    }
    if {[llength [sinks $walk]] != 1} {
      fail "[$bterm getName] is driven through [$walk getName], which has other loads"
    }
  }

  # free the port buffer input, then drop the tie and the buffers before it
  if {$buffer ne "NULL"} {
    [$buffer findITerm A] disconnect
  } else {
    set tie_pin [driver $net]
    if {$tie_pin ne "NULL"} {
      $tie_pin disconnect
    }
    set buffer [add_port_buffer $bterm]
    [$buffer findITerm Y] connect $net
  }
  foreach inst $removed {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach dead $nets {
      if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
        odb::dbNet_destroy $dead
      }
    }
  }
  incr ::scan_stitch::removed [llength $removed]
  return $buffer
}

proc ::scan_stitch::box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_stitch::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_stitch::dbu}]]
}

proc ::scan_stitch::center {inst} {
  return [box_center [$inst getBBox]]
}

proc ::scan_stitch::port_center {bterm} {
  return [box_center [$bterm getBBox]]
}

proc ::scan_stitch::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::scan_stitch::json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Verilog-style name, without the backslashes that escape brackets
proc ::scan_stitch::plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# collect the scan flops by clock domain
set ::scan_stitch::domains [dict create]
set ::scan_stitch::flop_count 0
foreach inst [$::scan_stitch::block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![$inst isPlaced]} {
    ::scan_stitch::fail "[$inst getName] is not placed, so the chains cannot follow placement"
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    ::scan_stitch::fail "[$inst getName] already has SI on [[$si getNet] getName]"
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    ::scan_stitch::fail "[$inst getName] has no scan enable"
  }
  set root [::scan_stitch::clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    ::scan_stitch::fail "clock of [$inst getName] does not trace back to a port"
  }
  lassign $root port inversions
  set edge [expr {[string match SDFL* $master_name] ^ ($inversions % 2) ? "fall" : "rise"}]
  dict lappend ::scan_stitch::domains "$port $edge" $inst
  incr ::scan_stitch::flop_count
}
if {$::scan_stitch::flop_count == 0} {
  ::scan_stitch::fail "no scan flop in [$::scan_stitch::block getName]"
}
dict for {domain insts} $::scan_stitch::domains {
  puts "scan_stitch: domain $domain: [llength $insts] flops"
}

# find the free scan ports
set ::scan_stitch::buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {[info exists ::env(SCAN_PORT_BUFFER)] && $::env(SCAN_PORT_BUFFER) ne ""} {
  set ::scan_stitch::buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
}
if {$::scan_stitch::buffer_master eq "NULL"} {
  ::scan_stitch::fail "no port buffer cell"
}
set ::scan_stitch::added 0
set ::scan_stitch::removed 0
set ::scan_stitch::ports {}
foreach bterm [$::scan_stitch::block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set head [::scan_stitch::head_net $bterm]
  if {$head eq "NULL"} {
    continue
  }
  set out_port [$::scan_stitch::block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    ::scan_stitch::fail "scan_in\[$index\] is free but there is no scan_out\[$index\]"
  }
  if {$head eq [$bterm getNet]} {
    set buffer [::scan_stitch::add_port_buffer $bterm]
    [$buffer findITerm A] connect $head
    set head [odb::dbNet_create $::scan_stitch::block "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $head
  }
  lappend ::scan_stitch::ports [list $index $bterm $head $out_port]
}
set ::scan_stitch::ports [lsort -integer -index 0 $::scan_stitch::ports]
set ::scan_stitch::chain_count [llength $::scan_stitch::ports]
puts "scan_stitch: $::scan_stitch::chain_count free scan inputs:\
  [lmap port $::scan_stitch::ports {lindex $port 0}]"
if {$::scan_stitch::chain_count == 0} {
  ::scan_stitch::fail "no free scan_in port"
}
if {$::scan_stitch::flop_count < $::scan_stitch::chain_count} {
  ::scan_stitch::fail "$::scan_stitch::flop_count scan flops cannot fill $::scan_stitch::chain_count chains"
}

# Reserve ports for a clock where the constraints expect it, for example
# SCAN_DOMAIN_PORTS = "bus_clk:78,79". Other clocks share the rest.
set ::scan_stitch::reserved [dict create]
set ::scan_stitch::share [dict create]
if {[info exists ::env(SCAN_DOMAIN_PORTS)]} {
  foreach item $::env(SCAN_DOMAIN_PORTS) {
    if {![regexp {^([^:]+):([0-9,]+)$} $item -> clock indices]} {
      ::scan_stitch::fail "SCAN_DOMAIN_PORTS entry '$item' is not CLOCK:INDEX,INDEX"
    }
    set matches [lsearch -all -inline -glob [dict keys $::scan_stitch::domains] "$clock *"]
    if {[llength $matches] != 1} {
      ::scan_stitch::fail "SCAN_DOMAIN_PORTS names $clock, which clocks [llength $matches] scan domains"
    }
    foreach index [split $indices ,] {
      if {[lsearch -integer -index 0 $::scan_stitch::ports $index] < 0} {
        ::scan_stitch::fail "SCAN_DOMAIN_PORTS gives $clock scan_in\[$index\], which is not a free scan input"
      }
      dict set ::scan_stitch::reserved $index $clock
    }
    dict set ::scan_stitch::share [lindex $matches 0] [llength [split $indices ,]]
  }
}

# Give each other domain enough chains for the length limit, then hand the
# rest to the domain with the longest chains.
set ::scan_stitch::used [dict size $::scan_stitch::reserved]
set ::scan_stitch::open [dict create]
dict for {domain insts} $::scan_stitch::domains {
  set needed [expr {max(1, ([llength $insts] + $::scan_stitch::max_length - 1) / $::scan_stitch::max_length)}]
  if {[dict exists $::scan_stitch::share $domain]} {
    if {[dict get $::scan_stitch::share $domain] < $needed} {
      ::scan_stitch::fail "$domain needs $needed chains, SCAN_DOMAIN_PORTS gives it [dict get $::scan_stitch::share $domain]"
    }
    continue
  }
  dict set ::scan_stitch::share $domain $needed
  dict set ::scan_stitch::open $domain 1
  incr ::scan_stitch::used $needed
}
if {$::scan_stitch::used > $::scan_stitch::chain_count} {
  ::scan_stitch::fail "$::scan_stitch::used chains needed for $::scan_stitch::flop_count flops,\
    only $::scan_stitch::chain_count scan inputs are free"
}
while {$::scan_stitch::used < $::scan_stitch::chain_count} {
  set longest {}
  set longest_length 0
  dict for {domain chains} $::scan_stitch::share {
    set length [expr {double([llength [dict get $::scan_stitch::domains $domain]]) / $chains}]
    if {[dict exists $::scan_stitch::open $domain] && $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  if {$longest eq {}} {
    ::scan_stitch::fail "[expr {$::scan_stitch::chain_count - $::scan_stitch::used}] free scan inputs are left for no domain"
  }
  dict incr ::scan_stitch::share $longest
  incr ::scan_stitch::used
}

# Order each domain as a serpentine over horizontal bands and cut it into
# runs of equal length. The band height that minimizes the wire of a
# serpentine over n uniform points in an area A is about sqrt(3A/n).
set ::scan_stitch::segments {}
dict for {domain insts} $::scan_stitch::domains {
  set points {}
  set xs {}
  set ys {}
  foreach inst $insts {
    set position [::scan_stitch::center $inst]
    lappend points [list $inst {*}$position]
    lappend xs [lindex $position 0]
    lappend ys [lindex $position 1]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_low) * ([tcl::mathfunc::max {*}$ys] - $y_low))}]
  set band [expr {max(0.27, sqrt(3.0 * $area / [llength $insts]))}]

  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - $y_low) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $y $inst $x]
  }
  set ordered [lsort -real -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]

  set chains [dict get $::scan_stitch::share $domain]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set run [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set first [lindex $run 0]
    set last [lindex $run end]
    lappend ::scan_stitch::segments [list $domain \
      [lmap item $run {lindex $item 3}] \
      [list [lindex $first 4] [lindex $first 2]] [list [lindex $last 4] [lindex $last 2]]]
  }
  puts "scan_stitch: domain $domain: $chains chains, band [format %.2f $band] um"
}

# Pair runs with ports, closest first, and turn each run to face its ports.
set ::scan_stitch::pairs {}
set segment_index 0
foreach segment $::scan_stitch::segments {
  lassign $segment domain insts head tail
  set port_index 0
  foreach port $::scan_stitch::ports {
    set owner ""
    if {[dict exists $::scan_stitch::reserved [lindex $port 0]]} {
      set owner [dict get $::scan_stitch::reserved [lindex $port 0]]
    }
    set clock [lindex $domain 0]
    set clock_reserved [expr {$clock in [dict values $::scan_stitch::reserved]}]
    if {($owner ne "" && $owner ne $clock) || ($owner eq "" && $clock_reserved)} {
      incr port_index
      continue
    }
    set in_at [::scan_stitch::port_center [lindex $port 1]]
    set out_at [::scan_stitch::port_center [lindex $port 3]]
    set forward [expr {[::scan_stitch::distance $in_at $head] + [::scan_stitch::distance $tail $out_at]}]
    set backward [expr {[::scan_stitch::distance $in_at $tail] + [::scan_stitch::distance $head $out_at]}]
    lappend ::scan_stitch::pairs [list [expr {min($forward, $backward)}] $segment_index $port_index \
      [expr {$backward < $forward}]]
    incr port_index
  }
  incr segment_index
}
set ::scan_stitch::taken_segments [dict create]
set ::scan_stitch::taken_ports [dict create]
set ::scan_stitch::chains {}
foreach pair [lsort -real -index 0 $::scan_stitch::pairs] {
  lassign $pair cost segment_index port_index reverse
  if {[dict exists $::scan_stitch::taken_segments $segment_index] ||
      [dict exists $::scan_stitch::taken_ports $port_index]} {
    continue
  }
  dict set ::scan_stitch::taken_segments $segment_index 1
  dict set ::scan_stitch::taken_ports $port_index 1
  set segment [lindex $::scan_stitch::segments $segment_index]
  set insts [lindex $segment 1]
  if {$reverse} {
    set insts [lreverse $insts]
  }
  lappend ::scan_stitch::chains [list [lindex $::scan_stitch::ports $port_index] [lindex $segment 0] $insts]
}
if {[llength $::scan_stitch::chains] != [llength $::scan_stitch::segments]} {
  ::scan_stitch::fail "[expr {[llength $::scan_stitch::segments] - [llength $::scan_stitch::chains]}] chains found no scan port"
}
set ::scan_stitch::chains [lsort -integer -index {0 0} $::scan_stitch::chains]

# connect the chains
set ::scan_stitch::out_buffers [dict create]
foreach chain $::scan_stitch::chains {
  lassign $chain port domain insts
  lassign $port index in_port head out_port
  if {[llength $insts] > $::scan_stitch::max_length} {
    ::scan_stitch::fail "chain $index would hold [llength $insts] flops, over $::scan_stitch::max_length"
  }
  set out_buffer [::scan_stitch::release_output $out_port]

  set previous $head
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::scan_stitch::block "scan_q_[$inst getId]"]
      $qn connect $previous
    }
  }
  [$out_buffer findITerm A] connect $previous
  dict set ::scan_stitch::out_buffers $index $out_buffer
}
puts "scan_stitch: removed $::scan_stitch::removed tie and buffer cells from the scan outputs,\
  added $::scan_stitch::added port buffers"

# Walk each chain from its port again and compare it with the plan.
set ::scan_stitch::keep {(^|\.)(release|assert)_stage\\?\[}
if {[info exists ::env(SCAN_KEEP_REGEXP)] && $::env(SCAN_KEEP_REGEXP) ne ""} {
  set ::scan_stitch::keep $::env(SCAN_KEEP_REGEXP)
}
set ::scan_stitch::chained [dict create]
set ::scan_stitch::records {}
set ::scan_stitch::total_wire 0.0
foreach chain $::scan_stitch::chains {
  lassign $chain port domain insts
  lassign $port index in_port head out_port
  set net $head
  set walked {}
  set inversions 0
  while {1} {
    set next {}
    foreach iterm [::scan_stitch::sinks $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next $inst
      }
    }
    if {[llength $next] > 1} {
      ::scan_stitch::fail "net [$net getName] of chain $index feeds [llength $next] scan inputs"
    }
    if {[llength $next] == 0} {
      break
    }
    set inst [lindex $next 0]
    lappend walked $inst
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
  if {$walked ne $insts} {
    ::scan_stitch::fail "chain $index does not walk as stitched"
  }
  set out_buffer [dict get $::scan_stitch::out_buffers $index]
  if {[[$out_buffer findITerm A] getNet] ne $net || [[$out_buffer findITerm Y] getNet] ne [$out_port getNet]} {
    ::scan_stitch::fail "chain $index does not end on [$out_port getName]"
  }
  set last [lindex $insts end]
  if {[regexp $::scan_stitch::keep [$last getName]]} {
    ::scan_stitch::fail "chain $index ends on synchronizer flop [$last getName]"
  }

  set wire [::scan_stitch::distance [::scan_stitch::port_center $in_port] [::scan_stitch::center [lindex $insts 0]]]
  set wire [expr {$wire + [::scan_stitch::distance [::scan_stitch::center $last] [::scan_stitch::port_center $out_port]]}]
  for {set position 1} {$position < [llength $insts]} {incr position} {
    set wire [expr {$wire + [::scan_stitch::distance [::scan_stitch::center [lindex $insts $position-1]] \
      [::scan_stitch::center [lindex $insts $position]]]}]
  }
  set ::scan_stitch::total_wire [expr {$::scan_stitch::total_wire + $wire}]

  foreach inst $insts {
    if {[dict exists $::scan_stitch::chained [$inst getId]]} {
      ::scan_stitch::fail "[$inst getName] is in two chains"
    }
    dict set ::scan_stitch::chained [$inst getId] $index
    set root [::scan_stitch::clock_root [$inst findITerm CLK]]
    if {[lindex $root 0] ne [lindex $domain 0]} {
      ::scan_stitch::fail "chain $index mixes [lindex $domain 0] with [lindex $root 0] at [$inst getName]"
    }
  }
  lappend ::scan_stitch::records [list $index [$in_port getName] [$out_port getName] $domain $insts $inversions $wire]
  puts [format "scan_stitch: chain %2d %-13s -> %-14s %-12s %4d flops, %4d inversions, %8.1f um" \
    $index [$in_port getName] [$out_port getName] $domain [llength $insts] $inversions $wire]
}
if {[dict size $::scan_stitch::chained] != $::scan_stitch::flop_count} {
  ::scan_stitch::fail "[expr {$::scan_stitch::flop_count - [dict size $::scan_stitch::chained]}] scan flops left out of the chains"
}
foreach inst [$::scan_stitch::block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    ::scan_stitch::fail "[$inst getName] has an open SI"
  }
}

# End each chain of a hardened block in a flop of this level beside its
# scan output port (SCAN_BLOCK_TAILS = 1). The block's last flop then drives
# only a flop of this level through its own output buffer, so no functional
# path runs from inside the block to a far edge pin. The tail samples the
# block's scan output in both modes (D and SI on one net).
set ::scan_stitch::tails {}
if {[info exists ::env(SCAN_BLOCK_TAILS)] && $::env(SCAN_BLOCK_TAILS) eq "1"} {
  set ::scan_stitch::tail_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
  set ::scan_stitch::clock_port [$::scan_stitch::block findBTerm clk]
  set ::scan_stitch::enable_port [$::scan_stitch::block findBTerm scan_en]
  if {$::scan_stitch::tail_master eq "NULL" || $::scan_stitch::clock_port eq "NULL" || $::scan_stitch::enable_port eq "NULL"} {
    ::scan_stitch::fail "block tails need SDFHx1_ASAP7_75t_R and the ports clk and scan_en"
  }

  # scan enable net as the level's own scan flops see it
  set ::scan_stitch::enable_net NULL
  foreach record $::scan_stitch::records {
    if {[lindex $record 3 0] eq "clk"} {
      set ::scan_stitch::enable_net [[[lindex $record 4 0] findITerm SE] getNet]
      break
    }
  }
  if {$::scan_stitch::enable_net eq "NULL"} {
    ::scan_stitch::fail "no scan flop on clk gives the scan enable net for the block tails"
  }

  foreach bterm [$::scan_stitch::block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    if {[dict exists $::scan_stitch::out_buffers $index]} continue

    # walk back through buffers to a block's output pin
    set port_buffer NULL
    set net [$bterm getNet]
    set source NULL
    while {$net ne "NULL"} {
      set source [::scan_stitch::driver $net]
      if {$source eq "NULL"} break
      set inst [$source getInst]
      if {[[$inst getMaster] isBlock]} break
      if {![::scan_stitch::is_buffer [[$inst getMaster] getName]]} {
        set source NULL
        break
      }
      set port_buffer $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$source eq "NULL" || ![[[$source getInst] getMaster] isBlock]} continue
    if {$port_buffer eq "NULL"} {
      ::scan_stitch::fail "[$bterm getName] has no port buffer to put its tail before"
    }
    if {[llength [::scan_stitch::sinks $net]] != 1} {
      ::scan_stitch::fail "[$net getName] from [[$source getInst] getName] feeds more than the port buffer of [$bterm getName]"
    }

    set name "scan_tail_$index"
    set tail [odb::dbInst_create $::scan_stitch::block $::scan_stitch::tail_master $name]
    [$port_buffer findITerm A] disconnect
    [$tail findITerm D] connect $net
    [$tail findITerm SI] connect $net
    [$tail findITerm SE] connect $::scan_stitch::enable_net
    [$tail findITerm CLK] connect [$::scan_stitch::clock_port getNet]
    set tail_net [odb::dbNet_create $::scan_stitch::block "${name}_q"]
    [$tail findITerm QN] connect $tail_net
    [$port_buffer findITerm A] connect $tail_net
    lassign [$port_buffer getLocation] x y
    $tail setLocation [expr {max([[$::scan_stitch::block getCoreArea] xMin], $x - [$::scan_stitch::tail_master getWidth])}] $y
    $tail setPlacementStatus PLACED
    lappend ::scan_stitch::tails [list [$bterm getName] [::scan_stitch::plain_name $tail] [[$source getInst] getName]/[[$source getMTerm] getName]]
  }
  puts "scan_stitch: [llength $::scan_stitch::tails] block scan outputs end in a tail flop of this level"
  if {![llength $::scan_stitch::tails]} {
    ::scan_stitch::fail "SCAN_BLOCK_TAILS is set, but no scan output is driven from a block"
  }
}

# write the chain description
if {[info exists ::env(SCAN_CHAINS_JSON)] && $::env(SCAN_CHAINS_JSON) ne ""} {
  set ::scan_stitch::json_path $::env(SCAN_CHAINS_JSON)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set ::scan_stitch::json_path $::env(RESULTS_DIR)/scan_chains.json
} else {
  ::scan_stitch::fail "neither SCAN_CHAINS_JSON nor RESULTS_DIR is set"
}
set ::scan_stitch::json [open $::scan_stitch::json_path w]
puts $::scan_stitch::json "\{"
puts $::scan_stitch::json "  \"design\": [::scan_stitch::json_string [$::scan_stitch::block getName]],"
puts $::scan_stitch::json "  \"scan_enable\": \"scan_en\","
puts $::scan_stitch::json "  \"chains\": \["
set ::scan_stitch::separator ""
foreach record $::scan_stitch::records {
  lassign $record index in_name out_name domain insts inversions wire
  set names [lmap inst $insts {::scan_stitch::json_string [::scan_stitch::plain_name $inst]}]
  puts -nonewline $::scan_stitch::json $::scan_stitch::separator
  puts $::scan_stitch::json "    \{\"index\": $index, \"scan_in\": [::scan_stitch::json_string $in_name],\
    \"scan_out\": [::scan_stitch::json_string $out_name], \"clock\": [::scan_stitch::json_string [lindex $domain 0]],\
    \"edge\": \"[lindex $domain 1]\", \"length\": [llength $insts], \"inversions\": $inversions,\
    \"wire_um\": [format %.1f $wire],"
  puts -nonewline $::scan_stitch::json "     \"flops\": \[[join $names {, }]\]\}"
  set ::scan_stitch::separator ",\n"
}
puts -nonewline $::scan_stitch::json "\n  \]"
if {[llength $::scan_stitch::tails]} {
  puts $::scan_stitch::json ","
  puts $::scan_stitch::json "  \"block_tails\": \["
  set ::scan_stitch::separator ""
  foreach tail $::scan_stitch::tails {
    lassign $tail port flop source
    puts -nonewline $::scan_stitch::json "$::scan_stitch::separator    \{\"scan_out\": [::scan_stitch::json_string $port],\
      \"flops\": \[[::scan_stitch::json_string $flop]\], \"inversions\": 1, \"after\": [::scan_stitch::json_string $source]\}"
    set ::scan_stitch::separator ",\n"
  }
  puts -nonewline $::scan_stitch::json "\n  \]"
}
puts $::scan_stitch::json "\n\}"
close $::scan_stitch::json
puts "scan_stitch: $::scan_stitch::flop_count flops in $::scan_stitch::chain_count chains,\
  [format %.0f $::scan_stitch::total_wire] um of chain wire, written to $::scan_stitch::json_path"
