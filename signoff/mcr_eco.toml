# Carmona-MCR top level with the ECO lane
include = ["signoff/mcr.limits.toml", "signoff/mcr_power.toml"]
design = "designs/mcr_eco.json"

# The top's routed database is kept, and only its GDS is streamed again with
# the ECO lane's. -D results=FOLDER or lane_results=FOLDER reads a run made
# in another folder.
[vars]
results = "build/mcr_eco/results/asap7/mcr/eco"
lane_results = "build/mcr_lane_eco/results/asap7/mcr_lane/eco"

[[mode]]
name = "func"
sdc = ["constraints/mcr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr.sdc"]

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The top's database is carried over as routed, so the start is its netlist.
[frozen]
start = "$results/6_0_start.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the lane's ECO keeps its pins, outline and clock tree, so the top's routed database stays as it was and only the lane's views and GDS change"

# displacement store
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tb/models/bank_monitor.sv", "build/eco/tb/models/fakeregfile_128x64.sv"]

# hardened lane, views from the ECO lane's database
[[macro]]
name = "mcr_lane"
gds = "$lane_results/6_final.gds"
lef = "build/mcr_eco/lane_views/mcr_lane.lef"
lib = { slow = "build/mcr_eco/lane_views/mcr_lane_slow.lib", typical = "build/mcr_eco/lane_views/mcr_lane_typical.lib", fast = "build/mcr_eco/lane_views/mcr_lane_fast.lib" }

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched after global placement, so the netlist's scan paths are new.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# static drop at 2.0 mW per SRAM macro; the lanes bring their own run's power
[power]
macro_mw.fakeregfile_128x64 = 2.0

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "bus_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins, released through reset_sync on the own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "bus_rst_n"]
modes = ["shift"]
reason = "the synchronizers stay out of the scan chains, so shift sees the same two-stage release"

# Scan inputs into the lanes. The constraints drop their setup check in
# func, so the command takes them as asynchronous there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "with scan_en at 0 in func each lane scan input reaches only the SI pin of its chain's first flop, which the flop does not select, so it carries no functional data (integration guide, Clocks)"

# AR fields that the fill port's protocol fixes
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arid", "axi_arlock", "axi_arcache", "axi_arprot",
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "every fill is one 16-beat INCR burst of 32-byte beats with ARID 0 at a 512-byte brick boundary, so the burst fields and the nine low address bits are fixed (specification, fill master)"

# SLVERR and DECERR both set RRESP[1]
[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "a beat is an error when RRESP[1] is set (SLVERR or DECERR); RRESP[0] only tells the two apart, and both are handled alike"
