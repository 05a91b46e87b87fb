# Floorplan and scan check of a placed level

set check_name floorplan_check
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir check_common.tcl]

# read the rules and the flow settings
set rules_file [env_value FLOORPLAN_RULES ""]
set config_file [env_value FLOW_CONFIG ""]
foreach {variable path} [list FLOORPLAN_RULES $rules_file FLOW_CONFIG $config_file] {
  if {$path eq "" || ![file exists $path]} {
    check_fail "$variable names no file ($path)"
  }
}
if {[catch {source $rules_file} message]} {
  check_fail "cannot read the rules in $rules_file: $message"
}
foreach key {level utilization_target utilization_tolerance max_routing_layer pins halo_variables
             blockages macro_master macro_count macro_pair_orients partition_master partition_orients
             chains_expected chain_count chain_max_flops scan_in_ports scan_out_ports sync_first_stages} {
  if {![info exists rules($key)]} {
    check_fail "$rules_file sets no rules($key)"
  }
}
puts "$check_name: rules for $rules(level) from $rules_file, flow settings from $config_file"

# Ask make for a flow setting, so that includes and expressions in the
# flow configuration resolve as they do in the flow.
proc config_value {name} {
  set makefile [file tempfile path /tmp/flow_setting.mk]
  puts $makefile "include [file normalize $::config_file]"
  puts $makefile "print_flow_setting: ; @echo '\$($name)'"
  close $makefile
  set status [catch {exec -ignorestderr make --no-print-directory -s -f $path print_flow_setting} value]
  file delete $path
  if {$status} {
    check_fail "make cannot read $::config_file: $value"
  }
  set value [string trim $value]
  if {$value eq ""} {
    check_fail "$::config_file does not set $name"
  }
  return $value
}

set block [load_design]
set tech [[ord::get_db] getTech]
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set failures 0
proc miss {message} {
  puts "$::check_name: FAIL $message"
  incr ::failures
}

# Utilization is measured by its own script, in a second session on the
# same inputs.
puts "$check_name: utilization"
set ::env(UTILIZATION_TARGET) $rules(utilization_target)
set ::env(UTILIZATION_TOLERANCE) $rules(utilization_tolerance)
set status [catch {exec [env_value OPENROAD_EXE openroad] -exit -no_splash \
  [file join $script_dir utilization.tcl] 2>@1} output]
foreach line [split $output "\n"] {
  if {![regexp {^(\[INFO|child process exited)} $line]} {
    puts "  $line"
  }
}
if {$status} {
  miss "the utilization check failed against $rules(utilization_target)%"
}

# routing layers
puts "$check_name: routing layers"
set max_layer [config_value MAX_ROUTING_LAYER]
puts "$check_name: MAX_ROUTING_LAYER $max_layer, the level routes to $rules(max_routing_layer)"
if {$max_layer ne $rules(max_routing_layer)} {
  miss "MAX_ROUTING_LAYER is $max_layer, not $rules(max_routing_layer)"
}
set top_layer [$tech findLayer $rules(max_routing_layer)]
if {$top_layer eq "NULL"} {
  check_fail "the technology has no layer $rules(max_routing_layer)"
}
set top_level [$top_layer getRoutingLevel]
if {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] != $top_level} {
  miss "the database routes to level [$block getMaxRoutingLayer], not $rules(max_routing_layer)"
}

