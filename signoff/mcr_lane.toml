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

[files]
synth = "build/mcr_lane/results/asap7/mcr_lane/base/1_2_yosys.v"
odb = "build/mcr_lane/results/asap7/mcr_lane/base/6_final.odb"
gds = "build/mcr_lane/results/asap7/mcr_lane/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# power on the bench's workload, 2.0 mW for each bank macro
[power]
workload = "+test=workload +seed=1"
macro_mw.fakeregfile_128x64 = 2.0
