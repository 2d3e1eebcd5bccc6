# The stage's own repair reports setup before its hold cells and the legalization after them
# (run 040: +0.19 ps reported, -71.7 ps on the tree map's size registers in the written
# database). Timing is measured again here, and setup repaired once more where it fails.
estimate_parasitics -global_routing
puts "global_route_check: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {[worst_slack -max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -skip_buffer_removal -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_check.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

puts "global_route_check: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps,\
  hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
