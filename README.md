# Aegaeon-DGS

Aegaeon-DGS is the deghosting region selector of a camera ISP's HDR merge. It takes three aligned exposures as one
2x2 Bayer quad per cycle, finds in a first pass the regions where the exposures disagree (8-connected streaming
union-find over up to 255 live labels, 13 SRAM macros), picks for each region its best-exposed exposure, and in a
second pass blends the frame with that choice, feathered over half a 64-pixel tile, onto a 20-bit linear output. It is
one flat ASAP7 block, `aegaeon_dgs`, built with OpenROAD-flow-scripts, to be signed off at 865 MHz and then taken to
900 MHz by a timing ECO on the routed database.

![Routed 865 MHz layout: SRAM and register-file macros, cells by unit, M9 straps, signal pins](runs/routed.png)

The routed 865 MHz base of revision 1.1 (run layout-1.1-03; `make routed-image`, from the fix stage's GDS): the eight
256 x 64 SRAMs along the south edge, the five register files in the south-east corner, the standard cells coloured by
unit, the M9 supply straps and the signal pins on the north and west edges.

## State

Figures in this section and in the table's revision 1.1 column come from run layout-1.1-03 (runs/layout_1_1_03.rst),
laid out in the working checkout from the RTL of f75d2ef and the flow and constraints of 5c03f96. It is not a release
run, and its RTL is two steps behind the freeze.

Revision 1.1 is in the RTL, frozen at commit 6547119 (doc/plan.rst gives the freeze and why it moved). It gives a
region a creation number only when the region first becomes a tile's region (design review S5, with the revision's
own findings N1 to N4 in doc/design_review.rst), so a noisy frame with more than 3,072 regions no longer falls back
unless it overflows the live labels. The freeze of f75d2ef adds three mends: each configuration transfer carries its
own copy of the committed set, so a commit made after a read of busy 0 is never lost to the re-send after a pixel
reset, and busy shows only commits; a new label's equivalence table entry reads empty through a flop a label rather
than a clear that took table cycles, which had set cause 2 on rows of isolated specks at LABELS = 256; and a frame
without a valid set takes every register's reset value. Each mend has a test that failed on the RTL before it and
passes on it (doc/verification.rst). The bench passes all 16 items against the model, `make mutants` passes both of
its draws, `make test-labels-256` and `make test-labels-128-bars` pass, and `make test-large` passes its five
full-size frames.

b8724bb takes the reset off the three configuration set registers that are read only under a flag that the reset
clears. The copy in transfer had added 354 registers, and the figures check read 55.23% start utilization on release
1.0's locked outline for layout-1.1-03, over the 54% target's point; with b8724bb a scratch synthesis and floorplan
read 54.92%.

The freeze's last step, 6547119, lets a merge whose loser is the survivor of the merge read just before it skip its
loser read, so that a run of merges every second quad takes half the equivalence table reads instead of all of them.
At LABELS = 256 a constructed legal frame of numbered bars (every label live and numbered, one row of 229 merges that
each link two numbers, and 23 numbered closes) had set cause 2 on b8724bb; `make test-labels-256-bars` now passes
with every output quad equal and runs in CI, and `make test-bars-mix` passes the same bars with 60 to 250 of them
closing at both ends of the LABELS range. The last due entry leaves the queue 11 cycles before the row marker at
LABELS = 256 and 16 at LABELS = 128 (a scratch probe; doc/verification.rst), with the creation table now the busiest
port. Three hand mutants of the change are caught. On 6547119 the bench passes all 16 items, both mutant draws
pass, `make xcheck` passes on the RTL and the netlist, and `make test-large` passes its five full-size frames. A
scratch synthesis and floorplan of it read 54.88% start utilization. 6547119 has not been laid out yet.

In shift and capture the tester drives `clk_pix` and `clk_ring` from one test clock, so the constraints of those modes
time the paths between them as within one clock, setup and hold, and the flow repairs that hold. Only mission mode
keeps them asynchronous, with the crossing bound of `constraints/crossings.sdc`. The crossing entries of both sign-off
configurations apply to `func`, and the clocks are declared related, which the crossings check honours wherever an
SDC times them together.

Base (865 MHz) on layout-1.1-03, `make signoff-base NUM_CORES=8`:

    SIGNOFF FAIL aegaeon_dgs (not signed off): 27 passed; failed: crossings, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

