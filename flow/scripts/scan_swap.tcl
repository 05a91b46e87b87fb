# Scan flop swap

# ORFS sources this hook inside a proc, so the state lives in ::scan_swap.
namespace eval ::scan_swap {}
set ::scan_swap::block [ord::get_db_block]
set ::scan_swap::db [ord::get_db]

# The reset synchronizers keep their plain flops and are never chained.
# Override with SCAN_KEEP_REGEXP, matched against the instance name.
set ::scan_swap::keep {(^|\.)(release|assert)_stage\\?\[}
if {[info exists ::env(SCAN_KEEP_REGEXP)] && $::env(SCAN_KEEP_REGEXP) ne ""} {
  set ::scan_swap::keep $::env(SCAN_KEEP_REGEXP)
}

# find the enable
set ::scan_swap::enable_port [$::scan_swap::block findBTerm scan_en]
if {$::scan_swap::enable_port eq "NULL"} {
  utl::error FLW 9100 "scan_swap: no scan_en port on [$::scan_swap::block getName]"
}
set ::scan_swap::enable_net [$::scan_swap::enable_port getNet]
if {$::scan_swap::enable_net eq "NULL"} {
  set ::scan_swap::enable_net [odb::dbNet_create $::scan_swap::block scan_en]
  $::scan_swap::enable_port connect $::scan_swap::enable_net
}

# sort the registers
set ::scan_swap::swaps {}
set ::scan_swap::kept {}
set ::scan_swap::unmapped {}
foreach inst [$::scan_swap::block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $::scan_swap::keep $name]} {
    lappend ::scan_swap::kept "$name ($master_name)"
    continue
  }
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    set scan_master [$::scan_swap::db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
      lappend ::scan_swap::unmapped "$name ($master_name, no SDF${edge}x${drive}_ASAP7_75t_${flavour} in the LEF)"
    } else {
      lappend ::scan_swap::swaps [list $inst $scan_master]
    }
  } elseif {[string match SDF* $master_name]} {
    lappend ::scan_swap::unmapped "$name ($master_name, already a scan flop)"
  } else {
    lappend ::scan_swap::unmapped "$name ($master_name)"
  }
}
puts "scan_swap: [llength $::scan_swap::swaps] flops to swap, [llength $::scan_swap::kept] synchronizer flops kept"
foreach entry $::scan_swap::kept {
  puts "scan_swap:   kept $entry"
}

# stop on anything without a scan twin
if {[llength $::scan_swap::unmapped] > 0} {
  foreach entry [lrange $::scan_swap::unmapped 0 19] {
    puts "scan_swap:   no scan twin for $entry"
  }
  utl::error FLW 9101 "scan_swap: [llength $::scan_swap::unmapped] registers cannot be swapped"
}
if {[llength $::scan_swap::swaps] == 0} {
  utl::error FLW 9102 "scan_swap: no flop to swap in [$::scan_swap::block getName]"
}

# Replace each flop by a new instance of the same name, since swapMaster
# needs matching pins. SI stays open until the stitch after placement.
set ::scan_swap::count 0
set ::scan_swap::masters [dict create]
foreach swap $::scan_swap::swaps {
  lassign $swap inst scan_master
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 9103 "scan_swap: $name has no $pin pin"
    }
    lappend nets $pin [$iterm getNet]
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 9104 "scan_swap: $name has no clock"
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $::scan_swap::block $scan_master $name]
  if {$scan_inst eq "NULL"} {
    utl::error FLW 9105 "scan_swap: cannot create $name as [$scan_master getName]"
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $::scan_swap::enable_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  dict incr ::scan_swap::masters [$scan_master getName]
  incr ::scan_swap::count
  if {$::scan_swap::count % 1000 == 0} {
    puts "scan_swap: $::scan_swap::count swapped"
  }
}

# report
dict for {master number} $::scan_swap::masters {
  puts "scan_swap:   $master $number"
}
puts "scan_swap: swapped $::scan_swap::count flops, scan_en now has\
  [llength [$::scan_swap::enable_net getITerms]] loads"
