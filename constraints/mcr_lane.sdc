# Lane partition constraints

source /opt/signoff/sdc.tcl

# pick the mode
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set ::mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MCR_FLOW_MODE)] && $::env(MCR_FLOW_MODE) ne ""} {
  set ::mode $::env(MCR_FLOW_MODE)
} elseif {![info exists ::mode]} {
  set ::mode func
}
if {$::mode ni {func shift flow}} {
  error "mcr_lane.sdc: unknown mode '$::mode', expected func, shift or flow"
}

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# core clock
set period [expr {$::mode eq "shift" ? 10000.0 : 937.5}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Hold scan_en at 0 in func, so that only the capture paths are timed. Shift
# leaves it free with its port budget, so that the chains and scan_en itself
# are timed at the shift period. The flow reads mode flow, which times both
# at the functional period with scan_en free, so that timing repair also
# fixes hold on the shift paths.
if {$::mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every lane port is registered on both sides, so each side gets a share of
# the period: 55% outside in func, 30% in shift.
set share [expr {$::mode eq "shift" ? 0.30 : 0.55}]
set outside [at_mean_arrival clk]

proc lane_budget {outside share period inputs outputs} {
  set external [expr {$share * $period}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $external $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $external $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# control and reset
lane_budget $outside $share $period \
  [get_ports {rst lane_index[*] vol_exp[*] invalidate}] \
  [get_ports lane_idle]

# displacement broadcast
lane_budget $outside $share $period \
  [get_ports {bc_valid bc_ctrl[*] bc_cell_x[*] bc_y[*] bc_z[*] bc_weight[*]}] \
  [get_ports bc_credit]

# fill broadcast
lane_budget $outside $share $period \
  [get_ports {fill_valid fill_data[*] fill_beat[*] fill_phase fill_brick[*] fill_last}] \
  {}

# brick requests
lane_budget $outside $share $period \
  [get_ports req_credit] \
  [get_ports {req_valid req_phase req_brick[*]}]

# samples
lane_budget $outside $share $period \
  [get_ports smp_credit] \
  [get_ports {smp_valid smp_data[*]}]

# scan
lane_budget $outside $share $period \
  [get_ports {scan_en scan_in[*]}] \
  [get_ports {scan_out[*]}]

# Shift times scan_en at 10 ns, so the flow drops its setup checks at the
# functional period and keeps it free for slew and hold repair.
if {$::mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
