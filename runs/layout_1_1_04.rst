layout-1.1-04: the 1.1 base of the RTL freeze 6547119, and its 900 MHz ECO
===========================================================================

This run lays out the RTL freeze of revision 1.1, commit 6547119, on release 1.0's outline, pins, grid and clock plan,
with the flow and constraints of 5c03f96, in the working checkout (the build folder of layout-1.1-03, whose stages
all started again since the RTL changed). ``make signoff NUM_CORES=12`` ran synthesis to the fix stage's GDS, then
the base's sign-off and the ECO side by side on commit babae79. The ECO's comparison with the committed round failed,
as it must for a new base; the rebuilt round was committed (d6a2fba), and ``make signoff-eco NUM_CORES=7`` ran beside
the base's sign-off. It is not a release run: its purpose is the ECO round and a first sign-off of the freeze.

What changed for the layout
---------------------------

* RTL (b8724bb): the committed set, the pixel domain's copy and the frame's active set have no reset.
* RTL (6547119): a merge whose loser is the survivor of the merge read just before it skips its loser read
  (``dgs_region_close``: an 8-bit mark and its valid bit, and the loser registers follow the engine's writes).

Synthesis gave 111,288 cells (112,981 in layout-1.1-03), and the floorplan's start utilization is 54.88% (21,822.5 um2
of cells and macros over the 39,766.2 um2 core), against 55.23% in layout-1.1-03.

Timeline on 12 threads: synthesis to the end of detailed routing 1 h 9 min (16:10 to 17:19), the final report and the
fix stage to its GDS 1 h 8 min, the ECO 14 min.

Placement, tree and global route
--------------------------------

After the tree, hold repair started from -166.7 ps at FF on the configuration copy (``u_config_cdc/pix_set``, the
capture-mode hold between the two clocks) and 3,029 endpoints under its 10 ps margin, added 2.5% of cell area in
hold buffers and reached +10.0 ps. Global route read -0.7 ps of setup at SS on two endpoints, +9.7 ps of hold at FF
and no overflow (17.61% of the resources, 727,750 um of wire), so detailed routing was started::

    corner   setup_wns_ps   setup_tns_ps  hold_wns_ps    hold_tns_ps
    slow             -0.7           -0.9         16.1            0.0
    fast            248.9            0.0          9.7            0.0

Routing, final report and fix stage
-----------------------------------

Detailed routing took 35 min 42 s and peaked at 37.9 GB, with 0 violations and 544,661 um of wire. The base's final
report read +7.7 ps of setup at SS and -5.7 ps of hold at FF on two endpoints, the worst a shift path (``scan_in[2]``
to ``u_tile_map/final_tile_state[4]/SI``). The fix stage buffered five scan ports, split four slow clock leaves (each
with one register on its new buffer; one of them, ``clknet_4_14__leaf_gclk_two``, also held the tree builder's dummy
load ``clkload28``), added 8 hold buffers and routed again (544,687 um). Its final report::

    corner   setup_wns_ps   setup_tns_ps  hold_wns_ps    hold_tns_ps
    slow             11.7            0.0         11.8            0.0
    fast            245.8            0.0          2.1            0.0
    Failing endpoints: setup 0, hold 0

ECO
---

The resizer took the flow's setup at 1,111 ps from -33.3 ps (TNS -2,021.2 ps, 328 endpoints) to +5.0 ps with 352
swaps to SLVT (343 from LVT, 9 from RVT; 0.29% of 121,365 instances); the path swaps found no endpoint under 5 ps.
The ECO's final report::

    corner   setup_wns_ps   setup_tns_ps  hold_wns_ps    hold_tns_ps
    slow              5.0            0.0         11.8            0.0
    fast            225.7            0.0          2.1            0.0
    Failing endpoints: setup 0, hold 0

