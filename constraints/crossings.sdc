# CLOCK CROSSINGS, MISSION MODE
# In mission mode clk_pix and clk_ring are asynchronous. Every path between
# them ends in a synchronizer or in a register loaded under a synchronized
# handshake, so it is bounded by the shorter period and has no hold check.
# The test modes drive both clocks from one test clock and time these paths
# as one clock (shift.sdc, capture.sdc).
set crossing_bound [expr {min($clk_pix_period, $clk_ring_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# Hold between asynchronous clocks is meaningless, the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
