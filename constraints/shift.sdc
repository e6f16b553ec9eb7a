set sdc_dir [file dirname [info script]]
set clk_pix_period 10000
set clk_ring_period 10000
source $sdc_dir/clocks.sdc

# MODE
# Shift mode holds scan enable on, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers during shift.
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/pixel_stream.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc

# ONE TEST CLOCK
# The tester drives clk_pix and clk_ring from the same test clock in shift and
# capture, so paths between them are timed as within one clock, setup and hold,
# with no exception.