``make eco`` then failed at its comparison with the committed round (layout-1.1-03's 328 swaps), and the rebuilt
round was committed as ``eco/round1_instances.txt`` (d6a2fba); ``make eco`` then passed its comparison ("eco-list:
352 swaps equal eco/round1_instances.txt").

Base sign-off
-------------

``make signoff NUM_CORES=12`` on commit babae79 ran the base's sign-off::

    SIGNOFF FAIL aegaeon_dgs (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, faults

record compared with release 1.0's figures in ``runs/signoff.csv``::

    fail cell_area_um2: 15462, recorded as 14729 (within 295)
    fail excepted_endpoints: 4208, recorded as 35450 (within 0.02)
    fail timed_endpoints: 98886, recorded as 94319 (within 1.89e+03)
    fail wire_length_um: 5.4469e+05, recorded as 5.2063e+05 (within 1.04e+04)

Every other check passed, among them rtl (7 of 7), crossings (8 of 8), equiv, lvs, gatesim, routing and the DRC of
seed 0's 87 windows (0 judged markers). The sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - layout-1.1-04
     - layout-1.1-03
     - release-1.0
   * - setup at SS / TT, func
     - +11.7 ps / +171.5 ps
     - +14.6 ps / +159.2 ps
     - +8.9 ps / +176.2 ps
   * - hold at FF / SS, every mode
     - +2.1 ps / +11.8 ps
     - +3.6 ps / +10.1 ps
     - +5.2 ps / +12.5 ps
   * - capture setup at SS
     - +3,970.8 ps
     - +4,187.7 ps
     - +2,169.6 ps
   * - clock-pin slew at TT, worst
     - 48.3 ps
     - 34.9 ps
     - 33.3 ps
   * - port registers from the mean, func at SS
     - 35.5 ps (clk_pix), 6.0 ps (clk_ring)
     - 19.6 ps (clk_pix), 7.7 ps (clk_ring)
     - 26.1 ps
   * - IR drop, VDD / VSS
     - 1.29% / 1.23%
     - 1.29%
     - 1.29% / 1.23%
   * - power at TT
     - 86.1 mW
     - 86.0 mW
     - 85.6 mW
   * - cell area, wire length
     - 15,462 um2, 544,690 um
     - 15,456 um2, 544,381 um
     - 14,729 um2, 520,630 um

The worst hold at FF is a shift path into a scan input (``u_normalize/product_raw[87]`` to
``u_frame_ctrl/in_data[84]/SI``). The port register furthest from the mean is ``u_frame_ctrl/in_data[108]``, 35.5 ps
early at SS; sign-off's bar is 57.8 ps. The clock report (``make clock-report``) gives 316.6 ps of mean insertion and
74.9 ps of skew over the 12,190 ``clk_pix`` registers at SS. The ``scan_en`` tree on the fix stage's database has 464
buffers in four levels to 13,541 pins, 442.8 ps of insertion at SS, +5.29 ns of setup and +99.0 ps of hold.

Own checks of the base, run by ``make signoff`` after it: scan-shift, xcheck, figures (start utilization 54.88%, final
56.42%, SLVT 0.21%), clock-report and the four spoiled-input checks all passed.

ECO sign-off
------------

``make signoff-eco NUM_CORES=7`` on commit d6a2fba, beside the base's own checks::

    SIGNOFF FAIL aegaeon_dgs_eco (not signed off): 29 passed; failed: record; not applicable: antenna,
    rebuilt, levels, faults

record failed on release 1.0's figures as for the base, and on the share of touched instances (0.30268% against
0.24079%). frozen passed (24 of 24, every routing and via layer held), setup +5.0 ps at SS at 1,111 ps, hold +2.1 ps
at FF, power 88.0 mW at TT. The ECO's own checks (scan-shift, figures, clock-report on its database, and eco-list-bad)
all passed.

Record
------

With both levels failing only on release 1.0's record, ``signoff run signoff/aegaeon_dgs.toml --record -j 7`` and
``signoff run signoff/aegaeon_dgs_eco.toml --record -j 7`` ran on the same databases and wrote this layout's figures
into ``runs/signoff.csv`` (``-j 7`` each, 45 minutes each, partly side by side)::

    SIGNOFF PASS aegaeon_dgs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aegaeon_dgs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A release run lays out the same commits again from an empty build folder, in a fresh clone, and is held to them.

DRC draws
---------

The planner (outside the repository) ranks the windows as the check does, from the base sign-off's own drawing and
the GDS outline (29 x 15 windows, 87 a draw). Over seeds 0 to 29,999, seed 0 and 35 more cover all 435 windows of
this routing, in the greedy order 9728, 5132, 18660, 123, 15840, 21840, 7352, 13827, 24689, 8082, 8741, 19226, 5031,
21509, 202, 1385, 2607, 22941, 25049, 700, 1813, 2902, 3254, 3358, 6164, 30, 45, 209, 456, 2308, 2735, 3750, 10995, 14
and 176.

Draws on the base's database (``signoff run signoff/aegaeon_dgs.toml --only drc --seed N -j 2``, about 22 minutes
each on two threads for the first eight, three or four side by side, 22 to 28 minutes; seed 9728 on one thread took 50 minutes) each passed with 0 judged markers.
Counted by ``scripts/drc_windows.py``:

.. list-table::
   :header-rows: 1

   * - seed
     - new windows
     - windows so far
   * - 0 (sign-off)
     - 87
     - 87
   * - 9728
     - 78
     - 165
   * - 5132
     - 55
     - 220
   * - 18660
     - 42
     - 262
   * - 123
     - 28
     - 290
   * - 15840
     - 19
     - 309
   * - 21840
     - 15
     - 324
   * - 7352
     - 10
     - 334
   * - 13827
     - 8
     - 342
   * - 24689
     - 8
     - 350
   * - 8082
     - 7
     - 357
   * - 8741
     - 6
     - 363
   * - 19226
     - 6
     - 369
   * - 5031
     - 5
     - 374
   * - 21509
     - 5
     - 379
   * - 202
     - 4
     - 383
   * - 1385
     - 4
     - 387
   * - 2607
     - 4
     - 391
   * - 22941
     - 4
     - 395
   * - 1813
     - 3
     - 398
   * - 3254
     - 3
     - 401
   * - 6164
     - 3
     - 404
   * - 45
     - 2
     - 406 (93.3%)

Seeds 24689 to 45 ran during and after run release-1.1, whose fix-stage GDS equals this one but for the date fields
of its headers, on three threads each (``-j 3``), one at a time beside the release and five side by side after it,
17 to 30 minutes each. Two were stopped while the release routed and free memory fell under 5 GB, and ran again. Each
passed with 0 judged markers, and the markers of the 17 to 19 rules that stock blocks also break are not judged.

The other 29 windows (the 13 seeds left of the plan: 25049, 700, 2902, 3358, 30, 209, 456, 2308, 2735, 3750, 10995,
14 and 176) and the ECO's database beyond seed 0 were not drawn.

Not covered by this run: the release run from a fresh clone, and the hand-off views of either revision.
