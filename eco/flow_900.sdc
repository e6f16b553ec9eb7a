set clk_pix_period 1111
source [file dirname $::env(CONSTRAINTS_DIR)]/flow/flow.sdc
