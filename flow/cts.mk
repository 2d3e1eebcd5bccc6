export PRE_CTS_TCL = flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/clock.tcl
export FLOW_SDC_FILE = constraints/func.sdc
export HOLD_SLACK_MARGIN = 10
