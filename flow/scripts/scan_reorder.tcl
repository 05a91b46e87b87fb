# Scan chain order by clock arrival

# The chains are stitched by place before the tree, so a shift path often
# runs from an early leaf into a late one and needs hold buffers. Once the
# tree is built, each chain keeps its flops and ports, and its flops are
# taken leaf by leaf, latest leaf first, in their stitched order within a
# leaf. A shift path then runs within a leaf or into an earlier one.
#
# The first and last flops of a chain are port registers, on the paths
# from its scan input and to its scan output, and must be clocked within
# the port skew limit of the registers' mean. Latest leaf first put a gated
# command decoder leaf at the head of a chain, 54.7 ps after the mean at
# the slow corner against 46.9 (run mcr_route_12). So the leaf nearest the
# mean of the chain's clock comes first, and the next nearest last. Each
# chain then has at most two shift paths into a later leaf.
namespace eval ::scan_reorder {}
set ::scan_reorder::block [ord::get_db_block]
set ::scan_reorder::dbu [$::scan_reorder::block getDbUnitsPerMicron]
set ::scan_reorder::json $::env(RESULTS_DIR)/scan_chains.json
if {![file exists $::scan_reorder::json]} {
  utl::error FLW 9300 "scan_reorder: no chain description at $::scan_reorder::json"
}

# Read the chains: index, scan ports and flop names, one chain a line. The
# order is taken from the netlist below, since this file may hold the order
# of an earlier run of this stage.
set ::scan_reorder::listing [exec python3 -c {
import json, sys
for chain in json.load(open(sys.argv[1]))["chains"]:
    print(chain["index"], chain["scan_in"], chain["scan_out"], *chain["flops"])
} $::scan_reorder::json]

# scan flops by their plain name
set ::scan_reorder::by_name [dict create]
foreach inst [$::scan_reorder::block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set ::scan_reorder::by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

proc ::scan_reorder::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_reorder::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_reorder::dbu}]]
}

proc ::scan_reorder::wire {insts} {
  set total 0.0
  foreach a [lrange $insts 0 end-1] b [lrange $insts 1 end] {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    set total [expr {$total + abs($ax - $bx) + abs($ay - $by)}]
  }
  return $total
}

# count the shift paths that run into a later leaf
proc ::scan_reorder::late_steps {insts arrivals} {
  set count 0
  foreach a [lrange $insts 0 end-1] b [lrange $insts 1 end] {
    if {[dict get $arrivals $b] > [dict get $arrivals $a] + 1.0} {
      incr count
    }
  }
  return $count
}

