include = "signoff/aegaeon_dgs_eco.limits.toml"
design = "eco/design.json"

# The tester drives clk_pix and clk_ring from one test clock in shift and
# capture, so there the two are of fixed phase and timed as one clock. Mission
# mode's SDC cuts them apart (constraints/crossings.sdc), which keeps them
# unrelated there.
related_clocks = [["clk_pix", "clk_ring"]]

[files]
synth = "build/aegaeon_dgs/results/asap7/aegaeon_dgs/base/1_2_yosys.v"
odb = "build/aegaeon_dgs/results/asap7/aegaeon_dgs/eco900/6_final.odb"
gds = "build/aegaeon_dgs/results/asap7/aegaeon_dgs/eco900/6_final.gds"

# A timing ECO round starts from the signed-off 865 MHz database and may
# change cell sizes and threshold voltages only. Ports, logic, the clock tree
# (root buffers, gaters and sinks), placement, pins and outline stay; round 1
# touches no wire, so every routing layer and via layer, the power grid on
# M5 to M9 among them, is held as well.
[frozen]
start = "build/aegaeon_dgs/results/asap7/aegaeon_dgs/fix/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "round 1 swaps threshold-voltage flavours of placed cells in place"

# The ECO's own bound: a round touches at most 5% of the instances (cells
# added, removed, resized or moved, as the frozen check counts them).
[[goal]]
figure = "eco_touched_percent"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 5

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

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
