layout-1.1-02: the revision 1.1 base on release 1.0's outline, and its 900 MHz ECO
==================================================================================

This run lays out the 1.1 RTL as frozen at 3eac573 on release 1.0's die and core (commit 30d698c), in the working
checkout, from an empty build folder on a new machine. ``make fix NUM_CORES=12`` ran synthesis to the fix stage's
GDS. The base's sign-off (``make signoff-base NUM_CORES=8``) and the ECO (``make eco NUM_CORES=12``) then ran side by
side. Their first pass found three faults of the flow, each mended in the flow's scripts (below); the fix stage, its
final report and the ECO were then run again from the routed database, and both levels signed off again. It is not a
release run: it ran in the working checkout.

Why the RTL freeze moved
------------------------

layout-1.1-01's rtl check failed on 3,917 of 13,156 registers (runs/layout_1_1_01.rst). We looked for the cause in
three steps, each with the sign-off command's own rtl check:

* Each changed unit alone. For the labeler, the merge engine, the tile builder, the accumulator and the apply unit,
  the unit's module was taken from the synthesized netlist, written to a database and compared with the unit's RTL
  in a scratch project outside the repository. All five passed (labeler 99 s, engine 63 s, tile builder 22 s,
  accumulator 24 s, apply unit 191 s). The units' logic matched; the difference lay in how the whole design's
  registers were paired.
* The check's listing of registers without a partner. The RTL's top keeps three registered copies of the pixel reset
  (``rst_one``, ``rst_two``, ``rst_frame``), all loaded from the synchronizer on the same clock. Synthesis merges
  equal registers, so the netlist has only ``rst_frame``, which resets every unit. The check read the RTL's two other
  copies as registers without a partner. Every register that they reset then had a next state that the check could
  not match by name, among them the apply unit's output queue and the labeler's prefetched free labels, which it
  reported as differing. Release 1.0 had the same three copies and passed; we did not find which step of the
  check's search gave up on 1.1's larger design.
* The whole design, synthesized again from changed copies of the RTL, with the check run on the synthesized
  netlist. With one copy of the reset the check passed in 757 s (184 of 41,257 points on random cycles, as in
  release 1.0). With the labeler's region count renamed alone it had not finished after about 25 minutes and was stopped.
  With both changes it passed in 1,018 s.

The RTL now keeps one registered copy of the pixel reset, which is what the netlist held anyway (commit 3eac573).
The bench passed all 16 items with it.

Placement and global route
--------------------------

Synthesis gave 112,388 cells (``synth_cells_by_unit.txt``; the labeler 20,861, the engine 17,184, the tile builder
2,955). At global route the flow read -0.1 ps of setup at SS on one endpoint (``u_frame_ctrl/cfg_gain_long[2]`` to
``u_normalize/product_long[53]``), +10.0 ps of hold at FF and no overflow (17.5% of the routing resources used,
721,139 um of wire), so detailed routing was started.

