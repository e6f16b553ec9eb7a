# EXTRACTION FOR THE FIX STAGE'S TOUCH-UP
# The rerouted database is extracted as the final report extracts it, in a
# session of its own that writes only the SPEF: extraction leaves its own
# objects and wire order in the database, and a database written after it in
# the same session lost wires in its GDS (run layout-1.1-02).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_touch.spef
