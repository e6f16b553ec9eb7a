# RESETS
# The resets are asserted asynchronously and released through a synchronizer
# in their own domain, so they are bounded by that domain's period.
set_max_delay $clk_pix_period -ignore_clock_latency -from [get_ports rst_pix_n]
set_max_delay $clk_ring_period -ignore_clock_latency -from [get_ports rst_ring_n]

# Reset assertion is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]