# the chain's next flop: a scan input on the net, or past buffers
proc ::scan_reorder::next_flop {net listed depth} {
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "SI" && [$sink getInst] in $listed} {
      return [$sink getInst]
    }
  }
  if {$depth >= 4} {
    return NULL
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || ![regexp {^BUF} [[[$sink getInst] getMaster] getName]]} continue
    set output [[$sink getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set found [::scan_reorder::next_flop [$output getNet] $listed [expr {$depth + 1}]]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Record the net on every input pin except the scan inputs. Only the
# scan inputs and the pins that lead to the scan outputs may change.
set ::scan_reorder::inputs [dict create]
foreach inst [$::scan_reorder::block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "SI"} continue
    dict set ::scan_reorder::inputs [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
}

# mean clock arrival of the chained flops of each clock, slow corner
set ::scan_reorder::sums [dict create]
foreach line [split $::scan_reorder::listing "\n"] {
  foreach name [lrange $line 3 end] {
    if {![dict exists $::scan_reorder::by_name $name]} continue
    set pin [get_pins [[dict get $::scan_reorder::by_name $name] getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set clock_name [get_full_name [lindex [get_property $pin clocks] 0]]
    dict update ::scan_reorder::sums $clock_name entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] sum count
      set entry [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    }
  }
}
set ::scan_reorder::means [dict create]
dict for {clock_name entry} $::scan_reorder::sums {
  lassign $entry sum count
  dict set ::scan_reorder::means $clock_name [expr {$sum / $count}]
  puts [format "scan_reorder: %d chained flops on %s, mean clock arrival %.1f ps" $count $clock_name [expr {$sum / $count}]]
}

# the leaf group nearest an arrival
proc ::scan_reorder::nearest {groups arrival} {
  set best 0
  set index 0
  foreach group $groups {
    if {abs([lindex $group 0] - $arrival) < abs([lindex [lindex $groups $best] 0] - $arrival)} {
      set best $index
    }
    incr index
  }
  return $best
}

set ::scan_reorder::out_pins {}
set ::scan_reorder::orders {}
set ::scan_reorder::before 0
set ::scan_reorder::after 0
set ::scan_reorder::wire_before 0.0
set ::scan_reorder::wire_after 0.0
set ::scan_reorder::dropped 0
foreach line [split $::scan_reorder::listing "\n"] {
  set names [lassign $line index scan_in scan_out]
  set listed {}
  foreach name $names {
    if {![dict exists $::scan_reorder::by_name $name]} {
      utl::error FLW 9301 "scan_reorder: chain $index names $name, which is no scan flop"
    }
    lappend listed [dict get $::scan_reorder::by_name $name]
  }

  # walk the chain from its scan input through buffers and scan flops
  set insts {}
  set net [[$::scan_reorder::block findBTerm $scan_in] getNet]
  while {$net ne "NULL" && [llength $insts] <= [llength $listed]} {
    set next [::scan_reorder::next_flop $net $listed 0]
    if {$next eq "NULL"} break
    lappend insts $next
    set net [[$next findITerm QN] getNet]
  }
  if {[lsort $insts] ne [lsort $listed]} {
    utl::error FLW 9304 "scan_reorder: chain $index walks [llength $insts] flops from $scan_in, its description lists [llength $listed]"
  }

  # leaf of each flop and the mean arrival of each leaf at the slow corner
  set arrivals [dict create]
  set leaves [dict create]
  foreach inst $insts {
    set clock_net [[$inst findITerm CLK] getNet]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 9302 "scan_reorder: [$inst getName] has no clock arrival"
    }
    dict set arrivals $inst $arrival
    dict lappend leaves [$clock_net getName] $inst
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $arrivals $inst]}]
    }
    lappend groups [list [expr {$sum / [llength $members]}] $members]
  }
  set groups [lsort -real -decreasing -index 0 $groups]
  set clock_name [get_full_name [lindex [get_property [get_pins [[lindex $insts 0] getName]/CLK] clocks] 0]]
  set clock_mean [dict get $::scan_reorder::means $clock_name]
  set first {}
  set last {}
  if {[llength $groups] > 1} {
    set at [::scan_reorder::nearest $groups $clock_mean]
    set first [list [lindex $groups $at]]
    set groups [lreplace $groups $at $at]
  }
  if {[llength $groups] > 1} {
    set at [::scan_reorder::nearest $groups $clock_mean]
    set last [list [lindex $groups $at]]
    set groups [lreplace $groups $at $at]
  }
  set ordered {}
  foreach group [concat $first $groups $last] {
    lappend ordered {*}[lindex $group 1]
  }
  set ::scan_reorder::ends [list [dict get $arrivals [lindex $ordered 0]] [dict get $arrivals [lindex $ordered end]]]
  puts [format "scan_reorder: chain %s on %s, first flop %.1f ps and last flop %.1f ps against the mean of %.1f ps" \
    $index $clock_name {*}$::scan_reorder::ends $clock_mean]
  incr ::scan_reorder::before [::scan_reorder::late_steps $insts $arrivals]
  incr ::scan_reorder::after [::scan_reorder::late_steps $ordered $arrivals]
  set ::scan_reorder::wire_before [expr {$::scan_reorder::wire_before + [::scan_reorder::wire $insts]}]
  set ::scan_reorder::wire_after [expr {$::scan_reorder::wire_after + [::scan_reorder::wire $ordered]}]

  # The chain's head net, and the input on the way to the scan output that
  # the last flop drives, past any buffer that placement put between. The
  # pin moved to the new last flop is the first one, seen from the port,
  # whose net has other loads. A repair buffer on the last flop's output can
  # drive logic as well as the way out: in mcr_route_10 moving its input
  # gave the fill master's address adder another flop's output.
  set head [[[lindex $insts 0] findITerm SI] getNet]
  set last_net [[[lindex $insts end] findITerm QN] getNet]
  set net [[$::scan_reorder::block findBTerm $scan_out] getNet]
  if {[llength [$net getITerms]] != 1} {
    utl::error FLW 9305 "scan_reorder: the net of $scan_out drives logic as well as the port"
  }
  set out_pin NULL
  for {set depth 0} {$depth < 16 && $net ne "NULL" && $out_pin eq "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq $last_net || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      set out_pin $input
    }
  }
  if {$out_pin eq "NULL"} {
    utl::error FLW 9303 "scan_reorder: chain $index does not reach $scan_out through buffers"
  }
  lappend ::scan_reorder::out_pins $out_pin

  # stitch again in the new order
  set old_nets {}
  foreach inst $insts {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  $out_pin disconnect
  set previous $head
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_pin connect $previous

  # drop buffers left driving nothing on the old links
  foreach net $old_nets {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set buffer [$driver getInst]
      set input_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr ::scan_reorder::dropped
      set net $input_net
    }
  }
  lappend ::scan_reorder::orders [list $index [::scan_reorder::wire $ordered] \
    [lmap inst $ordered {string map {\\ {}} [$inst getName]}]]
}
# Check that each moved pin leads to its scan output alone, and that no
# other input changed its net.
set ::scan_reorder::moved [dict create]
foreach pin $::scan_reorder::out_pins {
  dict set ::scan_reorder::moved [[$pin getInst] getName]/[[$pin getMTerm] getName] 1
  set inst [$pin getInst]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} break
    set sinks [lsearch -all -inline -not [$net getITerms] [$inst findITerm Y]]
    if {[llength $sinks] != 1} {
      utl::error FLW 9307 "scan_reorder: [$inst getName] on the way to a scan output also drives [expr {[llength $sinks] - 1}] other inputs"
    }
    set inst [[lindex $sinks 0] getInst]
  }
}
dict for {name net_name} $::scan_reorder::inputs {
  if {[dict exists $::scan_reorder::moved $name]} continue
  set split [string last / $name]
  set inst [$::scan_reorder::block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    utl::error FLW 9306 "scan_reorder: $name moved from $net_name to [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}

puts [format "scan_reorder: %d chains, shift paths into a later leaf %d before and %d after, chain wire %.0f to %.0f um, %d buffers dropped" \
  [llength $::scan_reorder::orders] $::scan_reorder::before $::scan_reorder::after \
  $::scan_reorder::wire_before $::scan_reorder::wire_after $::scan_reorder::dropped]

# write the new order into the chain description
set ::scan_reorder::order_file [file tempfile ::scan_reorder::order_path /tmp/scan_order.txt]
foreach order $::scan_reorder::orders {
  puts $::scan_reorder::order_file [join [list [lindex $order 0] [format %.1f [lindex $order 1]] {*}[lindex $order 2]] "\t"]
}
close $::scan_reorder::order_file
exec python3 -c {
import json, sys
path, orders = sys.argv[1], sys.argv[2]
description = json.load(open(path))
chains = {chain["index"]: chain for chain in description["chains"]}
for line in open(orders):
    index, wire, *flops = line.rstrip("\n").split("\t")
    chain = chains[int(index)]
    if sorted(flops) != sorted(chain["flops"]):
        sys.exit(f"scan_reorder: chain {index} would change its flops")
    chain["flops"] = flops
    chain["wire_um"] = float(wire)
json.dump(description, open(path, "w"), indent=1)
} $::scan_reorder::json $::scan_reorder::order_path
file delete $::scan_reorder::order_path
puts "scan_reorder: chain order written to $::scan_reorder::json"
