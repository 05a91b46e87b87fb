# Lane final timing by corner

# The flow reads the SPEF once, for the first corner alone, which leaves the
# fast corner's hold a few ps away from sign-off. Read it for each corner.
set spef_file $::env(RESULTS_DIR)/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef_file
}

# The mean register clock arrival comes from the same procedures that set
# the port budgets.
source /opt/signoff/sdc.tcl
set report_file $::env(REPORTS_DIR)/6_lane_corners.rpt
set report [open $report_file w]
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  set line [format "final: %-5s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps, mean clock arrival %.1f ps" \
    $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] \
    [mean_clock_arrival clk $corner]]
  puts $line
  puts $report $line
}
close $report

# paths and tree at each corner
foreach corner [sta::scenes] {
  report_clock_skew -corner $corner
  report_checks -path_delay max -corner $corner -fields {slew cap fanout} -format full_clock_expanded
  report_checks -path_delay min -corner $corner -fields {slew cap fanout}
  report_checks -path_delay min -corner $corner -format end -group_path_count 10
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
