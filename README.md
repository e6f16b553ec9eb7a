# Aegaeon-DGS

Aegaeon-DGS is the deghosting region selector of a camera ISP's HDR merge. It takes three aligned exposures as one
2x2 Bayer quad per cycle, finds in a first pass the regions where the exposures disagree (8-connected streaming
union-find over up to 255 live labels, 13 SRAM macros), picks for each region its best-exposed exposure, and in a
second pass blends the frame with that choice, feathered over half a 64-pixel tile, onto a 20-bit linear output. It is
one flat ASAP7 block, `aegaeon_dgs`, built with OpenROAD-flow-scripts, to be signed off at 865 MHz and then taken to
900 MHz by a timing ECO on the routed database.

![Routed 865 MHz layout: SRAM and register-file macros, cells by unit, M9 straps, signal pins](runs/routed.png)

The routed 865 MHz base of revision 1.1 (run layout-1.1-02, second pass of the fix stage; `make routed-image`, from
the fix stage's GDS): the eight 256 x 64 SRAMs along the south edge, the five register files in the south-east
corner, the standard cells coloured by unit, the M9 supply straps and the signal pins on the north and west edges.

## State

Revision 1.1 is in the RTL, frozen at commit 3eac573 (doc/plan.rst gives the freeze and why it moved from 06546b5).
It gives a region a creation number only when the region first becomes a tile's region (design review S5, with the
revision's own findings N1 to N4 in doc/design_review.rst), so a noisy frame with more than 3,072 regions no longer
falls back unless it overflows the live labels. The status gives the creation numbers used (NUMBERS, 0x29) and the
regions created (REGIONS, 0x2A, 20 bits), and the identifier reads 0x44475311 (doc/interface.rst,
doc/integration.rst). The bench passes all 16 items against the model, `make mutants` passes both of its draws, and
`make test-large` passes five full-size frames, among them 30,720 isolated specks and a frame that uses all 3,072
numbers (doc/verification.rst).

The 1.1 base is laid out on release 1.0's outline in run layout-1.1-02 (runs/layout_1_1_02.rst), in the working
checkout on 12 threads, with the flow of this commit. **It is not signed off.** The second pass met setup and hold in every mode and corner at sign-off (slack 66 of 66
items), and its rtl check was not reached; its GDS lost 16 M2 wires and broke five deck rules, because the fix
stage's new touch-up extracted the database in the session that then wrote it. The extraction now runs in a
session of its own; that fix is not yet laid out and signed off.

The rtl check, which failed in layout-1.1-01, passed in the first pass of layout-1.1-02 (7 of 7 items): the RTL had kept three equal registered copies of the pixel
reset, which synthesis merged into one, and the check could not pair the two extra copies. The RTL now keeps one
(commit 3eac573; runs/layout_1_1_02.rst gives the search). The first pass of layout-1.1-02 also found a hold miss of
0.5 ps at an SRAM address pin and a clock pin at 62.1 ps of slew, both after the fix stage's full reroute, and an
ECO round that the resizer could close only by sizing cells up. The fix stage now splits clock branch nets that carry
a register, and touches up setup and hold on the extracted database by threshold-voltage swaps that keep every wire
(`flow/fix_touch.tcl`); the ECO round leaves out the resizer's last phase and swaps the remaining paths' cells to
SLVT itself. The round rebuilt on the second pass swaps 196 cells (0.17% of instances) and is committed as
`eco/round1_instances.txt`; its sign-off waits for the mended base.

The `scan_en` tree is built from the placement as a tree of four buffer levels (449 buffers, 445.0 ps of insertion
at SS on the first pass of layout-1.1-02, against release 1.0's chain of 36 buffers and 3.66 ns), and the flow times
it against capture mode's budget instead of a false path. Synthesis gives the same netlist in any folder.

**Release 1.1 is not made.** One `make release` from a fresh clone signs off both levels and writes both revisions'
views; `runs/signoff.csv` is then taken from it. layout-1.1-02 has no complete sign-off run yet, so the table still
gives layout-1.1-01's figures (RTL of 06546b5, flow of ceb32b3, old outline) beside release 1.0's (commit 7fbf00a);
runs/layout_1_1_02.rst gives what layout-1.1-02 measured.

Release 1.0 is commit 7fbf00a, signed off at both levels by run release-1.0 (runs/release_1_0.rst). It stays
buildable from its commit: clone the repository, `git checkout 7fbf00a`, put the locked limits beside the clone as
for any release, and run `make release NUM_CORES=12` (3 h 6 min in release-1.0).

The 900 MHz revision is made by `make eco` on the 865 MHz database: round 1 swaps cells from LVT or RVT to SLVT,
touching no wire, and `make eco` fails if a rebuilt round differs from the committed list
`eco/round1_instances.txt`. Each level is held to its own locked limits (`clk_pix` 1.156 ns and 1.111 ns in
`func`), the die area is a locked goal, and the ECO's configuration freezes ports, logic, clock tree, placement,
pins, outline and every routing and via layer, with a goal of at most 5% of the cells touched. Capture mode times
`scan_en` to every scan flop and clock gate at the test clock. doc/integration.rst describes both revisions for chip
integration; its timing, power and area figures are still release 1.0's.

Still open:

* Release 1.1 (above).
* DRC on revision 1.1 is judged in the 87 windows of each sign-off run, out of the die's 435. Release 1.0 reached
  394 windows over 28 draws. The draw follows the signal wires, so the further seeds are chosen on the final 1.1
  databases; none has been drawn on them yet.
* The fix stage with its extraction in a session of its own (`flow/fix_extract.tcl`) has been run to its final
  report (setup +5.4 ps, hold +3.4 ps in the flow) but not signed off. Inside its touch-up the timer reads -688.7 ps
  of setup after RVT swaps, where a fresh session reads +5.4 ps, for a cause not found; and its split of slow clock
  leaves counts the tree builder's dummy loads as registers (runs/layout_1_1_02.rst).
* The cell count, 112,388 after synthesis, is over the plan's estimate of about 50,000 (`signoff/pending`,
  size-estimate).
* No bench run reaches cause 2 (queue overflow) on revision 1.1, and numbers of 1,024 and above are reached only by
  the full-size cases. A third mutant draw (seed 2) catches 23 of 30 and stays under the bar; its survivors are
  listed in doc/verification.rst.
* Figures that involve the SRAMs rest on the kit's typical-only macro views and are estimates.

| target (specification) | release 1.0 | run | revision 1.1, run layout-1.1-01 (not signed off) | state of release 1.0 |
|---|---|---|---|---|
| `clk_pix` 865 MHz (1,156 ps) at freeze, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | WNS +8.9 ps (extracted, every mode); +176.2 ps at TT | release-1.0 | +14.8 ps at SS, +175.1 ps at TT | met |
| hold, 8 ps uncertainty, at SS and FF | +5.2 ps at FF, +12.5 ps at SS, every mode | release-1.0 | +1.5 ps at SS, +4.0 ps at FF, every mode | met |
| 900 MHz (1,111 ps) after the timing ECO, at most 5% of instances touched | WNS +5.1 ps, hold +5.2 ps at FF (every mode); 264 cells swapped (0.24% of placed cells, goal met); SLVT 0.34%; frozen with every layer held | release-1.0 (ECO) | 212 cells swapped (0.19% of placed cells); slack and frozen checks pass; not signed off | met |
| `clk_ring` 100 MHz, scan shift and capture at 10 ns | met in every mode and corner; `scan_en` timed in capture, +2.17 ns setup at SS, +13.2 ps hold at FF | release-1.0 | met in every mode and corner; capture setup +4.21 ns at SS (worst path, `ring_in_sop`); `scan_en` tree of four buffer levels, 449 ps insertion at SS | met |
| full scan, 16 chains balanced within one flop | 12,901 registers; chains 0 to 14 of 796 or 795 flops (`clk_pix`), chain 15 of 954 (`clk_ring`); every chain shifts random, all-zero and all-one data through the final netlist | release-1.0, `make scan-shift` | chains 0 to 14 of 807 or 806 flops, chain 15 of 994; every chain shifts (`make scan-shift`) | met |
| clock gating | three gated branches (pass one, apply, frame) | RTL | unchanged | done |
| clock tree: 60 ps clock-pin slew at TT, port registers within 30 ps | 33.3 ps worst clock pin; insertion 307.6 ps mean and 99.8 ps skew at SS (`make clock-report`); port registers within 26.1 ps | release-1.0 | 44.4 ps worst clock pin at TT | met |
| exposure input delay 40%, HDR output delay 45%, ring ports 5 ns | in the SDC of every mode; signoff's sdc and constrained checks pass | release-1.0 | unchanged; signoff's sdc and constrained checks pass | met |
| SLVT at most 28% of cells | 0.10% (110 of 109,639 cells) | release-1.0, `make figures` | 0.17% (195 of 111,436 cells), `make figures` | met |
| rectangle 2:1, long edge north, 54% starting utilization; die at most 41,600 um2 (locked at freeze) | 282.2 x 140.9 um core, 54.1% at the floorplan, 54.6% at the end; die 41,536.7 um2 | release-1.0, `make figures` | die 42,075 um2 from 54% utilization: goal failed; release 1.0's outline now fixed in the flow | met |
| stream pins north in switch order, ring and clocks west | `make check-floorplan` passes | CI | passes in CI on the fixed outline | met |
| signals on M1 to M7 | routed on M2 to M7, 0 router violations, no signal wire above M7 | release-1.0 | routed on M2 to M7, no signal wire above M7 | met |
| static IR drop within 3% a rail | 1.29% on VDD, 1.23% on VSS, at the equivalence table's register file (estimate, typical-only macro views) | release-1.0 | 1.23% on VDD, 1.35% on VSS (estimate) | met |
| DRC (no class of error beyond a stock block's) | 0 judged markers in the 87 windows of each sign-off run, and in 394 of 435 windows (90.6%) over 28 draws on each revision | release-1.0, drc-draws-01, drc-draws-02 | 0 judged markers in the 87 windows of the sign-off run | met where checked; 41 windows not drawn |
| pass two at most 9 cycles, no back-pressure | 8 cycles | bench, workload | 8 cycles | met |
| one quad a cycle (at least 995 quads per 1,000 cycles) | 1,000 | bench, workload | 1,000 | met |
| no control output unknown after reset | 0 unknown samples, RTL and synthesized netlist | release-1.0, `make xcheck` | 0 unknown samples, RTL and synthesized netlist (`make xcheck`) | met |
| full frame 4096 x 3072 and the review's large regions | every output quad equal to the model's | make test-large | five full-size cases, every output quad equal, among them 30,720 specks and all 3,072 numbers | met |
| coverage 90% of lines and branches | 98.7% and 97.1% | release-1.0 | 98.8% and 97.0% | met (in CI) |
| about 50,000 cells (estimate), LABELS 128 to 256 | 110,110 after synthesis at LABELS = 128 (125,651 at 256) | place-04, place-01 | 112,185 after synthesis | over the estimate |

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
default draw and with `--seed 1` (the bench against the model's cases), the model's self-test, the flow through global placement with its gate on unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan check (also
seen to fail on a spoiled floorplan). `.ci/run` installs what it needs and calls it.
