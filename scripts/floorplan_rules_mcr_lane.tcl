# Lane floorplan rules

set rules(level) mcr_lane

# Utilization is 52% on the finished lane, with its clock tree and repair
# buffers. The clock tree stage adds 8.6% to the placed cell area (run
# mcr_lane_clock_1: 4,928 to 5,350 um2), so a placed database is held to
# 52% / 1.086 = 47.9%. Give UTILIZATION_STAGE=place for a placed database.
if {[info exists ::env(UTILIZATION_STAGE)] && $::env(UTILIZATION_STAGE) eq "place"} {
  set rules(utilization_target) 47.9
} else {
  set rules(utilization_target) 52
}
set rules(utilization_tolerance) 3

# routing
set rules(max_routing_layer) M6

# Every signal port sits on the spine-facing edge, which is west in the
# lane's own frame. Each entry: side, port patterns, layers, minimum spread.
set rules(pins) {
  {west {*} {M4 M6} 60}
}

# keep-outs from the row halo, no hard blockage
set rules(halo_variables) {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
set rules(blockages) {}

# Banks stand in pairs, the west one mirrored, so that the pins of both
# face the channel between them.
set rules(macro_master) fakeregfile_*
set rules(macro_count) 16
set rules(macro_pair_orients) {{MY R0}}
set rules(partition_master) mcr_lane*
set rules(partition_orients) {}

# scan
# A database from before insertion is checked with SCAN_EXPECTED=0, which
# reports the chains as not inserted.
set rules(chains_expected) [expr {[info exists ::env(SCAN_EXPECTED)] ? $::env(SCAN_EXPECTED) : 1}]
set rules(chain_count) 16
set rules(chain_max_flops) 500
set rules(scan_in_ports) scan_in*
set rules(scan_out_ports) scan_out*
set rules(sync_first_stages) {}
