# Lane power grid

# connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($unit)}]

# The standard-cell grid ends on M6, whose straps are the lane's supply
# pins. The top joins them from M7.
set strap_pitch 5.4
set strap_offset 0.3
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# find the pin channels between mirrored banks
set bank_masters {}
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master]} {
    continue
  }
  if {$master ni $bank_masters} {
    lappend bank_masters $master
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend west_edges [expr {[$box xMax] / double($unit)}]
  } else {
    lappend east_edges [expr {[$box xMin] / double($unit)}]
  }
}
set channels {}
foreach west [lsort -real -unique $west_edges] {
  foreach east [lsort -real -unique $east_edges] {
    if {$east > $west && $east - $west < 12.0} {
      lappend channels [list $west $east]
    }
  }
}
if {![llength $channels]} {
  error "pdn: no pin channel found between the banks"
}

# Core straps inside a bank's halo are cut, which leaves one pair over the
# bank rows of each channel, and the cells there drew through up to 5 um of
# M1 and M2 rail (9 mV of drop). Extra pairs every 1.8 um, full height,
# keep every cell in a channel within about 1 um of a strap. A position
# within 0.9 um of a core strap is skipped.
set channel_pitch 1.8
set channel_pairs 0
foreach channel $channels {
  lassign $channel west east
  for {set x [expr {$west + 1.3}]} {$x < $east - 1.3} {set x [expr {$x + $channel_pitch}]} {
    set offset [expr {$x - $core_left}]
    set nearest [expr {$strap_offset + round(($offset - $strap_offset) / $strap_pitch) * $strap_pitch}]
    if {abs($offset - $nearest) < 0.9} {
      continue
    }
    add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset [format %.3f $offset] -number_of_straps 1
    incr channel_pairs
  }
}
puts "pdn: [llength $channels] pin channels, $channel_pairs extra M5 pairs"

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The banks bring VDD and VSS on M4 across their whole width. Denser M5
# straps over each bank reach them and tie into the M6 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
