# Aegaeon-DGS

Aegaeon-DGS is the deghosting region selector of a camera ISP's HDR merge. It takes three aligned exposures as one
2x2 Bayer quad per cycle, finds in a first pass the regions where the exposures disagree (8-connected streaming
union-find over up to 255 live labels, 13 SRAM macros), picks for each region its best-exposed exposure, and in a
second pass blends the frame with that choice, feathered over half a 64-pixel tile, onto a 20-bit linear output. It is
one flat ASAP7 block, `aegaeon_dgs`, built with OpenROAD-flow-scripts, to be signed off at 865 MHz and then taken to
900 MHz by a timing ECO on the routed database.

![Routed 865 MHz layout: SRAM and register-file macros, cells by unit, M9 straps, signal pins](runs/routed.png)

The routed 865 MHz base of release 1.1 (`make routed-image` on the fix stage's GDS of run layout-1.1-04, which equals
release-1.1's but for header dates): the eight 256 x 64 SRAMs along the south edge, the five register files in the
south-east corner, the standard cells coloured by unit, the M9 supply straps and the signal pins on the north and west
edges.

## State

**Release 1.1 is commit 9f3fc29**, signed off at both levels by run release-1.1 (runs/release_1_1.rst): one `make
release NUM_CORES=12` in a fresh clone with an empty build folder, 4 h 1 min on 12 threads. Figures in this section
and in the table's release 1.1 column come from that run. Its databases are those of run layout-1.1-04
(runs/layout_1_1_04.rst), laid out earlier in the working checkout from the same commits: the final DEF and netlist of
each stage are the same byte for byte, and every sign-off figure is equal.

Revision 1.1 is in the RTL, frozen at commit 6547119 (doc/plan.rst gives the freeze and why it moved). It gives a
region a creation number only when the region first becomes a tile's region (design review S5, with the revision's
own findings N1 to N4 in doc/design_review.rst), so a noisy frame with more than 3,072 regions no longer falls back
unless it overflows the live labels. The freeze holds three mends of f75d2ef: each configuration transfer carries its
own copy of the committed set, so a commit made after a read of busy 0 is never lost to the re-send after a pixel
reset, and busy shows only commits; a new label's equivalence table entry reads empty through a flop a label rather
than a clear that took table cycles; and a frame without a valid set takes every register's reset value. b8724bb
takes the reset off the three configuration set registers that are read only under a flag that the reset clears,
which brings the start utilization back within a point of the 54% target (55.23% in layout-1.1-03, 54.88% now). The last
step, 6547119, lets a merge whose loser is the survivor of the merge read just before it skip its loser read, so that
a run of merges every second quad takes half the equivalence table reads instead of all of them. At LABELS = 256 a
constructed legal frame of numbered bars (every label live and numbered, one row of 229 merges that each link two
numbers, and 23 numbered closes) had set cause 2 on b8724bb.

Each mend has a test that failed on the RTL before it and passes on it (doc/verification.rst). On 6547119 the bench
passes all 16 items against the model, `make mutants` passes both of its draws, `make test-labels-256`, `make
test-labels-256-bars` and `make test-labels-128-bars` pass in CI, `make test-bars-mix` passes the bars with 60 to 250
of them closing at both ends of the LABELS range, `make xcheck` passes on the RTL and the netlist, and `make
test-large` passes its five full-size frames. In the numbered bars the last due entry leaves the queue 11 cycles
before the row marker at LABELS = 256 and 16 at LABELS = 128 (a scratch probe), with the creation table now the
busiest port.

After release 1.1, commit 1b4be1d added two frames to the bench's `small` case, on the same RTL: tile rows of 10 and
11 tiles with a region in each of their last three tiles, so each entry of a tile row's last tile map word is checked
(doc/verification.rst, Tile map final words). On 1b4be1d `make bench` passes 16 of 16 with 98.8% of lines and 97.1% of
branches covered, and `make mutants` passes both draws with the counts of 6547119 (27 and 26 of 30 caught). The
bench's runs took 37.5 and 40.3 s together in two `-j 6` runs on this machine (33.5 to 41.7 s without the new frames),
and 42 s in `.ci/run` beside the flow, against the aim of 40 s; over it, signoff notes that gatesim and mutants run
slower, and the bench still passes.

