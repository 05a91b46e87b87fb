# Carmona-MCR lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                  # twice the lane's estimate of 25,000

[limits]
ir_drop_pct = 0.4              # the lane's share of the 2% per rail; the top keeps 1.6%

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 0.9375

# functional clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

# scan shift clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
