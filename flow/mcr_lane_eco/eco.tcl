# Lane functional ECO on the routed base

set start_db $::env(ECO_START_DB)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set max_changed $::env(ECO_MAX_CELLS)
set platform $::env(PLATFORM_DIR)
file mkdir $results $reports
source $::env(ECO_CONE)

read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: start database $start_db, [llength [$block getInsts]] instances"

# Register, clock gate and macro masters end a cone. Names are enough here,
# because no Liberty is read before the edits.
proc is_endpoint {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile|TAPCELL)} [$master getName]]
}
proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}
proc is_inverter {master} {
  return [regexp {^INV} [$master getName]]
}

# record every cell as routed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# routing layers and adjustment of the base flow
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M6
source $platform/fastroute.tcl

# find the register outputs that the cone reads
set inputs {}
foreach entry $eco_inputs {
  lassign $entry eco_net name pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: register $name of the new cone is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: register $name has no net on $pin"
  }
  dict set inputs $eco_net [$iterm getNet]
}
puts "eco: cone reads [dict size $inputs] register outputs"

# Trace the base stall from the write_valid register through buffers and
# inverters. Each logic gate that it reaches is a stall gate unless all
# that the gate reaches is a bank write enable.
set write_register NULL
foreach inst [$block getInsts] {
  if {[string match {u_cache.write_valid$*} [$inst getName]]} {
    set write_register $inst
  }
}
if {$write_register eq "NULL"} {
  error "eco: no write_valid register in the start database"
}

proc reach {inst} {
  set ends {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] && [dict size $seen] < 20000} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        dict set ends port 1
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        if {[dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[is_endpoint [$next getMaster]]} {
          dict set ends "[[$next getMaster] getName]/[[$sink getMTerm] getName]" 1
        } else {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $ends]
}

set stall_sinks {}
set write_sinks 0
set queue [list [list [[$write_register findITerm QN] getNet] 1]]
set carriers {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  lappend carriers [$net getName]
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[is_endpoint $master]} {
      continue
    }
    set out_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    if {[is_buffer $master] && $out_net ne "NULL"} {
      lappend queue [list $out_net $inverted]
      continue
    }
    if {[is_inverter $master] && $out_net ne "NULL"} {
      lappend queue [list $out_net [expr {!$inverted}]]
      continue
    }
    set ends [reach $inst]
    set others [lsearch -all -inline -not -glob $ends {fakeregfile*/wen_in}]
    if {![llength $others]} {
      incr write_sinks
    } elseif {[llength $others] == [llength $ends]} {
      lappend stall_sinks [list $sink $inverted]
    } else {
      error "eco: [$inst getName] feeds both bank write enables and the stall; split it first"
    }
  }
}
puts "eco: write_valid reaches [llength $stall_sinks] stall gate inputs and $write_sinks bank write gates"
if {![llength $stall_sinks]} {
  error "eco: no stall gate found on write_valid"
}

# note the fill masters, and start the incremental global route
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
}
global_route -start_incremental

# copy the cone's cells
set eco_nets {}
proc eco_net {name} {
  global eco_nets inputs block
  if {[dict exists $inputs $name]} {
    return [dict get $inputs $name]
  }
  if {![dict exists $eco_nets $name]} {
    set net [odb::dbNet_create $block "eco_[dict size $eco_nets]_net"]
    dict set eco_nets $name $net
  }
  return [dict get $eco_nets $name]
}

# New registers keep their names from the netlist, which equivalence pairs.
set new_registers [lmap entry $eco_clocked {lindex $entry 0}]
set new_insts {}
set index 0
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {$name in $new_registers} {
    if {[$block findInst $name] ne "NULL"} {
      error "eco: new register $name is already in the start database"
    }
    set inst [odb::dbInst_create $block $master $name]
  } else {
    set inst [odb::dbInst_create $block $master "eco_stall_$index"]
    incr index
  }
  foreach {pin net_name} $pins {
    if {[regexp {^1'b([01])$} $net_name -> value]} {
      error "eco: constant on $name/$pin; the cone should hold none"
    }
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend new_insts $inst
}
set collision [eco_net $eco_root]

# Sinks that read write_valid inverted take the stall register's QN when an
# inverter of the cone turns it into the stall, else a new inverter.
set no_collision NULL
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[regexp {^INV} $master_name] && [dict get $pins Y] eq $eco_root} {
    foreach other $eco_cells {
      lassign $other other_name other_master other_pins
      if {$other_name in $new_registers && [dict exists $other_pins QN]
          && [dict get $other_pins QN] eq [dict get $pins A]} {
        set no_collision [eco_net [dict get $pins A]]
      }
    }
  }
}
if {$no_collision eq "NULL"} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_stall_inverter]
  set no_collision [odb::dbNet_create $block eco_no_collision]
  [$inverter findITerm A] connect $collision
  [$inverter findITerm Y] connect $no_collision
  lappend new_insts $inverter
}

# rewire the stall gates
set changed_nets [dict create]
foreach item $stall_sinks {
  lassign $item sink inverted
  dict set changed_nets [[$sink getNet] getName] 1
  $sink disconnect
  $sink connect [expr {$inverted ? $no_collision : $collision}]
}
puts "eco: [llength $new_insts] cells added, [llength $stall_sinks] stall inputs rewired"

