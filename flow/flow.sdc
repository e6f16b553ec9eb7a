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
source $sdc_dir/resets.sdc

# CLOCK CROSSINGS
# Setup between the clocks is mission mode's bound (crossings.sdc). Hold
# between them is left timed: both clocks rise at 0 here, so the hold check
# between them is the zero-cycle check of the one test clock that drives both
# in shift and capture, with the same clock tree, and the flow repairs it.
set crossing_bound [expr {min($clk_pix_period, $clk_ring_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# SCAN ENABLE
# The flow times scan_en at the mission period, where its input delay would
# leave its tree under 0.7 ns. Its real setup budget is capture mode's: it
# falls at 40% of the 10 ns test clock and must reach every SE pin and clock
# gate test enable by the next capture edge. A max delay from a port counts
# the port's input delay, so that delay is added back to the capture budget,
# and the flow then reads the capture-mode slack. Hold stays timed against
# clk_pix's budget (scan.sdc), into both clocks' scan flops as in capture mode.
set test_clock_period 10000
set_max_delay [expr {$test_clock_period * (1 - 0.40) + $clk_pix_period * 0.40}] -from [get_ports scan_en]

# TEST MODE
# test_mode is set before the test clocks start and held through shift and
# capture, and every sign-off mode holds it by case analysis. No path from
# it is ever exercised, so none is timed or repaired.
set_false_path -from [get_ports test_mode]
