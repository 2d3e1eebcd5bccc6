include flow/config.mk

# global route: layer capacities and clock layers, then repair at global-route parasitics
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_check.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route; global route's stage has found and kept the access points of every pin,
# its repair cells included, so the router does not look for them again
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5 -no_pin_access

# the platform gives M8 and M9 no resistance, which stops the final drop analysis (PSM-0021)
export PRE_FINAL_REPORT_TCL = flow/final.tcl
