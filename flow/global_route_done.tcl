# TIMING AT GLOBAL ROUTE
# Slack and electrical checks on the global routes' parasitics, with the
# constraints of the built tree. A layout is judged here before detailed routing.
set ::clock_tree_built 1
read_sdc $::env(PEC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.txt w]
puts $report "Endpoints with negative setup slack on global-route parasitics, worst first"
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  puts $report [format "%8.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts $report "Endpoints with negative hold slack on global-route parasitics, worst first"
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  puts $report [format "%8.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_1_grt_electrical.txt
