# PLACEMENT
export PLACE_DENSITY           = 0.62
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL          = $(FLOW_DIR)scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)supplies.tcl
export SKIP_REPORT_METRICS     = 0
