# Lane constraints naming a port that does not exist

source constraints/mcr_lane.sdc

# constrain a port that the lane does not have
set_input_delay -clock clk -max 515.6 [get_ports bc_missing]