That run read the configuration from before the clocks were declared related, and capture had 408 crossings without
an entry. `signoff run --only crossings` with the configuration of 5c03f96 then passed 8 of 8 items. record fails
because `runs/signoff.csv` still holds release 1.0's figures (synthesis cells, cell area, wire length, timed and
excepted endpoints). Every other check passed: setup +14.6 ps at SS and hold +3.6 ps at FF in every mode, capture
setup +4.19 ns, rtl 7 of 7, lvs, the DRC of seed 0's 87 windows, IR drop 1.29%, power 86.0 mW.

The 900 MHz ECO round on it swaps 328 cells to SLVT (322 from LVT, 6 from RVT; 0.27% of instances) and takes the
flow's setup at 1,111 ps from -29.1 ps to +5.0 ps. It is committed as `eco/round1_instances.txt`, and `make eco`
fails if a rebuilt round differs. The ECO level's sign-off (`make signoff-eco NUM_CORES=6`):

    SIGNOFF FAIL aegaeon_dgs_eco (not signed off): 28 passed; failed: rtl, record; not applicable: antenna,
    rebuilt, levels, faults

Setup is +5.0 ps at 1,111 ps and hold +3.6 ps at FF, frozen passes (24 of 24, every layer held), power is 87.9 mW.
Its rtl check read the RTL files a second time while the working checkout already held b8724bb's, and failed on
1,438 registers; rerun alone on the RTL of the layout (a worktree of 5c03f96), it passed 7 of 7 items in 753 s. With that, every check of the ECO level passed but record. record fails on release 1.0's figures, as for the base.

**Release 1.1 is not made.** One `make release` from a fresh clone signs off both levels and writes both revisions'
views; `runs/signoff.csv` is then taken from it. The table's release 1.0 column is commit 7fbf00a.

Release 1.0 is commit 7fbf00a, signed off at both levels by run release-1.0 (runs/release_1_0.rst). It stays
buildable from its commit: clone the repository, `git checkout 7fbf00a`, put the locked limits beside the clone as
for any release, and run `make release NUM_CORES=12` (3 h 6 min in release-1.0).

Each level is held to its own locked limits (`clk_pix` 1.156 ns and 1.111 ns in `func`), the die area is a locked
goal, and the ECO's configuration freezes ports, logic, clock tree, placement, pins, outline and every routing and via
layer, with a goal of at most 5% of the cells touched. The `scan_en` tree is built from the placement: 463 buffers in
four levels, 441 ps of insertion at SS. doc/integration.rst describes both revisions for chip integration; its timing,
power and area figures are still release 1.0's except where a passage names layout-1.1-03.

Still open:

* Release 1.1 (above): the layout of the frozen RTL (6547119), with a base sign-off that passes every check in one
  run. layout-1.1-03's own figures check failed on its start utilization (55.23%), which b8724bb mends.
* The merge engine's row budget at LABELS = 256 rests on a count and on constructed frames, with 11 cycles to spare
  in the worst one built (doc/plan.rst, Sizes and margins); no proof covers every frame at either end of the LABELS
  range, and mixes of run flushes and merges that keep the accumulators busier than one slot a cycle are left to
  cause 2 as in release 1.0.
* DRC on revision 1.1 is judged in the 87 windows of each sign-off run, out of the die's 435. The draws that reach
  every window (35 seeds on this layout) are planned in runs/layout_1_1_03.rst. Seeds 0, 2413, 9728, 5485, 9832 and
  4294 have been drawn on the base, 291 of 435 windows with 0 judged markers, and the ECO's database has seed 0's 87
  windows. The release lays the frozen RTL out again, and its draws are to be planned on its own routing.
* The fix stage's split of slow clock leaves counts the tree builder's dummy loads as registers (two of its three
  splits in layout-1.1-03), and inside its touch-up the timer has read wrong setup after RVT swaps
  (runs/layout_1_1_02.rst).
* The cell count, 112,981 after synthesis, is over the plan's estimate of about 50,000 (`signoff/pending`,
  size-estimate).
* Numbers of 1,024 and above are reached only by the full-size cases. A third mutant draw (seed 2) catches 23 of 30
  and stays under the bar; its survivors and two surviving hand mutants of the mends are listed in
  doc/verification.rst.
* Figures that involve the SRAMs rest on the kit's typical-only macro views and are estimates.

