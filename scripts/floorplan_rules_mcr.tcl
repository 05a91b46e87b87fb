# Top-level floorplan rules

set rules(level) mcr

# Utilization is 54% after the clock tree. The tree and its repair add 6.4%
# to the placed cell area (run mcr_cts_4: 3,236.8 to 3,444.8 um2), so a
# placed database is held to 54% / 1.064 = 50.8%. Give
# UTILIZATION_STAGE=place for a placed database.
if {[info exists ::env(UTILIZATION_STAGE)] && $::env(UTILIZATION_STAGE) eq "place"} {
  set rules(utilization_target) 50.8
} else {
  set rules(utilization_target) 54
}
set rules(utilization_tolerance) 3

# routing
set rules(max_routing_layer) M7

# Port groups by edge, first match wins. Scan ports may go anywhere. Each
# entry: side, port patterns, layers, minimum spread.
set rules(pins) {
  {west {clk bus_clk rst_n bus_rst_n axi_* cmd_*} {} 0}
  {east {out_t* status_*} {} 0}
  {north {bus_in_*} {} 0}
  {south {bus_out_*} {} 0}
  {any {scan_*} {} 0}
}

# Keep-outs are the row halo of the flow around every macro and lane, and
# hard blockages over the west arm of the channel but for a band of ten rows
# (2.7 um) for its port buffers and repeaters, over a strip of the spine
# beside each lane's pin edge, which the spine's vertical wires need on M3,
# and over the bands beyond the lanes but for the pass-through rows along the
# north edge over the east lanes. A depth may name a flow setting.
set rules(halo_variables) {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
set rules(blockages) {
  {gap u_lane0 u_lane2 2.7}
  {beside u_lane0 east MCR_STRIP_UM}
  {beside u_lane1 west MCR_STRIP_UM}
  {beside u_lane2 east MCR_STRIP_UM}
  {beside u_lane3 west MCR_STRIP_UM}
  {beside u_lane0 north MCR_BAND_UM}
  {beside u_lane1 north MCR_BAND_BLOCK_UM}
  {beside u_lane2 south MCR_BAND_UM}
  {beside u_lane3 south MCR_BAND_UM}
}

# Store macros in pairs facing their pin channel, the north row flipped
# about the x axis. Each lane's pin edge faces the spine and its phase 0
# bank row the die edge, so the south lanes are flipped about the x axis.
set rules(macro_master) fakeregfile_*
set rules(macro_count) 8
set rules(macro_pair_orients) {{MY R0} {R180 MX}}
set rules(partition_master) mcr_lane*
set rules(partition_orients) {NW MY NE R0 SW R180 SE MX}

# The top's own chains. Lane chains pass through the lane ports and are
# checked at the lane level. The pattern names the first stage of either
# flop pair in a reset synchronizer.
set rules(chains_expected) 1
set rules(chain_count) 16
set rules(chain_max_flops) 500
set rules(scan_in_ports) scan_in*
set rules(scan_out_ports) scan_out*
set rules(sync_first_stages) {{_reset\W+(release|assert)_stage\W*0\W}}
