# The flow times mission-mode periods with scan_en and test_mode left free, so
# that shift paths get hold repair as well. Sign-off holds them per mode.
set sdc_dir $::env(CONSTRAINTS_DIR)
if {![info exists clk_pix_period]} {
  set clk_pix_period 1156
}
set clk_ring_period 10000
source $sdc_dir/clocks.sdc
source $sdc_dir/boundary.sdc
source $sdc_dir/pixel_stream.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc

# FLOW-ONLY EXCEPTION
# scan_en and test_mode are free here only so that shift paths get hold
# repair. No sign-off mode times a setup path from them: func holds both at 0,
# shift holds both at 1 and capture holds scan_en at 0 and test_mode at 1, each
# by case analysis. Their setup paths at the mission period are therefore
# false in every mode, and repairing them would only slow the functional
# paths; their hold paths stay timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]