| target (specification) | release 1.0 | run | revision 1.1, run layout-1.1-03 (RTL f75d2ef, not signed off) | state of release 1.0 |
|---|---|---|---|---|
| `clk_pix` 865 MHz (1,156 ps) at freeze, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | WNS +8.9 ps (extracted, every mode); +176.2 ps at TT | release-1.0 | +14.6 ps at SS, +159.2 ps at TT (sign-off, every mode) | met |
| hold, 8 ps uncertainty, at SS and FF | +5.2 ps at FF, +12.5 ps at SS, every mode | release-1.0 | +3.6 ps at FF, +10.1 ps at SS, every mode, capture's hold between the two clocks included | met |
| 900 MHz (1,111 ps) after the timing ECO, at most 5% of instances touched | WNS +5.1 ps, hold +5.2 ps at FF (every mode); 264 cells swapped (0.24% of placed cells, goal met); SLVT 0.34%; frozen with every layer held | release-1.0 (ECO) | 328 cells swapped (0.27% of instances); sign-off +5.0 ps setup at SS, +3.6 ps hold at FF; frozen with every layer held; every check but record passed (rtl in a rerun, above) | met |
| `clk_ring` 100 MHz, scan shift and capture at 10 ns | met in every mode and corner; `scan_en` timed in capture, +2.17 ns setup at SS, +13.2 ps hold at FF | release-1.0 | met in every mode and corner, the two clocks timed as one test clock in shift and capture; capture setup +4.19 ns at SS; `scan_en` tree of 463 buffers in four levels, 441 ps insertion at SS | met |
| full scan, 16 chains balanced within one flop | 12,901 registers; chains 0 to 14 of 796 or 795 flops (`clk_pix`), chain 15 of 954 (`clk_ring`); every chain shifts random, all-zero and all-one data through the final netlist | release-1.0, `make scan-shift` | every chain shifts through the final netlist (`make scan-shift`) | met |
| clock gating | three gated branches (pass one, apply, frame) | RTL | unchanged | done |
| clock tree: 60 ps clock-pin slew at TT, port registers within 30 ps | 33.3 ps worst clock pin; insertion 307.6 ps mean and 99.8 ps skew at SS (`make clock-report`); port registers within 26.1 ps | release-1.0 | 34.9 ps worst clock pin at TT; port registers within 19.6 ps of the mean in `func` (33.5 ps in capture, where every `scan_en` register counts) | met |
| exposure input delay 40%, HDR output delay 45%, ring ports 5 ns | in the SDC of every mode; signoff's sdc and constrained checks pass | release-1.0 | unchanged; signoff's sdc, constrained and exceptions checks pass | met |
| SLVT at most 28% of cells | 0.10% (110 of 109,639 cells) | release-1.0, `make figures` | 0.23% (263 of 116,096 cells), `make figures` | met |
| rectangle 2:1, long edge north, 54% starting utilization; die at most 41,600 um2 (locked at freeze) | 282.2 x 140.9 um core, 54.1% at the floorplan, 54.6% at the end; die 41,536.7 um2 | release-1.0, `make figures` | release 1.0's outline, die 41,536.7 um2; start utilization 55.23%: figures check failed (54.92% with the RTL of b8724bb, not laid out) | met |
| stream pins north in switch order, ring and clocks west | `make check-floorplan` passes | CI | unchanged | met |
| signals on M1 to M7 | routed on M2 to M7, 0 router violations, no signal wire above M7 | release-1.0 | routed on M2 to M7, 0 router violations, no signal wire above M7 | met |
| static IR drop within 3% a rail | 1.29% on VDD, 1.23% on VSS, at the equivalence table's register file (estimate, typical-only macro views) | release-1.0 | 1.29% (estimate) | met |
| DRC (no class of error beyond a stock block's) | 0 judged markers in the 87 windows of each sign-off run, and in 394 of 435 windows (90.6%) over 28 draws on each revision | release-1.0, drc-draws-01, drc-draws-02 | 0 judged markers in 291 of 435 windows over six draws on the base, and in seed 0's 87 on the ECO | met where checked; 41 windows not drawn |
| pass two at most 9 cycles, no back-pressure | 8 cycles | bench, workload | 8 cycles | met |
| one quad a cycle (at least 995 quads per 1,000 cycles) | 1,000 | bench, workload | 1,000 | met |
| no control output unknown after reset | 0 unknown samples, RTL and synthesized netlist | release-1.0, `make xcheck` | 0 unknown samples, RTL and synthesized netlist (`make xcheck`, also on 6547119) | met |
| full frame 4096 x 3072 and the review's large regions | every output quad equal to the model's | make test-large | five full-size cases pass on the RTL of 6547119 (`make test-large`), every output quad equal | met |
| coverage 90% of lines and branches | 98.7% and 97.1% | release-1.0 | 98.8% and 97.0% | met (in CI) |
| about 50,000 cells (estimate), LABELS 128 to 256 | 110,110 after synthesis at LABELS = 128 (125,651 at 256) | place-04, place-01 | 112,981 after synthesis (111,430 with b8724bb) | over the estimate |

The block is one flat partition, so flat timing across a hierarchy does not apply. Power at the workload is 85.6 mW
at TT (87.5 mW for the ECO), of which 66.3 mW is in the macros' Liberty and the specification's macro estimates. Figures that involve the
SRAMs rest on the kit's typical-only macro views and are estimates. The SDC sets no clock-path slew limit, so the
clock slew is judged by the signoff command's clocks check alone. The DRC deck has run on 394 of the die's 435 windows;
the other 41 have not been checked against it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/mem/` the simulation models of the three macros |
| `tb/` | the self-checking top-level bench, the scan shift and four-state reset benches |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC of each mode (`func`, `shift`, `capture`), by clock and interface |
| `flow/` | ORFS configuration by stage: floorplan, pin, macro, power-grid, scan, clock-tree and routing hooks, and the fix stage on the routed database (`flow/fix.tcl`) |
| `eco/` | the 900 MHz timing ECO: its rounds, constraints and design description |
| `scripts/` | reports, the floorplan check, the own checks (scan shift, four-state reset, design figures, clock report) and the hand-off views |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | plan (the specification), interface, design review |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), the ASAP7 kit (`$PDK_ROOT`), Yosys,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the machine's `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Sign-off

    make signoff

It builds the block from the RTL to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and
detailed routing, fill, final report, the fix stage and its GDS) and the 900 MHz ECO on it (`make eco`), then runs
`signoff run` on `signoff/aegaeon_dgs.toml` and on `signoff/aegaeon_dgs_eco.toml`, the own checks with their spoiled
inputs on the signed-off database, and the scan shift, design figures and clock report on the ECO's. It fails unless
both verdicts are `SIGNOFF PASS` and every own check passed. Each stage is redone when the content of its inputs
changes. In release-1.0 (attempt 5, on 12 threads with `NUM_CORES`) synthesis to the end of detailed routing took
1 h 9 min, the final report and the fix stage to its GDS 54 min, and both sign-off runs side by side with every own
check 47 min. The ECO round (about 14 minutes) runs beside the base's sign-off. The peak was 39 GB, in the fix
stage's detailed routing.

    make views
    make views-eco