The worst paths at SS with global-route parasitics into the units that revision 1.1 changed:

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack
     - worst path
   * - merge engine registers
     - +16.0 ps
     - ``u_frame_ctrl/cfg_weight_dark[3]`` to ``u_region_close/h_dark_low[1][18]`` (the score pipeline, unchanged in
       1.1)
   * - merge engine macro inputs
     - +125.0 ps
     - count table ``ctab2`` address
   * - tile builder registers
     - +275.1 ps
     - ``u_region_close/q_retire[0]`` to ``u_tile_map/outstanding[0][6]`` (the count of a tile row's requests taken and not yet written)
   * - tile builder macro inputs
     - +515.8 ps
     - running-state macro ``tmap3`` write data
   * - labeler registers
     - +80.7 ps
     - to ``u_labeler/w_up_right[0]`` (the label window)

Neither the number requests nor the answers limit the clock: the block's worst paths stay in the normalizer's
multipliers and the accumulator, as in release 1.0.

First pass: what the sign-off run and the ECO found
---------------------------------------------------

Detailed routing took 49 min and peaked at 37.9 GB; the final report read -6.2 ps of setup at
SS before the fix stage, which added 7 hold buffers and resized 2 cells (77 instances added or resized, with the
port buffers). The base's first sign-off run gave::

    SIGNOFF FAIL aegaeon_dgs (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

The rtl check passed (7 of 7 items, 2,275 s into the run), which closes layout-1.1-01's rtl failure. goals passed on
the fixed outline (die 41,536.7 um2). The three faults:

* slack: hold at FF missed by 0.53 ps, in every mode, from ``u_tile_map/final_addr[7]`` through an AND2 and an AOI21
  to the address of the running-state macro ``tmap0``. The fix stage had repaired hold to +6.0 ps with a 6 ps
  margin on the base's wires, and then rebuilt every signal wire; the new wires took 6.5 ps off this path. A probe
  with the flow's two corners, whose figure equalled the sign-off run's to the femtosecond, read +3.0 ps once the
  AND2 went from LVT to RVT, a swap that keeps every wire.
* clocks: one register clock pin, ``u_labeler/s0_flag``, read 62.1 ps of slew at TT (67.8 ps at SS), over the 60
  ps limit. The tree builder had hung it on a branch net, ``clknet_5_0__leaf_gclk_one``, beside six leaf buffers,
  about 40 um from its driver. The fix stage's split of slow leaves looked only at nets of two registers or more.
  It now also takes a branch net: every register on it moves to a new BUFx12f fed from the same net as the branch's
  driver, so the register keeps its depth. Swapping the branch driver to SLVT, the other remedy tried in a probe, read
  64.4 ps at SS, about 59 at TT, too close to the limit to rely on.
* record: cell area, excepted endpoints, synthesis cells and wire length stand outside the bands of
  ``runs/signoff.csv``, which holds release 1.0's figures. The record is taken from the release run of 1.1.

The ECO round failed in the flow itself: ``make eco`` stopped at its own guard (FLW-0032, ``u_frame_ctrl/_2572_
changed width``). The resizer's threshold-voltage swaps reached -2.7 ps at 1,111 ps on two endpoints of the
normalizer's short-exposure product, and its last phase then sized four cells up although the sequence named only
threshold-voltage swaps. The worst of them ran from ``u_frame_ctrl/in_data[19]`` through two hold buffers and a
fanout-11 inverter into the multiplier, with 25 LVT cells left on it. ``eco/vt_swap.tcl`` now leaves the last phase
out, and then, for every endpoint still under the 5 ps margin, swaps each LVT or RVT cell of its worst path to the
SLVT cell of the same name and width, leaving hold buffers, registers, clock gates and the clock network as they are.
A probe of a like rule on the first pass's database, which also swapped the two hold buffers, reached +5.0 ps with 29 more swaps.

Second pass: the fix stage and its touch-up
-------------------------------------------

Two changes to the flow's scripts followed, and ``make fix NUM_CORES=12`` ran the fix stage again from the base's
final database (its detailed routing again rebuilt every signal wire):

* ``flow/fix.tcl``: the split of slow clock leaves also takes a branch net. It moved four cells to new BUFx12f
  buffers: ``u_labeler/s0_flag`` (71.4 ps at SS on ``clknet_5_0__leaf_gclk_one`` before the split) and three of
  the tree builder's dummy loads (``clkload*``) on branch nets at 62.1 to 68.4 ps, which the rule counts as
  registers. Moving a dummy load does no harm, but the rule should take sequential cells only; that is open.
* ``flow/fix_touch.tcl``, the fix stage's final-report hook: the rerouted database is extracted as the final report
  extracts it, each corner reads its parasitics, and cells change threshold-voltage flavour, keeping their width,
  pins and wires. Each endpoint under 3 ps of setup has the LVT and RVT cells of its worst path swapped to SLVT where
  the cell's hold stays above 2 ps; each endpoint under 2 ps of hold has cells of its hold path, from the endpoint
  back, swapped to the next slower flavour where the cell's setup stays above 3 ps. Hold buffers, registers, clock
  gates, macros and the clock network keep their cells.

The second reroute read -8.8 ps of setup at SS (``u_region_accum/w_over`` to ``w_halved[83]``, and two more
endpoints of the accumulator) and -0.3 ps of hold at FF (the same ``tmap0`` address pin). The touch-up swapped five
accumulator cells to SLVT and the AND2 and AOI21 of the address path to RVT. A fresh session on the final database,
with each corner's parasitics, reads +5.4 ps of setup and +3.4 ps of hold (the address path +6.6 ps at FF).

The base's second sign-off run (``make signoff-base NUM_CORES=8``) and the ECO level's (``make signoff-eco
NUM_CORES=6``, on the round rebuilt from this base) were stopped before their last checks, once the faults below
were clear. The base had passed slack (66 of 66 items: setup and hold met in every mode and corner), corners,
parasitics, power, gatesim, equiv, bench, coverage, placement, grid, crossings and mutants, and failed:

* lvs and drc, gds/wires: ``16 wires, vias or pins of the database are missing from the GDS`` (all on M2);
* drc: five rules that stock blocks do not break (V1.M2.EN.2 28,178 markers, M3.S.6 1,887, M2.S.6 323, V1.S.3 14,
  M2.S.2 1), most of them between x = 238 and 246 um and y = 40 and 48 um;
* electrical: 19 pins over the 320 ps slew limit at SS (27 at FF), the worst ``u_region_accum/_19440_/A2`` at
  332.8 ps.

The first pass's GDS, made the same way but without the hook, had passed lvs, drc and electrical. The hook extracted
the database in the session that then wrote it: the final report writes its database before its own extraction,
but the hook's extraction came earlier, and the written database (352 MB against the routed 294 MB) carried the
extractor's objects and wire order into the GDS. The extraction now runs in a session of its own that writes only the SPEF (``flow/fix_extract.tcl``), and the hook
reads it. That fix was run at the end of this run, up to the final report: the final database is 294 MB again, and
the final report's own timing file now agrees with the fresh session (+5.4 ps of setup at SS, +3.4 ps of hold at FF,
no failing endpoint), where the second pass's had read -0.5 ps of hold. The same seven swaps were made. Inside the
hook the timer still reads -688.7 ps as the worst setup after the two RVT swaps, although a fresh session and the
final report read +5.4 ps; the cause is not found, and the hook's decisions after an RVT swap rest on that timer.
The GDS and the sign-off of both levels on this database are not recorded here.

The ECO round rebuilt on the second pass's base swapped 196 cells (187 from LVT, 9 from RVT; 0.17% of the 116,855
instances) and took the flow's slack at 1,111 ps from -39.6 ps to +5.2 ps with the resizer's swaps alone; the new
path-swap step found no endpoint under the margin. The list is committed as ``eco/round1_instances.txt``; ``make eco``
compares the round rebuilt on the mended base with it. The ECO level's stopped sign-off run had passed frozen (24 of 24 items) and
failed lvs for the same missing wires.

DRC draws
---------

The check draws 87 of the die's 435 windows, ranked by a hash of the design's name, the seed and the window, divided
by the window's signal wires plus a floor. The same ranking, computed outside the repository from the sign-off run's
own drawing of the second pass's database (its ``shapes.tsv`` and ``final.def``) and the GDS outline, gives seed 0's
87 windows exactly as that run drew them. Over seeds 1 to 30,000 it reaches every window: seed 0 and 34 more draws
cover all 435, chosen greedily in the order 5777, 28570, 20683, 22592, 1799, 2006, 24689, 19729, 10063, 3795, 1698,
20204, 2331, 19068, 23197, 1027, 2276, 18317, 20369, 27676, 30, 700, 2992, 3890, 7256, 11541, 171, 214, 874, 1732,
4639, 19829, 177 and 233. The ECO swaps no wire, so its database has the same ranking. The mended fix stage keeps the
second pass's routing, so the list holds for it as long as the routing is rebuilt the same; no draw beyond seed 0
has been run on a 1.1 database.

Not covered by this run: a sign-off of either level on the mended fix stage, the hand-off views, the further DRC
draws, and the release run from a fresh clone.
