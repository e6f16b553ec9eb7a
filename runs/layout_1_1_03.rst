layout-1.1-03: the 1.1 base with the three mends and the one test clock, and its 900 MHz ECO
==============================================================================================

This run lays out the RTL of f75d2ef on release 1.0's outline, pins, grid and clock plan, with the constraints of
542b78a, in the working checkout on a new machine from an empty build folder. ``make grt NUM_CORES=12`` and then
``make fix NUM_CORES=12`` ran synthesis to the fix stage's GDS; the base's sign-off (``make signoff-base
NUM_CORES=8``) and the ECO (``make eco NUM_CORES=6``) then ran side by side on the commit of this record's parent. It
is not a release run.

What changed for the layout
---------------------------

* RTL (f75d2ef): the configuration handshake holds the set in transfer in a register of its own (354 flops,
  ``u_config_cdc/ring_xfer``), loaded at each transfer's start; a new label's equivalence table entry reads empty
  through a flop a label (128 ``fresh`` flops at LABELS = 128) instead of a clear through the write port; the frame
  control takes every field's reset value for an invalid set. Synthesis gave 112,981 cells, 593 more than
  layout-1.1-02, most of them in ``u_config_cdc`` (3,134 cells).
* Constraints (f75d2ef, 542b78a): shift and capture no longer read ``constraints/crossings.sdc``. The two clocks are
  the one test clock there, so the paths between them are timed as within one clock, setup and hold, and the
  ``synchroniser`` and ``qualified`` crossing entries apply to ``func`` alone. The flow times hold between the clocks
  (both rise at 0 in ``flow/flow.sdc``, so the check is the test clock's zero-cycle hold) and repairs it. The reset
  bounds moved to ``constraints/resets.sdc``.

The first placement with these constraints timed ``scan_en`` against both clocks, as capture mode had done while the
clocks were apart. With the clocks timed together, its budget against ``clk_ring`` asked it to reach every
``clk_pix`` scan flop before that flop's clock, which comes about 260 ps after the ring tree's at FF: the tree step read
-67.5 ps of hold at ``u_labeler/regions[19]/SE``, and hold repair put its buffers on the scan-enable tree's root.
``scan_en`` now keeps one budget, against ``clk_pix`` (``constraints/scan.sdc``), which reaches the chain-15 flops
too, and the run was started again from the floorplan (542b78a).

Placement, tree and global route
--------------------------------

After the tree, hold repair found 2,772 endpoints under its 10 ps margin and added 3,160 hold buffers, among them
about a dozen on each bit of the configuration copy (``ring_xfer`` to ``pix_set``, whose setup at SS stays under the
1,156 ps crossing bound by about 670 ps), and reached +10.0 ps at FF. Earlier runs added 3,535 to 3,936 at this step
(runs/cts_grt_03.rst). Global route read -1.1 ps of setup at SS on five endpoints of the blend pipeline and the
normalizer, +9.9 ps of hold at FF and no overflow (17.6% of the resources, 728,065 um of wire), so detailed routing
was started::

    corner   setup_wns_ps   setup_tns_ps  hold_wns_ps    hold_tns_ps
    slow             -1.1           -2.4         15.8            0.0
    fast            227.5            0.0          9.9            0.0

Routing, final report and fix stage
-----------------------------------

Detailed routing took 38 min 56 s and peaked at 36.9 GB, with 0 violations and 544,418 um of wire. The base's final
report read +10.9 ps of setup at SS and -7.2 ps of hold at FF on one shift path (``scan_in[0]`` to
``u_tile_map/request_word[24]``). The fix stage split three slow clock leaves (two of them carry only a dummy load of
the tree builder, ``clkload25`` and ``clkload20``), added 57 hold buffers and routed again; its touch-up swapped one
cell for hold. Its final report::

    corner   setup_wns_ps   setup_tns_ps  hold_wns_ps    hold_tns_ps
    slow             14.1            0.0         10.1            0.0
    fast            233.9            0.0          3.6            0.0
    Failing endpoints: setup 0, hold 0

Base sign-off
-------------

``make signoff-base NUM_CORES=8`` on commit c1718b2 (the configuration of that commit)::

    SIGNOFF FAIL aegaeon_dgs (not signed off): 27 passed; failed: crossings, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

* crossings failed on capture mode alone, with 408 crossings and no entry: the handshakes' synchronizers, alive flags
  and both data words. The check takes two clocks as unrelated unless the configuration says they keep a fixed phase,
  also where the SDC times them together. Both configurations now declare ``related_clocks = [["clk_pix",
  "clk_ring"]]`` (5c03f96); mission mode's SDC still cuts the clocks apart, so the crossing entries keep applying there.
  ``signoff run signoff/aegaeon_dgs.toml --only crossings`` on 5c03f96 then passed 8 of 8 items ("declared related,
  and left to timing where the SDC times them together: clk_pix, clk_ring").
* record: ``runs/signoff.csv`` holds release 1.0's figures, and five stand outside its bands (synthesis cells 112,981
  against 110,110; cell area 15,456 against 14,729 um2; wire length 544,381 against 520,630 um; timed endpoints 98,823
  against 94,319; excepted endpoints 8,496 against 35,450, since shift and capture no longer except the paths between
  the clocks). The record is taken from the release run.

Every other check passed, among them rtl (7 of 7), equiv, lvs, gatesim, the DRC of seed 0's 87 windows and routing.
The sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - layout-1.1-03
     - release-1.0
   * - setup at SS / TT, func
     - +14.6 ps / +159.2 ps
     - +8.9 ps / +176.2 ps
   * - hold at FF / SS, every mode
     - +3.6 ps / +10.1 ps
     - +5.2 ps / +12.5 ps
   * - capture setup at SS
     - +4,187.7 ps
     - +2,169.6 ps
   * - clock-pin slew at TT, worst
     - 34.9 ps
     - 33.3 ps
   * - port registers from the mean, func at SS
     - 19.6 ps (clk_pix), 7.7 ps (clk_ring)
     - 26.1 ps
   * - mean clock arrival at SS, clk_pix / clk_ring
     - 301.7 ps / 126.8 ps
     -
   * - IR drop
     - 1.29%
     - 1.29% / 1.23%
   * - power at TT (macros)
     - 86.0 mW (66.3 mW)
     - 85.6 mW (66.3 mW)
   * - die
     - 41,536.7 um2
     - 41,536.7 um2

The capture-mode hold between the clocks is within the +3.6 ps of the whole design at FF. In the flow's own timing of
the final database, the configuration copy (``ring_xfer`` to ``pix_set``, 351 bits after synthesis) holds by +5.3 to
+35.1 ps at FF through 5 to 11 hold buffers a bit, and its setup at SS stays inside the 1,156 ps crossing bound by
667.6 ps. The ``scan_en`` tree on the fix stage's database (``make scan-enable-report``) has 463 buffers in four levels
to 13,532 pins, 441.1 ps of insertion at SS, +5.3 ns of setup and +116.6 ps of hold.

Own checks of the base
----------------------

``make signoff-base`` then ran the own checks on the fix stage's database: scan-shift passed, xcheck passed (0 unknown
samples), clock-report passed, scan-shift-bad and xcheck-bad caught their spoiled inputs. Two failed:

