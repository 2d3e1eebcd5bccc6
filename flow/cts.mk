export PRE_CTS_TCL = flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/clock.tcl
export FLOW_SDC_FILE = constraints/func.sdc
# Run 017 lost 11.7 ps of hold between global route and extraction, on core_rst_n into its
# synchronizer, so repair aims 20 ps above zero
export HOLD_SLACK_MARGIN = 20
