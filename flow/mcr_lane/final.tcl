# Lane final timing by corner

# The flow reads the SPEF once, which leaves the fast corner's hold a few
# ps away from sign-off. Read it again for each corner.
set spef_file $::env(RESULTS_DIR)/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef_file
}

# The register latencies come from the same procedures that set the port
# budgets, with the banks left out.
source /opt/signoff/sdc.tcl
set clock [get_full_name [lindex [all_clocks] 0]]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]

# slack and tree at each corner
set report [open $::env(REPORTS_DIR)/6_lane_corners.rpt w]
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  set times {}
  dict for {pin corners} $latencies {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set line [format "final: %-4s setup WNS %6.1f ps, TNS %7.1f ps, hold WNS %6.1f ps, TNS %7.1f ps" \
    $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  append line [format ", register clock %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [mean_clock_arrival $clock $corner]]
  puts $line
  puts $report $line
}
close $report

# worst paths at each corner
foreach corner [sta::scenes] {
  report_checks -path_delay max -corner $corner -fields {slew cap fanout} -format full_clock_expanded
  report_checks -path_delay min -corner $corner -fields {slew cap fanout} -format full_clock_expanded
  report_checks -path_delay min -corner $corner -format end -group_path_count 10
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
