# Top clock tree preparation

# The tree is routed on M5, whose resistance is well below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# Take the store macros' clock pins off the clock net before the tree is
# built. The tree builder would give them a macro tree of their own,
# balanced apart from the registers, and clock_repair.tcl hangs them on the
# register tree instead. The lanes stay on the net: the tree builder
# balances them by the insertion delay of their timing views.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::mcr_store_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  lappend ::mcr_store_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "clock_prepare: [llength $::mcr_store_clock_pins] store clock pins taken off [$clock_net getName]"
if {![llength $::mcr_store_clock_pins]} {
  error "clock_prepare: no store clock pin found on [$clock_net getName]"
}
