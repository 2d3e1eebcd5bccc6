# scan chains are stitched on the rough placement, which places their pins, and again on the final one
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = flow/place.tcl
export POST_RESIZE_TCL = flow/supplies.tcl
export SKIP_REPORT_METRICS = 1