* figures: ``Start utilization 55.23% FAIL 54% within 1 point`` (14,989.0 um2 of cells and 6,975.6 um2 of macros over
  the 39,766.2 um2 core of release 1.0's locked outline). The set in transfer had added 354 registers. The CI's
  floorplan check holds the same figure, so the RTL of this run would fail CI. SLVT share 0.23%, final utilization
  56.41%.
* figures-bad: its spoiler stopped at ``ODB-0368 Attempt to change master of dont_touch instance
  scan_en_tree_2_20``, so the check was not judged. The spoiler now leaves dont_touch cells alone (7e96ac8); run by
  hand on this run's placement it turned 32,201 cells SLVT (29.86%) and added 3% of the core, and the figures script
  failed on both.

The start utilization was mended in the RTL (b8724bb): the committed set, the pixel domain's copy and the frame's
active set lost their resets, since each is read only under a flag that the reset clears. A synthesis and floorplan of
b8724bb in a scratch build read 54.92% (14,864.6 um2 of cells, 111,430 cells after synthesis); the bench, ``make
xcheck`` (RTL and netlist) and the default mutant draw passed on it. b8724bb is not laid out here.

While those RTL changes were tried in the working checkout, the own checks of ``make signoff-base`` were still
running there. Their targets hash the RTL, so figures-bad and then clock-report-bad started synthesis and placement
again in this run's build folder, and clock-report-bad was stopped in global placement. The fix stage's and the ECO's
databases, which every figure here comes from, were not touched, but the base folder now holds a mix of stages, and
clock-report-bad on this run is not recorded. Later RTL trials ran in a worktree of their own.

ECO
---

``make eco NUM_CORES=6`` first stopped in ``eco/apply_swaps.tcl`` (FLW-0041, ``u_apply/gen_pixel\[0\].u_pixel/_05645_
is not a XNOR2x2_ASAP7_75t_L``): the script read each line of the round as a Tcl list, which dropped the backslashes of
the escaped instance name. No earlier round had swapped a cell under a generate block. It now splits each line on
blanks, and the rerun applied all 328 swaps (322 from LVT and 6 from RVT to SLVT, 0.27% of 121,165 instances). The
resizer took the flow's setup at 1,111 ps from -29.1 ps (TNS -1,421.6 ps) to +5.0 ps; the path swaps found no endpoint
under 5 ps. The ECO's final report::

    corner   setup_wns_ps   setup_tns_ps  hold_wns_ps    hold_tns_ps
    slow              5.0            0.0         10.1            0.0
    fast            214.7            0.0          3.6            0.0

``make eco`` then failed at its comparison with the committed round, as it must for a new base, and the rebuilt round
was committed as ``eco/round1_instances.txt`` (5c03f96).

``make signoff-eco NUM_CORES=6`` on 5c03f96::

    SIGNOFF FAIL aegaeon_dgs_eco (not signed off): 28 passed; failed: rtl, record; not applicable: antenna,
    rebuilt, levels, faults

frozen passed (24 of 24 items, every routing and via layer held, 0.28% of instances touched against the goal of 5%),
crossings 8 of 8, setup +5.0 ps at SS at 1,111 ps, hold +3.6 ps at FF, power 87.9 mW at TT. record fails on release
1.0's figures as for the base, and on the share of touched instances (0.28% against 0.24%). The rtl check read the
RTL files a second time about 45 minutes into its run (its ``read_slang-optimised`` and ``read_verilog-optimised`` steps at
14:24 and 14:32), after b8724bb's RTL had been put into the working checkout at 14:17, and failed::

    fail registers: 1438 of 13673 registers' next states differ from the RTL: u_apply.empty, ...

``signoff run signoff/aegaeon_dgs_eco.toml --only rtl`` in a worktree of 5c03f96 (the RTL of this run) on the same
databases then passed::

    PASS  rtl          7 of 7 items passed, 753 s

With it every check of the ECO level passed but record.

Of the ECO's own checks, scan-shift passed. Its figures check passed only because its start database, the base
folder's floorplan, had by then been rebuilt from b8724bb (54.92%); for this run's RTL the figure is the base's
55.23%.

DRC draws
---------

The planner (outside the repository) ranks the windows as the check does, from the base sign-off's own drawing
(``routing/shapes.tsv``, ``layout/final.def``) and the GDS outline (286.231 x 145.116 um, 29 x 15 windows, 87 a
draw). Over seeds 0 to 29,999, seed 0 and 34 more cover all 435 windows, in the greedy order 2413, 9728, 329, 15312,
5485, 9832, 11752, 1799, 4294, 24689, 366, 2276, 25110, 27766, 8633, 1786, 2331, 14569, 19934, 20644, 2938, 7256,
7437, 9318, 11296, 12742, 20080, 456, 3443, 5246, 5360, 6982, 12013 and 599. The plan holds for this routing only:
the release lays the frozen RTL out again and needs its own.

Six draws ran on the base's database (``signoff run signoff/aegaeon_dgs.toml --only drc --seed N -j 2``, 24 to 26 minutes each, four side by side); each passed with 0 judged markers. Counted by ``scripts/drc_windows.py``:

.. list-table::
   :header-rows: 1

   * - seed
     - new windows
     - windows so far
   * - 0 (sign-off)
     - 87
     - 87
   * - 2413
     - 73
     - 160
   * - 9728
     - 56
     - 216
   * - 5485
     - 34
     - 250
   * - 9832
     - 25
     - 275
   * - 4294
     - 16
     - 291 (66.9%)

The other 144 windows and the ECO's database beyond seed 0 were not drawn; the seeds 11752, 1799, 329 and 24689 were
started and stopped at the end of the session.

Not covered by this run: a base sign-off that passes every check in one run, the hand-off views, and the release run
from a fresh clone.
