# Carmona-MCR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.6              # the top's share of the 2% per rail; the lane keeps 0.4%

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.9375          # reset inputs to their synchronizers, within one core period

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375             # 1.0667 GHz, one eighth of the LPDDR5X-8533 data rate
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["bus_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fill port, AXI4 read address channel
[[timing.port]]
name = ["axi_ar*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# fill port, AXI4 read data channel
[[timing.port]]
name = ["axi_r*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# command stream
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# output stream
[[timing.port]]
name = ["out_t*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# pass-through, against bus_clk
[[timing.port]]
name = ["bus_in_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["bus_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# status and any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# hit throughput of the sustained workload
[[goal]]
figure = "bench_hit_samples_per_cycle"
min = 3.96
