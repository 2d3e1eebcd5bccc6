source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt

# setup binds at the slow corner and hold at the fast one; the SDC brings derates and uncertainty
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# endpoints by slack
set paths $::env(REPORTS_DIR)/place_endpoints.rpt
report_checks -scenes slow -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $paths

# congestion from a global route of the placed cells
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt \
  -verbose

# picture
write_def $::env(RESULTS_DIR)/3_place.def
exec $::env(PYTHON_EXE) flow/layout_image.py $::env(RESULTS_DIR)/3_place.def $::env(REPORTS_DIR)/place.png
puts "written: $report, $paths, $::env(REPORTS_DIR)/place_congestion.rpt, $::env(REPORTS_DIR)/place.png"
