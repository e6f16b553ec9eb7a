# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_post.tcl

# FILL
# Filler cells only: they are placed after detailed routing, and the decap
# cells' M1 would come too close to the vias already dropped on their
# neighbours' pins.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_post.tcl
