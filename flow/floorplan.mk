# The outline is fixed at RTL freeze: the frozen netlist's cells and macros fill 56% of a 1.6:1
# core, so later repairs raise the utilization and leave the outline as it is.
export DIE_AREA = 0 0 286.421 180.513
export CORE_AREA = 2.052 2.16 284.418 178.47
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_LAST_GASP = 1

# scan flops replace the plain ones before the floorplan
export PRE_FLOORPLAN_TCL = flow/scan_replace.tcl
