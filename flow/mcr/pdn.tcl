# Top power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and the M5 and M6 mesh of the spine and channel
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# A strap pair at each edge of the spine's logic column. The column's rows
# end at the pin strips, where no row runs, and the M5 strap of the regular
# pitch beyond an edge stands over the strip with no rail to reach. A row
# end was then fed over up to 3.9 um of 18 nm M1 and M2 rail, and its cells
# dropped 1.67% (run mcr_route_14). The edges are found from the strips'
# placement blockages, which stand beside the lanes' pin edges; a pair
# whose place a regular strap already takes is not added.
proc mcr_column_edges {block} {
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($::env(MCR_STRIP_UM) * $dbu)}]
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set lane_x0 {}
  set lane_x1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mcr_lane"} {
      lappend lane_x0 [[$inst getBBox] xMin]
      lappend lane_x1 [[$inst getBBox] xMax]
    }
  }
  set edges {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {abs([$box getDX] - $strip) > $site_w} {
      continue
    }
    if {[$box xMin] in $lane_x1} {
      lappend edges [list west [$box xMax]]
    } elseif {[$box xMax] in $lane_x0} {
      lappend edges [list east [$box xMin]]
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 2} {
    error "pdn: expected one west and one east pin strip edge, found {$edges}"
  }
  return $edges
}

set mcr_block [ord::get_db_block]
set mcr_dbu [$mcr_block getDbUnitsPerMicron]
set mcr_core_x0 [expr {[[$mcr_block getCoreArea] xMin] / double($mcr_dbu)}]
# the regular M5 pair: centres at offset 0.3 and 0.3 + width + spacing
set mcr_m5_pitch 5.4
set mcr_m5_offset 0.3
set mcr_m5_step [expr {0.12 + 0.072}]
# first strap's centre 0.3 um inside the column edge
set mcr_edge_inset 0.3
foreach edge [mcr_column_edges $mcr_block] {
  lassign $edge side x_dbu
  set x [expr {$x_dbu / double($mcr_dbu)}]
  if {$side eq "west"} {
    set c0 [expr {$x + $mcr_edge_inset}]
  } else {
    set c0 [expr {$x - $mcr_edge_inset - $mcr_m5_step}]
  }
  set c1 [expr {$c0 + $mcr_m5_step}]
  # a regular strap within 0.4 um of the pair already feeds the row ends
  set taken 0
  foreach shift [list 0 $mcr_m5_step] {
    set rel [expr {$c0 - $mcr_core_x0 - $mcr_m5_offset - $shift}]
    set k0 [expr {int(floor(($rel - 0.4) / $mcr_m5_pitch))}]
    for {set k $k0} {$k <= $k0 + 2} {incr k} {
      set c [expr {$mcr_core_x0 + $mcr_m5_offset + $shift + $k * $mcr_m5_pitch}]
      if {$c > $c0 - 0.4 && $c < $c1 + 0.4 && ($side eq "west" ? $c > $x + 0.1 : $c < $x - 0.1)} {
        set taken 1
      }
    }
  }
  if {$taken} {
    puts [format "pdn: %s column edge %.3f um already has a regular M5 strap" $side $x]
    continue
  }
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $mcr_m5_pitch \
    -offset [format %.3f [expr {$c0 - $mcr_core_x0}]] -number_of_straps 1
  puts [format "pdn: M5 strap pair at the %s column edge %.3f um, centres %.3f and %.3f um" \
    $side $x $c0 $c1]
}

# M7 joins the lanes' M6 pins. M8 and M9 carry the bump currents, with each
# rail's bumps 50 um apart and the straps under their 16 um pads. They carry
# no signal, so they are filled with straps of the layers' widest width
# (2 um) on a 6.25 um pitch. With one 1.6 um strap of each rail every 12.5 um
# the top dropped 11.9% (run mcr_route_4).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.8
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.8

# vias
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 array stands its cuts closer than the deck allows, and the
# same holds for V8, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: M7 straps of both rails every 2.7 um over each lane meet its M6
# pins. Each lane draws about 150 mW, so with the core's M7 pitch of 10.8 um
# the top dropped 5.2% on VDD and 6.3% on VSS (run mcr_band_6).
define_pdn_grid -name lanes -macro -cells mcr_lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 0.3
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Store macros: their M4 pins meet M5 straps every 1.35 um, tied up to M8
# through their own M6 and M7. The first and last M5 straps stand about
# 1 um inside the macro edges, clear of the pins at either edge.
define_pdn_grid -name store -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_stripe -grid store -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid store -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 0.3
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid store -layers {M7 M8}