Each writes the hand-off views of one revision, after `make signoff`, whose runs they read: `views` for the
865 MHz database into `build/aegaeon_dgs/views`, `views-eco` for the 900 MHz ECO into `build/aegaeon_dgs/views_eco`.
They hold the GDS, the abstract LEF, the netlist with and without supply pins, the SPEF of each corner (the sign-off
run's extraction, and the flow's), the SDC of each mode with the port delays at the layout's clock arrival (the ECO's
mission mode from `eco/constraints`), a Liberty model at the slow and the fast corner (each in a session of its own,
without the SDC's driving cell), and the timing of each mode at SS, TT and FF at the revision's frequency
(`timing_summary.txt` with setup and hold WNS and TNS beside the sign-off figures, and the worst paths). The LEF and
Liberty are then read back into a fresh session around a black-box wrapper (`read_back_SLOW.txt`,
`read_back_FAST.txt`); `make views-bad` shows that read-back failing on spoiled views. doc/integration.rst describes
both revisions for chip integration.

    make release NUM_CORES=12

runs `make signoff`, `make views`, `make views-eco` and `make views-bad` one after another: from an empty build
folder, this one command rebuilds every result of a release (3 h 6 min in release-1.0).

## Test command

    make ci

It runs `signoff run signoff/aegaeon_dgs.toml --only lock,design,bench,coverage` and `--only mutants` with the
default draw and with `--seed 1` (the bench against the model's cases), the model's self-test, the label-limit
frames at LABELS = 256 and the numbered-bars frames at LABELS = 256 and 128 (`make test-labels-256`, `make
test-labels-256-bars`, `make test-labels-128-bars`), the flow through global placement with its gate on unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan check (also
seen to fail on a spoiled floorplan). `.ci/run` installs what it needs and calls it.
