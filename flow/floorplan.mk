export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_LAST_GASP = 1

# scan flops replace the plain ones before the core is sized from the cell area
export PRE_FLOORPLAN_TCL = flow/scan_replace.tcl
