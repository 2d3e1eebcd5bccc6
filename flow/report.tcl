source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# once the tree is built, port budgets count from its mean arrival
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
  source flow/clock_tree.tcl
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing.rpt

# setup binds at the slow corner and hold at the fast one; the SDC brings derates and uncertainty
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$stage ne "3_place"} {
  report_clock_skew -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
}

# endpoints by slack
set paths $::env(REPORTS_DIR)/${stage}_endpoints.rpt
report_checks -scenes slow -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $paths

# congestion from a global route of the placed cells
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt \
  -verbose

# picture
write_def $::env(RESULTS_DIR)/$stage.def
exec $::env(PYTHON_EXE) flow/layout_image.py $::env(RESULTS_DIR)/$stage.def $::env(REPORTS_DIR)/$stage.png
puts "written: $report, $paths, $::env(REPORTS_DIR)/${stage}_congestion.rpt, $::env(REPORTS_DIR)/$stage.png"
