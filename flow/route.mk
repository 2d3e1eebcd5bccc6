include flow/config.mk

# global route: layer capacities and clock layers, then repair at global-route parasitics
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# the platform gives M8 and M9 no resistance, which stops the final drop analysis (PSM-0021)
export PRE_FINAL_REPORT_TCL = flow/final.tcl