# Pin sides, layers and span. Misses are gathered by kind, so that a
# floorplan with hundreds of stray ports reports a count and a few names.
puts "$check_name: pins"
set tolerance 0.05
set unruled {}
set counts [dict create]
set extents [dict create]
set stray [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate $rules(pins) {
    foreach pattern [lindex $candidate 1] {
      if {[string match $pattern $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule ne ""} {
      break
    }
  }
  if {$rule eq ""} {
    lappend unruled $name
    continue
  }
  lassign $rule side patterns layers span
  dict incr counts $side

  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {![llength $boxes]} {
    dict lappend stray "not placed" $name
    continue
  }
  foreach box $boxes {
    lassign [box_um $box] x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
    set sides {}
    if {$x0 <= $die_x0 + $tolerance} {lappend sides west}
    if {$x1 >= $die_x1 - $tolerance} {lappend sides east}
    if {$y0 <= $die_y0 + $tolerance} {lappend sides south}
    if {$y1 >= $die_y1 - $tolerance} {lappend sides north}
    if {$side ne "any" && $side ni $sides} {
      dict lappend stray "off the $side edge" [format "%s at (%.2f, %.2f)" $name $x0 $y0]
    }
    if {[llength $layers] && $layer ni $layers} {
      dict lappend stray "not on $layers" "$name on $layer"
    }
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      dict lappend stray "above $rules(max_routing_layer)" "$name on $layer"
    }
    if {$side in {west east}} {
      dict lappend extents $side $y0 $y1
    } elseif {$side in {north south}} {
      dict lappend extents $side $x0 $x1
    }
  }
}
dict for {kind names} $stray {
  miss "[llength $names] ports $kind: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}
if {[llength $unruled]} {
  miss "[llength $unruled] ports have no side rule: [lrange $unruled 0 9]"
}
foreach rule $rules(pins) {
  lassign $rule side patterns layers span
  if {![dict exists $counts $side]} {
    miss "no port matches the $side rule ($patterns)"
    continue
  }
  set text "[dict get $counts $side] ports on $side"
  if {[dict exists $extents $side]} {
    set coordinates [lsort -real [dict get $extents $side]]
    set spread [expr {[lindex $coordinates end] - [lindex $coordinates 0]}]
    append text [format ", spread over %.2f um" $spread]
    if {$span > 0 && $spread < $span} {
      miss [format "the %s ports spread over %.2f um, less than %.1f um" $side $spread $span]
    }
  }
  puts "$check_name: $text"
}

# Collect the macros and partitions. Their keep-out is the halo by which
# the flow cuts the rows, so no standard cell may lie inside it.
puts "$check_name: keep-outs"
set halo_x [config_value [lindex $rules(halo_variables) 0]]
set halo_y [config_value [lindex $rules(halo_variables) 1]]
set macros {}
set partitions {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_block $master]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  if {[string match $rules(macro_master) [$master getName]]} {
    lappend macros $inst
  } elseif {[string match $rules(partition_master) [$master getName]]} {
    lappend partitions $inst
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {![is_std_cell [$inst getMaster]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout owner kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      lappend intruders "[$inst getName] in the keep-out of $owner"
    }
  }
}
puts "$check_name: [llength $keepouts] macro keep-outs of $halo_x x $halo_y um, [llength $intruders] cells inside"
if {[llength $intruders]} {
  miss "[llength $intruders] cells lie in macro keep-outs, first: [lrange $intruders 0 4]"
}

# A blockage rule is either a gap between two partitions, which hard
# blockages must cover within the core but for one band inside it of at
# most the height given, or a strip of at least some depth against one edge
# of an instance. No other hard blockage may exist.
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100)} {
    lappend hard [box_um [$blockage getBBox]]
  }
}
set used {}

