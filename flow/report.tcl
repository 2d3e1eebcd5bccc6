source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set routed [expr {$stage in {5_route 6_final}}]
set global_routed [expr {$stage eq "5_1_grt"}]
source $::env(PLATFORM_DIR)/setRC.tcl

# the picture, and the DEF before extraction, which drops the router's patches
write_def $::env(REPORTS_DIR)/$stage.def
exec $::env(PYTHON_EXE) flow/layout_image.py $::env(REPORTS_DIR)/$stage.def $::env(REPORTS_DIR)/$stage.png \
  {*}[expr {$routed ? "routed" : ""}]

# routed: extracted as in the final stage, which leaves its own, and read at each corner;
# before: estimated
if {$routed} {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {$stage ne "6_final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# once the tree is built, port budgets count from its mean arrival
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$global_routed} {
  estimate_parasitics -global_routing
} elseif {!$routed} {
  if {$stage ne "3_place"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt

# setup binds at the slow corner and hold at the fast one; the SDC brings derates and uncertainty
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {slow fast} {
  puts "$corner: setup [format %.1f [worst_slack -max -scene $corner]] ps, tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps,\
    hold [format %.1f [worst_slack -min -scene $corner]] ps, tns [format %.1f [sta::total_negative_slack -min -scene $corner]] ps"
}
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

if {$routed || $global_routed} {
  # overflow of the global route and the detailed router's markers
  set log [open $::env(LOG_DIR)/5_1_grt.log]
  set lines [split [read $log] \n]
  close $log
  set start [lsearch -all $lines {*Final congestion report*}]
  if {[llength $start]} {
    foreach line [lrange $lines [lindex $start end] [expr {[lindex $start end] + 14}]] {
      puts "global route: $line"
    }
  }
  set violations 0
  set drc $::env(REPORTS_DIR)/5_route_drc.rpt
  if {$routed && [file exists $drc]} {
    set handle [open $drc]
    set violations [llength [lsearch -all [split [read $handle] \n] {violation type*}]]
    close $handle
  }
  if {$routed} {
    puts "detailed route: $violations violations in $drc"
    puts "written: $report, $paths, $::env(REPORTS_DIR)/$stage.png, $spef"
  } else {
    puts "written: $report, $paths, $::env(REPORTS_DIR)/$stage.png"
  }
} else {
  # congestion from a global route of the placed cells
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt \
    -verbose
  puts "written: $report, $paths, $::env(REPORTS_DIR)/${stage}_congestion.rpt, $::env(REPORTS_DIR)/$stage.png"
}
