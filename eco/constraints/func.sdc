set sdc_dir [file normalize [file dirname [info script]]/../../constraints]
set clk_pix_period 1111
set clk_ring_period 10000
source $sdc_dir/clocks.sdc

# MODE
# Mission mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Mission mode holds test mode off, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/pixel_stream.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
