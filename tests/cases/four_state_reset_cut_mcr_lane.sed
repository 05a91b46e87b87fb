# Feed the lane's reset register from X instead of rst, so that no register
# of the lane is reset. The four-state simulation of the lane must fail on a
# netlist edited with
#   sed -f tests/cases/four_state_reset_cut_mcr_lane.sed mcr_lane.v > mcr_lane_reset_cut.v
/\\lane_reset\$_DFF_P_/,/);/ s/\.D([^)]*)/.D(1'bx)/
