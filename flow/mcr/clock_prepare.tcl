# Top clock tree preparation

# The tree is routed on M5, whose resistance is well below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# Take the store macros' and the lanes' clock pins off the clock net before
# the tree is built. On the net, the tree builder puts the lanes and the
# clock gates on one macro tree and delays the registers by a chain of
# buffers to meet the lanes' insertion delay, which leaves the gated
# branches well ahead of the ungated registers (run mcr_cts_1). Without the
# lanes it balances the gated branches against the registers.
# clock_repair.tcl hangs the lanes on the tree by the latency of their
# timing views, and each store pin on a register leaf.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::mcr_store_clock_pins {}
set ::mcr_lane_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    lappend ::mcr_store_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } elseif {$master eq "mcr_lane"} {
    lappend ::mcr_lane_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } else {
    continue
  }
  $iterm disconnect
}
puts "clock_prepare: [llength $::mcr_store_clock_pins] store and [llength $::mcr_lane_clock_pins] lane clock pins taken off [$clock_net getName]"
if {![llength $::mcr_store_clock_pins] || [llength $::mcr_lane_clock_pins] != 4} {
  error "clock_prepare: expected store clock pins and four lane clock pins on [$clock_net getName]"
}
