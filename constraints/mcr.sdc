# Carmona-MCR top constraints

# pick the mode
if {![info exists mode]} {
  if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
  } elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
  } else {
    set mode func
  }
}
if {[info exists ::env(MCR_FLOW_MODE)]} {
  set mode $::env(MCR_FLOW_MODE)
}
if {$mode ni {func shift flow}} {
  error "mcr.sdc: unknown mode $mode"
}

# pick ports by name and direction
proc mcr_ports {direction patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# The flow reads these constraints in mode flow: functional clocks and
# budgets with scan_en left free, so that timing repair also fixes hold on
# the shift paths. Sign-off reads func and shift.
set functional [expr {$mode ne "shift"}]

# core clock
if {$functional} {
  set clk_period 937.5
} else {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# pass-through clock
if {$functional} {
  set bus_clk_period 1000.0
} else {
  set bus_clk_period 10000.0
}
create_clock -name bus_clk -period $bus_clk_period [get_ports bus_clk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# No path crosses between clk and bus_clk (the pass-through registers and
# their reset synchronizer are all on bus_clk), so no crossing exception is
# set. A crossing added later must get set_max_delay -ignore_clock_latency
# with set_false_path -hold, never a clock group.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# The lane views hold the lanes' paths without their derates, so a hold
# check at a lane pin read 18 ps less than flat timing did at the fast
# corner (-7.1 ps at u_lane3/control_l1[105], run mcr_route_9). Hold at the
# lane clock pins takes that much more uncertainty.
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == mcr_lane" *] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8 + 18}] $lane_clock_pins

# Uncertainty on a pin replaces the clock's at that pin, so setup at the
# lane inputs needs its own, or it is checked with none. The derates left
# out of the views take 5% of the lane's data path and clock path, up to
# 35 ps at the slow corner (u_lane0/scan_in[0], run mcr_route_14).
set_clock_uncertainty -setup [expr {30 + 35}] $lane_clock_pins

# Hold scan_en at 0 in func, so that only the capture paths are timed there.
# Shift leaves it free with its port budget, so that scan_en itself and the
# chains are timed at the shift period.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival bus_clk]

# port groups
set fill_in [mcr_ports input {axi_*}]
set fill_out [mcr_ports output {axi_*}]
set cmd_in [mcr_ports input {cmd_*}]
set cmd_out [mcr_ports output {cmd_*}]
set stream_in [mcr_ports input {out_t*}]
set stream_out [mcr_ports output {out_t*}]
set status_out [get_ports {status_*}]
# The top's last two chains hold the pass-through registers on bus_clk.
set bus_scan_in [get_ports {scan_in[78] scan_in[79]}]
set bus_scan_out [get_ports {scan_out[78] scan_out[79]}]
set scan_in_ports {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ni {scan_in[78] scan_in[79]}} {
    lappend scan_in_ports $port
  }
}
set scan_out_ports {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ni {scan_out[78] scan_out[79]}} {
    lappend scan_out_ports $port
  }
}
set bus_in [get_ports {bus_in_*}]
set bus_out [get_ports {bus_out_*}]

if {$functional} {
  # fill port
  set_input_delay {*}$core_edge -max 420 $fill_in
  set_input_delay {*}$core_edge -min 0 $fill_in
  set_output_delay {*}$core_edge -max 420 $fill_out
  set_output_delay {*}$core_edge -min 0 $fill_out

  # command stream
  set_input_delay {*}$core_edge -max 330 $cmd_in
  set_input_delay {*}$core_edge -min 0 $cmd_in
  set_output_delay {*}$core_edge -max 330 $cmd_out
  set_output_delay {*}$core_edge -min 0 $cmd_out

  # output stream
  set_input_delay {*}$core_edge -max 470 $stream_in
  set_input_delay {*}$core_edge -min 0 $stream_in
  set_output_delay {*}$core_edge -max 470 $stream_out
  set_output_delay {*}$core_edge -min 0 $stream_out

  # status and scan
  set_output_delay {*}$core_edge -max 330 [concat $status_out $scan_out_ports]
  set_output_delay {*}$core_edge -min 0 [concat $status_out $scan_out_ports]
  set_input_delay {*}$core_edge -max 330 $scan_in_ports
  set_input_delay {*}$core_edge -min 0 $scan_in_ports
  set_output_delay {*}$bus_edge -max 330 $bus_scan_out
  set_output_delay {*}$bus_edge -min 0 $bus_scan_out
  set_input_delay {*}$bus_edge -max 330 $bus_scan_in
  set_input_delay {*}$bus_edge -min 0 $bus_scan_in

  # Scan inputs carry no functional data. The chains connect each one only
  # to the SI pin of its chain's first flop, in the top or in a lane, and
  # with scan_en at 0 in func every scan flop takes D, so no path from a
  # scan input reaches a register output. Their setup is timed in shift.
  # Through the lane views the scan input into u_lane0 met setup here,
  # while flat timing read -44.6 ps on the same path (run mcr_route_12).
  # The hold check stays.
  if {$mode eq "func"} {
    set_false_path -setup -from [concat $scan_in_ports $bus_scan_in]
  }

  # Scan enable in the flow. Shift times it at 10 ns, so the flow drops its
  # setup checks at the functional period and keeps it free for slew and
  # hold repair.
  if {$mode eq "flow"} {
    set_input_delay {*}$core_edge -max 330 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks bus_clk]
  }

  # pass-through
  set_input_delay {*}$bus_edge -max 550 $bus_in
  set_input_delay {*}$bus_edge -min 0 $bus_in
  set_output_delay {*}$bus_edge -max 500 $bus_out
  set_output_delay {*}$bus_edge -min 0 $bus_out
} else {
  # Every port at 30% of the shift period. scan_en counts from clk, and
  # reaches the pass-through chains on bus_clk, which has the same period
  # and phase in shift.
  set shift_budget [expr {0.30 * $clk_period}]
  set core_in [concat $fill_in $cmd_in $stream_in $scan_in_ports [get_ports scan_en]]
  set core_out [concat $fill_out $cmd_out $stream_out $status_out $scan_out_ports]
  set_input_delay {*}$core_edge -max $shift_budget $core_in
  set_input_delay {*}$core_edge -min 0 $core_in
  set_output_delay {*}$core_edge -max $shift_budget $core_out
  set_output_delay {*}$core_edge -min 0 $core_out
  set bus_side_in [concat $bus_in $bus_scan_in]
  set bus_side_out [concat $bus_out $bus_scan_out]
  set_input_delay {*}$bus_edge -max $shift_budget $bus_side_in
  set_input_delay {*}$bus_edge -min 0 $bus_side_in
  set_output_delay {*}$bus_edge -max $shift_budget $bus_side_out
  set_output_delay {*}$bus_edge -min 0 $bus_side_out
}

# Resets are asserted asynchronously and reach only the first stages of their
# synchronizers, so they get no input delay. Each is bounded to one core
# period from the pin, clock latency aside, and its hold check is dropped
# because the second synchronizer stage absorbs a release near the edge.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n bus_rst_n}]
set_false_path -hold -from [get_ports {rst_n bus_rst_n}]