# remove buffers and inverters left without a load
set removed {}
set swept 1
while {$swept} {
  set swept 0
  foreach name [lsort -unique $carriers] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $write_register} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set swept 1
  }
}
puts "eco: [llength $removed] unloaded cells removed: $removed"

# Place each new cell at the mean of the cells that it meets, inputs first.
proc mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    return 1
  }
  return 0
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    mean_place $inst
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] meets no placed cell"
  }
}

# Clock each new register from the leaf of the nearest register that the
# cone reads on the free-running clock. Registers behind a clock gate are
# passed over.
foreach entry $eco_clocked {
  lassign $entry name pin
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach {eco_net net} $inputs {
    set driver [[$net getFirstOutput] getInst]
    set clock_net [[$driver findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set leaf_driver [$clock_net getFirstOutput]
    if {$leaf_driver eq "NULL" || [regexp {^ICG} [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $clock_net [$driver getName]]
    }
  }
  if {$best eq ""} {
    error "eco: no free-running register in the cone of $name to take a clock leaf from"
  }
  lassign $best distance clock_net neighbour
  [$inst findITerm $pin] connect $clock_net
  set microns [format %.1f [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  puts "eco: $name clocked from [$clock_net getName], the leaf of $neighbour ($microns um away)"
}

# Take out all the fill, so that the router sees the lane as the base run
# routed it, before the decaps' M1 was placed beside its access vias.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
remove_fillers
puts "eco: $fill_count fill cells taken out before placement and routing"

# Lock every cell that was there before, so that only the new ones move.
# Pad the new cells by a site on each side, so that their pins stay clear
# of the access vias of the routed cells beside them.
set new_names [lmap inst $new_insts {$inst getName}]
set_placement_padding -instances $new_names -left 1 -right 1
set statuses {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose
set_placement_padding -instances $new_names -left 0 -right 0

# measure the gap from each new cell to the old cells of its row
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set closest ""
set closest_pair none
foreach inst $new_insts {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach span [dict get $rows [$box yMin]] {
    lassign $span left right name
    set gap [expr {$left >= [$box xMax] ? $left - [$box xMax] : [$box xMin] - $right}]
    if {$gap >= 0 && ($closest eq "" || $gap < $closest)} {
      set closest $gap
      set closest_pair "[$inst getName] and $name"
    }
  }
}
set clear_sites [expr {$closest eq "" ? "none" : $closest / $site}]
puts "eco: new cells stand at least $clear_sites sites from the old cells of their rows (closest: $closest_pair)"
if {$closest ne "" && $closest < $site} {
  error "eco: a new cell abuts an old one ($closest_pair)"
}

# count the added, moved and removed cells
set added 0
set moved 0
set removed_count [llength $removed]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
  } elseif {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
set count [expr {$added + $moved + $removed_count}]
set line "eco: $added cells added, $moved moved, $removed_count removed, $count changed against a limit of $max_changed"
puts $line
set file [open $reports/eco_cells.rpt w]
puts $file $line
puts $file "eco: stall inputs rewired [llength $stall_sinks], nets rerouted [expr {[dict size $changed_nets] + [llength $new_insts]}]"
close $file
if {$count > $max_changed} {
  error "eco: $count cells added, moved or removed, over the limit of $max_changed"
}

# Destroy the wires of every net that meets a new or rewired pin, and
# route those nets again.
proc free_nets {inst} {
  global changed_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach inst $new_insts {
  free_nets $inst
}

foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed_nets] nets to route again"

# Free the untouched nets whose wire ends on a gcell line inside one of
# their pins. The router's first passes visit every tile of the lane, and
# a tile that starts on that line finds the pin but not its access point,
# which lies in the tile beside it, and stops with DRT-1231. The base wire
# of u_queue.g_entry[3].entry[14] SE ends so at x 47.880 um.
set grid [$block getGCellGrid]
set on_line [dict create]
foreach x [$grid getGridX] {
  dict set on_line x$x 1
}
foreach y [$grid getGridY] {
  dict set on_line y$y 1
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set edge_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set points {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    lappend points [$point getX] [$point getY]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      lappend points [$point getX] [$point getY]
    }
  }
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach {x y} $points {
    if {![dict exists $on_line x$x] && ![dict exists $on_line y$y]} {
      continue
    }
    set inside [lsearch -exact -inline [lmap box $boxes {
      expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
    }] 1]
    if {$inside ne ""} {
      lappend edge_nets [$net getName]
      odb::dbWire_destroy $wire
      break
    }
  }
}
puts "eco: [llength $edge_nets] untouched nets end on a gcell line inside a pin, their wires freed"
global_route -end_incremental

# Route again after freeing the nets of any pin that has lost its access
# point (DRT-1231), which can happen on nets that the ECO did not touch.
proc destroy_wires {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        destroy_wires [[$iterm getNet] getName]
      }
    }
  }
  puts "eco: route attempt $attempt lost access on [expr {[llength $pins] / 2}] pins, their nets freed"
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# fill and connect the supplies
filler_placement $fillers
check_placement
global_connect

# write the final stage as the base flow names it
write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $results/6_final.v -remove_cells $physical
file copy -force [file rootname $start_db].sdc $results/6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
puts "eco: wrote 6_final.odb, .def, .v, .sdc and .spef in $results"
