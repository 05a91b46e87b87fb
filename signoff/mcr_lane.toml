include = "signoff/mcr_lane.limits.toml"
design = "designs/mcr_lane.json"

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

# the flow's results; -D results=FOLDER reads a run made in another folder
[vars]
results = "build/mcr_lane/results/asap7/mcr_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched after global placement, so the netlist's scan paths are new.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# power on the bench's workload, 2.0 mW for each bank macro
[power]
workload = "+test=workload +seed=1"
macro_mw.fakeregfile_128x64 = 2.0