In shift and capture the tester drives `clk_pix` and `clk_ring` from one test clock, so the constraints of those modes
time the paths between them as within one clock, setup and hold, and the flow repairs that hold. Only mission mode
keeps them asynchronous, with the crossing bound of `constraints/crossings.sdc`. The crossing entries of both sign-off
configurations apply to `func`, and the clocks are declared related, which the crossings check honours wherever an
SDC times them together.

The last lines of `make signoff` in release-1.1 (runs/signoff_release_1_1.txt holds every check line):

    own checks: 0 failed
    signoff: SIGNOFF PASS aegaeon_dgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff (eco): SIGNOFF PASS aegaeon_dgs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At 865 MHz setup is +11.7 ps at SS and +171.5 ps at TT, hold +2.1 ps at FF and +11.8 ps at SS in every mode
(capture's hold between the clocks included), capture setup +3.97 ns, IR drop 1.29% on VDD and 1.23% on VSS, and
power 86.1 mW. All eight own checks of the base pass, among them the figures check at 54.88% start utilization. The
900 MHz ECO round swaps 352 cells to SLVT (343 from LVT, 9 from RVT; 0.30% of placed cells) and is committed as
`eco/round1_instances.txt`; `make eco` rebuilt it equal. Its sign-off gives +5.0 ps setup at 1,111 ps, +2.1 ps hold
at FF, frozen 24 of 24 with every layer held, 88.0 mW, and its four own checks pass. record passes at both levels
against the figures that layout-1.1-04 wrote into `runs/signoff.csv`. The equivalence check proves 42,329 of its
42,510 compare points and simulates the other 181 for 20,000 random cycles.

`make views` and `make views-eco` in the same run wrote both revisions' hand-off views and read them back: the view
timing equals the sign-off figures at every mode and corner, each read-back finds 341 of 341 pins in both the LEF and
the Liberty with timing arcs on 337, the two LEF files are identical, and `make views-bad` fails on each spoiled view.

Each level is held to its own locked limits (`clk_pix` 1.156 ns and 1.111 ns in `func`), the die area is a locked
goal, and the ECO's configuration freezes ports, logic, clock tree, placement, pins, outline and every routing and via
layer, with a goal of at most 5% of the cells touched. The `scan_en` tree is built from the placement: 464 buffers in
four levels, 442.8 ps of insertion at SS (`make scan-enable-report` on release-1.1's fix database).
doc/integration.rst describes both revisions for chip integration with the figures of release-1.1.

Release 1.0 is commit 7fbf00a, signed off at both levels by run release-1.0 (runs/release_1_0.rst). It stays
buildable from its commit: clone the repository, `git checkout 7fbf00a`, put the locked limits beside the clone as
for any release, and run `make release NUM_CORES=12` (3 h 6 min in release-1.0). The table's release 1.0 column is
that commit.

Still open:

* The merge engine's row budget at LABELS = 256 rests on a count and on constructed frames, with 11 cycles to spare
  in the worst one built (doc/plan.rst, Sizes and margins); no proof covers every frame at either end of the LABELS
  range, and mixes of run flushes and merges that keep the accumulators busier than one slot a cycle are left to
  cause 2 as in release 1.0.
* DRC on revision 1.1 is judged in 406 of the die's 435 windows (93.3%) on the 865 MHz database, with 0 judged
  markers: seed 0 of each sign-off run and 22 of the 35 further draws that reach every window of this routing
  (runs/layout_1_1_04.rst, drawn on layout-1.1-04's GDS, which equals release-1.1's but for header dates). The other
  29 windows, and the 900 MHz database beyond seed 0's 87 windows, are not drawn.
* The port registers of `clk_pix` lie within 35.5 ps of the mean at SS in `func` (sign-off's bar is 57.8 ps), over
  the 30 ps that this table has given since fix-01, which neither the plan nor the locked limits state.
* The fix stage's split of slow clock leaves can count the tree builder's dummy loads as registers (one of its four
  leaves in release-1.1 holds one), and inside its touch-up the timer has read wrong setup after RVT swaps
  (runs/layout_1_1_02.rst).
* The cell count, 111,288 after synthesis, is over the plan's estimate of about 50,000 (`signoff/pending`,
  size-estimate).
* Numbers of 1,024 and above are reached only by the full-size cases. A third mutant draw (seed 2) catches 23 of 30
  and stays under the bar; its survivors and two surviving hand mutants of the mends are listed in
  doc/verification.rst.
* 181 of the equivalence check's compare points are simulated, not proved (above).
* Figures that involve the SRAMs rest on the kit's typical-only macro views and are estimates.

| target (specification) | release 1.1 (run release-1.1, commit 9f3fc29) | state of release 1.1 | release 1.0 (commit 7fbf00a) | run of the release 1.0 figure |
|---|---|---|---|---|
| `clk_pix` 865 MHz (1,156 ps) at freeze, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | +11.7 ps at SS, +171.5 ps at TT (sign-off, every mode) | met | WNS +8.9 ps (extracted, every mode); +176.2 ps at TT | release-1.0 |
| hold, 8 ps uncertainty, at SS and FF | +2.1 ps at FF, +11.8 ps at SS, every mode, capture's hold between the two clocks included | met | +5.2 ps at FF, +12.5 ps at SS, every mode | release-1.0 |
| 900 MHz (1,111 ps) after the timing ECO, at most 5% of instances touched | +5.0 ps setup at SS, +2.1 ps hold at FF (every mode); 352 cells swapped (0.30% of placed cells, goal met); SLVT 0.51%; frozen with every layer held | met | WNS +5.1 ps, hold +5.2 ps at FF (every mode); 264 cells swapped (0.24% of placed cells, goal met); SLVT 0.34%; frozen with every layer held | release-1.0 (ECO) |
| `clk_ring` 100 MHz, scan shift and capture at 10 ns | met in every mode and corner, the two clocks timed as one test clock in shift and capture; capture setup +3.97 ns at SS; `scan_en` tree of 464 buffers in four levels, 442.8 ps insertion at SS, +5.29 ns setup and +99.0 ps hold | met | met in every mode and corner; `scan_en` timed in capture, +2.17 ns setup at SS, +13.2 ps hold at FF | release-1.0 |
| full scan, 16 chains balanced within one flop | 13,535 flops; chains 0 to 7 of 813 and 8 to 14 of 812 (`clk_pix`), chain 15 of 1,347 (`clk_ring`); every chain shifts through the final netlist of both revisions (`make scan-shift`) | met | 12,901 registers; chains 0 to 14 of 796 or 795 flops (`clk_pix`), chain 15 of 954 (`clk_ring`); every chain shifts random, all-zero and all-one data through the final netlist | release-1.0, `make scan-shift` |
| clock gating | three gated branches (pass one, apply, frame) | done | the same | RTL |
| clock tree: 60 ps clock-pin slew at TT, port registers within 30 ps | 48.3 ps worst clock pin at TT; insertion 316.6 ps mean and 74.9 ps skew at SS (`make clock-report`); port registers within 35.5 ps of the mean in `func` (37.7 ps in capture), inside sign-off's 57.8 ps | slew met; port registers over this row's 30 ps | 33.3 ps worst clock pin; insertion 307.6 ps mean and 99.8 ps skew at SS (`make clock-report`); port registers within 26.1 ps | release-1.0 |
| exposure input delay 40%, HDR output delay 45%, ring ports 5 ns | in the SDC of every mode; signoff's sdc, constrained and exceptions checks pass | met | in the SDC of every mode; signoff's sdc and constrained checks pass | release-1.0 |
| SLVT at most 28% of cells | 0.21% (239 of 116,296 cells) at 865 MHz, 0.51% (591) at 900 MHz, `make figures` | met | 0.10% (110 of 109,639 cells) | release-1.0, `make figures` |
| rectangle 2:1, long edge north, 54% starting utilization; die at most 41,600 um2 (locked at freeze) | release 1.0's outline, die 41,536.7 um2; 54.88% at the floorplan, 56.42% at the end (`make figures`) | met | 282.2 x 140.9 um core, 54.1% at the floorplan, 54.6% at the end; die 41,536.7 um2 | release-1.0, `make figures` |
| stream pins north in switch order, ring and clocks west | `make check-floorplan` passes | met | `make check-floorplan` passes | CI |
| signals on M1 to M7 | routed on M2 to M7, 0 router violations, no signal wire above M7 | met | routed on M2 to M7, 0 router violations, no signal wire above M7 | release-1.0 |
| static IR drop within 3% a rail | 1.29% on VDD, 1.23% on VSS (1.32% and 1.27% at 900 MHz), estimate with typical-only macro views | met | 1.29% on VDD, 1.23% on VSS, at the equivalence table's register file (estimate) | release-1.0 |
| DRC (no class of error beyond a stock block's) | 0 judged markers in seed 0's 87 windows of each sign-off run, and in 406 of 435 windows (93.3%) over seed 0 and 22 draws on the 865 MHz database | met where checked; 29 windows not drawn | 0 judged markers in the 87 windows of each sign-off run, and in 394 of 435 windows (90.6%) over 28 draws on each revision | release-1.0, drc-draws-01, drc-draws-02 |
| pass two at most 9 cycles, no back-pressure | 8 cycles | met | 8 cycles | bench, workload |
| one quad a cycle (at least 995 quads per 1,000 cycles) | 1,000 | met | 1,000 | bench, workload |
| no control output unknown after reset | 0 unknown samples, RTL and synthesized netlist (`make xcheck`) | met | 0 unknown samples, RTL and synthesized netlist | release-1.0, `make xcheck` |
| full frame 4096 x 3072 and the review's large regions | five full-size cases pass on the RTL of 6547119 (`make test-large`), every output quad equal to the model's | met | every output quad equal to the model's | make test-large |
| coverage 90% of lines and branches | 98.8% and 97.0% (97.1% of branches on 1b4be1d, whose bench has two more frames) | met (in CI) | 98.7% and 97.1% | release-1.0 |
| about 50,000 cells (estimate), LABELS 128 to 256 | 111,288 after synthesis at LABELS = 128 | over the estimate | 110,110 after synthesis at LABELS = 128 (125,651 at 256) | place-04, place-01 |

The block is one flat partition, so flat timing across a hierarchy does not apply. Power at the workload is 86.1 mW
at TT (88.0 mW for the ECO), of which 66.3 mW is in the macros' Liberty and the specification's macro estimates.
Figures that involve the SRAMs rest on the kit's typical-only macro views and are estimates. The SDC sets no
clock-path slew limit, so the clock slew is judged by the signoff command's clocks check alone. The DRC deck has run on 406 of the die's
435 windows of the 865 MHz database; the other 29 have not been checked against it.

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
changes. In release-1.1 (12 threads with `NUM_CORES`, with DRC draws beside it on the other three cores) synthesis
to the end of detailed routing took 1 h 28 min, the final report and the fix stage to its GDS 1 h 15 min, and both
sign-off runs side by side with every own check 59 min. The ECO round (about 16 minutes) runs beside the base's
sign-off. The peak was 39 GB, in the fix stage's detailed routing.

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
folder, this one command rebuilds every result of a release (4 h 1 min in release-1.1, 3 h 6 min in release-1.0).

## Test command

    make ci

It runs `signoff run signoff/aegaeon_dgs.toml --only lock,design,bench,coverage` and `--only mutants` with the
default draw and with `--seed 1` (the bench against the model's cases), the model's self-test, the label-limit
frames at LABELS = 256 and the numbered-bars frames at LABELS = 256 and 128 (`make test-labels-256`, `make
test-labels-256-bars`, `make test-labels-128-bars`), the flow through global placement with its gate on unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan check (also
seen to fail on a spoiled floorplan). `.ci/run` installs what it needs and calls it.
