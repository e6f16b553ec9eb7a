set sdc_dir [file dirname [info script]]
set clk_pix_period 10000
set clk_ring_period 10000
source $sdc_dir/clocks.sdc

# MODE
# scan_en is left free here, not held at 0. The tester drops it between the
# last shift edge and the capture edge at the test clock, so its tree to every
# scan flop's SE pin and every clock gate's test enable must settle within one
# test-clock period (setup) and must not reach a flop before the shift edge
# that precedes it has been taken (hold). Its budget is the scan ports'
# (scan.sdc). With it free, capture mode also times the shift paths, which
# shift mode times on their own as well.
# Test mode bypasses the reset synchronizers during capture.
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/pixel_stream.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc

# ONE TEST CLOCK
# The tester drives clk_pix and clk_ring from the same test clock in shift and
# capture, so paths between them are timed as within one clock, setup and hold,
# with no exception: a ring flop that changes at the capture edge must not reach
# a pixel flop before that flop has taken the same edge, and the other way round.
# scan_en keeps its one budget against clk_pix (scan.sdc), which now reaches the
# ring-domain scan flops (chain 15) too. A second budget against clk_ring would
# ask scan_en to reach every clk_pix flop after the ring tree's earlier edge.