# The flow snaps blockages to rows and sites, so an edge may sit up to about
# one row height off the edge of the object that it follows.
set snap 0.3
foreach rule $rules(blockages) {
  lassign $rule kind name_a name_b
  set missing 0
  foreach name [lrange $rule 1 [expr {$kind eq "gap" ? 2 : 1}]] {
    if {[$block findInst $name] eq "NULL"} {
      miss "no instance $name for the blockage rule {$rule}"
      set missing 1
    }
  }
  if {$missing} {
    continue
  }
  lassign [box_um [[$block findInst $name_a] getBBox]] ax0 ay0 ax1 ay1
  set found 0

  if {$kind eq "gap"} {
    lassign [box_um [[$block findInst $name_b] getBBox]] bx0 by0 bx1 by1
    set gx0 [expr {max(min(max($ax0, $bx0), min($ax1, $bx1)), $core_x0)}]
    set gx1 [expr {min(max(max($ax0, $bx0), min($ax1, $bx1)), $core_x1)}]
    set gy0 [expr {max(min(max($ay0, $by0), min($ay1, $by1)), $core_y0)}]
    set gy1 [expr {min(max(max($ay0, $by0), min($ay1, $by1)), $core_y1)}]
    set band [expr {[llength $rule] > 3 ? [lindex $rule 3] : 0}]
    set spans {}
    foreach box $hard {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $gx0 + $snap && $x1 >= $gx1 - $snap && $y1 > $gy0 && $y0 < $gy1} {
        lappend spans [list $y0 $y1]
        lappend used $box
      }
    }

    # find the open height across the gap between the blockages
    set open {}
    set reach $gy0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reach + $snap} {
        lappend open [list $reach $y0]
      }
      set reach [expr {max($reach, $y1)}]
    }
    if {$reach < $gy1 - $snap} {
      lappend open [list $reach $gy1]
    }
    if {[llength $spans] && ([llength $open] == 0 || ([llength $open] == 1 && $band > 0 && \
        [lindex $open 0 0] > $gy0 + $snap && [lindex $open 0 1] < $gy1 - $snap && \
        [lindex $open 0 1] - [lindex $open 0 0] <= $band + 0.01))} {
      set found 1
    }
    set where [format "gap %s | %s, x %.2f to %.2f, y %.2f to %.2f" $name_a $name_b $gx0 $gx1 $gy0 $gy1]
    foreach gap $open {
      append where [format ", open y %.2f to %.2f" {*}$gap]
    }
    if {$band > 0} {
      append where [format ", band of at most %.2f um inside" $band]
    }
  } else {
    set depth [lindex $rule 3]
    if {![string is double -strict $depth]} {
      set depth [config_value $depth]
      if {![string is double -strict $depth]} {
        check_fail "the depth of the blockage rule {$rule} is not a number"
      }
    }
    foreach box $hard {
      lassign $box x0 y0 x1 y1
      set abuts [dict get [list \
        west [expr {abs($x1 - $ax0) < $snap && $x1 - $x0 >= $depth - $snap && $y0 < $ay1 && $y1 > $ay0}] \
        east [expr {abs($x0 - $ax1) < $snap && $x1 - $x0 >= $depth - $snap && $y0 < $ay1 && $y1 > $ay0}] \
        south [expr {abs($y1 - $ay0) < $snap && $y1 - $y0 >= $depth - $snap && $x0 < $ax1 && $x1 > $ax0}] \
        north [expr {abs($y0 - $ay1) < $snap && $y1 - $y0 >= $depth - $snap && $x0 < $ax1 && $x1 > $ax0}]] $name_b]
      if {$abuts} {
        set found 1
        lappend used $box
      }
    }
    set where [format "%.2f um strip %s of %s" $depth $name_b $name_a]
  }

  puts "$check_name: $where, [expr {$found ? "blocked" : "not blocked"}]"
  if {!$found} {
    miss "hard placement blockages do not cover the $where"
  }
}
foreach box $hard {
  if {$box ni $used} {
    miss [format "hard placement blockage at (%.2f, %.2f) (%.2f, %.2f) is not in the rules" {*}$box]
  }
}
puts "$check_name: [llength $hard] hard placement blockages"

# Macros stand in rows of pairs, west and east, whose orientations must be
# one of the pairs that the rules allow.
puts "$check_name: macro orientation"
puts "$check_name: [llength $macros] macros ($rules(macro_master)), [llength $partitions] partitions"
if {[llength $macros] != $rules(macro_count)} {
  miss "[llength $macros] macros, expected $rules(macro_count)"
}
set rows [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend rows [format %.2f [um [$box yMin]]] [list [um [$box xMin]] [$inst getOrient] [$inst getName]]
}
foreach y [lsort -real [dict keys $rows]] {
  set row [lsort -real -index 0 [dict get $rows $y]]
  set orients {}
  foreach macro $row {
    lappend orients [lindex $macro 1]
  }
  puts "$check_name: row at y $y: $orients"
  if {[llength $row] % 2} {
    miss "the row at y $y has an odd number of macros"
  }
  foreach {west east} $row {
    set pair [list [lindex $west 1] [lindex $east 1]]
    if {$pair ni $rules(macro_pair_orients)} {
      miss "[lindex $west 2] and [lindex $east 2] are $pair, not one of $rules(macro_pair_orients)"
    }
  }
}

# partitions by quadrant of the die
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
foreach inst $partitions {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set quadrant [expr {($y0 + $y1) / 2.0 > $centre_y ? "N" : "S"}][expr {($x0 + $x1) / 2.0 > $centre_x ? "E" : "W"}]
  set expected [expr {[dict exists $rules(partition_orients) $quadrant] ? [dict get $rules(partition_orients) $quadrant] : "none"}]
  puts "$check_name: partition [$inst getName] in $quadrant is [$inst getOrient], expected $expected"
  if {[$inst getOrient] ne $expected} {
    miss "partition [$inst getName] in $quadrant is [$inst getOrient], not $expected"
  }
}
if {[llength $partitions] != [dict size $rules(partition_orients)]} {
  miss "[llength $partitions] partitions, expected [dict size $rules(partition_orients)]"
}

