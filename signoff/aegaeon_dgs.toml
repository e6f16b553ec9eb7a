include = "signoff/aegaeon_dgs.limits.toml"
design = "design.json"

# The tester drives clk_pix and clk_ring from one test clock in shift and
# capture, so there the two are of fixed phase and timed as one clock. Mission
# mode's SDC cuts them apart (constraints/crossings.sdc), which keeps them
# unrelated there.
related_clocks = [["clk_pix", "clk_ring"]]

[files]
synth = "build/aegaeon_dgs/results/asap7/aegaeon_dgs/base/1_2_yosys.v"
odb = "build/aegaeon_dgs/results/asap7/aegaeon_dgs/fix/6_final.odb"
gds = "build/aegaeon_dgs/results/asap7/aegaeon_dgs/fix/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan_en is free in capture mode only (func and shift hold it by case
# analysis); it has the scan ports' budget there.
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_pct = [0, 40]

[[timing.port]]
name = ["pix_in_*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["hdr_out_*"]
modes = ["shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_*"]
modes = ["shift", "capture"]
input_ns = [0, 5.0]
output_ns = [0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets while clocks run"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc*ring_alive*", "u_config_cdc*ring_toggle*", "u_config_cdc*pix_alive*", "u_config_cdc*pix_ack*",
        "u_status_cdc*pix_alive*", "u_status_cdc*pix_toggle*", "u_status_cdc*ring_alive*", "u_status_cdc*ring_ack*"]
modes = ["func"]
reason = "alive flags and toggles of the configuration and status handshakes, each through a two-stage dgs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc*ring_xfer*", "u_status_cdc*pix_word*"]
modes = ["func"]
reason = "configuration set in transfer and status word, held stable and captured on a toggle that came through a synchronizer"
