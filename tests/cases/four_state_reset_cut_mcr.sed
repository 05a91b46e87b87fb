# Drive the reset of the core synchronizer's second stage from X instead of
# rst_n. axi_arvalid and axi_rready follow that flop, so the four-state
# simulation of the top must fail on a netlist edited with
#   sed -f tests/cases/four_state_reset_cut_mcr.sed mcr.v > mcr_reset_cut.v
/u_core_reset\.release_stage\[1\]/,/);/ s/\.RESETN([^)]*)/.RESETN(1'bx)/
