# Carmona-MCR lane partition, ECO revision
include = "signoff/mcr_lane.limits.toml"
design = "designs/mcr_lane_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/mcr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_lane.sdc"]

# Every lane port is registered on both sides of the boundary.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the ECO run's results; -D eco_results=FOLDER reads a run made elsewhere
[vars]
eco_results = "build/mcr_lane_eco/results/asap7/mcr_lane/eco"
eco_synth = "build/mcr_lane_eco/results/asap7/mcr_lane/base"

# The patched RTL is synthesized whole, and equivalence compares the final
# netlist with that synthesis.
[files]
synth = "$eco_synth/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

[frozen]
start = "$eco_results/6_0_start.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_read_control.fill_collision*"]
reason = "functional ECO of the bank read stall on the routed base lane: the new cells sit in freed fill beside the stall and bank address registers, every base cell stays where it was, and the clock buffers, macros, pins and outline are those that the top was routed and signed against; the one new register, the stall register, is a new sink on an existing leaf of the tree and is listed as the exception"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement, in the base run that the ECO starts from"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tb/models/bank_monitor.sv", "build/eco/tb/models/fakeregfile_128x64.sv"]

# A directed lane case: a fill's later beats sent again while L7 holds a
# sample that reads their slot, which only the ECO's stall keeps apart.
[[extra_bench]]
top = "lane_collision_tb"
files = ["build/eco/tb/models/bank_monitor.sv", "build/eco/tb/models/fakeregfile_128x64.sv",
  "build/eco/tb/models/fakeregfile_64x64.sv", "build/eco/tb/lane_collision_tb.sv"]
plusargs = ["+train_phase=0", "+train_phase=1"]

# power on the bench's workload, 2.0 mW for each bank macro
[power]
workload = "+test=workload +seed=1"
macro_mw.fakeregfile_128x64 = 2.0

# the ECO's own targets
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_removed"
max = 300

[[goal]]
figure = "bench_hit_samples_per_cycle"
min = 3.96

[[goal]]
figure = "bench_fill_stall_cycles"
max = 0
