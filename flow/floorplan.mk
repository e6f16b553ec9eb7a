# FLOORPLAN
# The outline is release 1.0's, taken from 54% utilization, a 2:1 core and 2 um
# margins. Revision 1.1 has 1.5% more cells, and sizing from utilization grew
# the die past the locked 41,600 um2, so the die and core are given directly.
export DIE_AREA           = 0 0 286.231 145.116
export CORE_AREA          = 2.052 2.16 284.202 143.1
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)scan_swap.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)pdn.tcl