# Scan chains are traced in the netlist from each scan input port, through
# buffers, inverters and lockup latches, from scan flop to scan flop (a
# flop with an SI pin) until a scan output port.
puts "$check_name: scan chains"
proc is_pass_through {master} {
  return [regexp {^(BUF|INV|HB|CKINV|DHL|DLL)} [$master getName]]
}

proc next_in_chain {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match $::rules(scan_out_ports) [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  # A scan input wins over a block pin on the same net, and so does a path
  # through buffers (hold repair puts them on shift paths), since a flop's
  # output can feed both the next scan input and a macro.
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  set fallback [list none ""]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_block [$inst getMaster]]} {
      set fallback [list block [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_pass_through [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
            if {[lindex $found 0] in {flop port}} {
              return $found
            }
            if {[lindex $found 0] eq "block" && [lindex $fallback 0] eq "none"} {
              set fallback $found
            }
          }
        }
      }
    }
  }
  return $fallback
}

# The clock domain of a flop is the port or cell that its clock net leads
# back to through buffers, inverters and clock gates.
proc clock_root {net depth} {
  if {[info exists ::roots($net)]} {
    return $::roots($net)
  }
  set root "[$net getName] (undriven)"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set root "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$depth < 64 && ([is_pass_through $master] || [string match ICG* [$master getName]])} {
      foreach input [$inst getITerms] {
        set pin [[$input getMTerm] getName]
        if {[$input isInputSignal] && $pin in {A CLK} && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set ::roots($net) $root
  return $root
}

set starts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match $rules(scan_in_ports) [$bterm getName]]} {
    lappend starts [list [$bterm getName] $bterm]
  }
}
set chains 0
set through 0
set longest 0
foreach start [lsort -dictionary -index 0 $starts] {
  set bterm [lindex $start 1]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops {}
  set step [next_in_chain $net 0]
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    if {$flop in $flops || [llength $flops] > 100000} {
      miss "chain from [$bterm getName] loops at [$flop getName]"
      break
    }
    lappend flops $flop
    set step [list none ""]
    foreach output [$flop getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set step [next_in_chain [$output getNet] 0]
        if {[lindex $step 0] ne "none"} {
          break
        }
      }
    }
  }
  lassign $step kind target
  if {$kind eq "block"} {
    incr through
    continue
  }
  if {![llength $flops]} {
    continue
  }
  incr chains
  set longest [expr {max($longest, [llength $flops])}]
  set domains {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
        set root [clock_root [$iterm getNet] 0]
        if {$root ni $domains} {
          lappend domains $root
        }
      }
    }
  }
  set last [[lindex $flops end] getName]
  puts "$check_name: chain [$bterm getName] to [expr {$kind eq "port" ? $target : "nothing"}]: [llength $flops] flops, clock $domains"
  if {$kind ne "port"} {
    miss "chain from [$bterm getName] breaks after $last"
  }
  if {[llength $flops] > $rules(chain_max_flops)} {
    miss "chain from [$bterm getName] has [llength $flops] flops, over $rules(chain_max_flops)"
  }
  if {[llength $domains] != 1} {
    miss "chain from [$bterm getName] mixes clock domains: $domains"
  }
  foreach pattern $rules(sync_first_stages) {
    if {[regexp $pattern $last]} {
      miss "chain from [$bterm getName] ends on synchronizer first stage $last"
    }
  }
}
if {$through} {
  puts "$check_name: $through scan inputs enter partitions, whose chains are checked at their own level"
}
if {$chains == 0} {
  puts "$check_name: chains: not inserted"
  if {$rules(chains_expected)} {
    miss "no scan chain of this level found, and the rules expect $rules(chain_count)"
  }
} else {
  puts "$check_name: $chains chains of this level, the longest $longest flops"
  if {$chains != $rules(chain_count)} {
    miss "$chains chains of this level, expected $rules(chain_count)"
  }
}

if {$failures} {
  puts "$check_name: FAIL $failures misses for $rules(level)"
  exit 1
}
puts "$check_name: PASS $rules(level)"
