# Lane clock tree preparation

# The tree is routed on M5, whose resistance is well below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# Take the bank clock pins off the clock net before the tree is built.
# The tree builder would give the banks a macro tree of their own, balanced
# apart from the registers, and clock_repair.tcl joins them to the register
# tree instead.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
set ::lane_bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_nets} {
      lappend ::lane_bank_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock_prepare: [llength $::lane_bank_clock_pins] bank clock pins taken off [join $clock_nets]"
if {![llength $::lane_bank_clock_pins]} {
  error "clock_prepare: no bank clock pin found on [join $clock_nets]"
}
