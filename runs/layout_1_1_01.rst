layout-1.1-01: the revision 1.1 base laid out again, and its 900 MHz ECO
=======================================================================

We laid out the 1.1 RTL (frozen at 06546b5) in the working checkout with the flow as of commit 06546b5 and the flow
changes merged at ceb32b3: the ``scan_en`` tree built from the placement, the flow SDC's capture-mode budget for
``scan_en`` in place of a false path, and synthesis that cuts the checkout's folder out of names. The floorplan was
still sized from 54% utilization. ``make fix NUM_CORES=12`` ran synthesis to the fix stage's GDS from an empty build
folder. ``make signoff-base NUM_CORES=8`` and ``make eco NUM_CORES=12`` then ran side by side, and after the round
list was committed, ``make signoff-eco NUM_CORES=6``. This is not a release run: it ran in the working checkout,
and the ECO level's sign-off was started a second time after a fault in its design description (below).

Result
------

The base's verdict::

    SIGNOFF FAIL aegaeon_dgs (not signed off): 26 passed; failed: rtl, goals, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - layout-1.1-01
   * - cells after synthesis
     - 110,110
     - 112,185
   * - die (goal at most 41,600 um2)
     - 41,536.7 um2
     - 42,075 um2, goal failed
   * - setup, func, SS
     - +8.9 ps
     - +14.8 ps (``u_region_accum/x_kind[0]`` to ``w_halved[99]``)
   * - setup, func, TT
     - +176.2 ps
     - +175.1 ps
   * - hold, every mode
     - +5.2 ps at FF
     - +1.5 ps at SS (``scan_in[1]`` to a sweep register's SI), +4.0 ps at FF
   * - clock pin slew at TT
     - 33.3 ps
     - 44.4 ps, 0 of 13,089 pins over 60
   * - capture mode setup at SS, worst path
     - +2.17 ns (``scan_en``)
     - +4.21 ns (``ring_in_sop``); every ``scan_en`` path has more
   * - IR drop, VDD and VSS
     - 1.29%, 1.23%
     - 1.23%, 1.35% (at the equivalence table's register file)
   * - power at TT
     - 85.6 mW
     - 85.8 mW
   * - wire length
     - 520,627 um
     - 543,490 um
   * - DRC, 87 windows
     - 0 judged markers
     - 0 judged markers
   * - rtl (final netlist against the RTL)
     - passed
     - failed (below)

Synthesis to the end of detailed routing took 1 h 17 min on 12 threads (detailed routing 40 min, 37.3 GB), the
final report 10 min, and the fix stage to its GDS about 1 h (its reroute peaked at 39.6 GB). The flow read +8.5 ps
setup and -6.3 ps hold at the fast corner before the fix stage, which resized one cell and added 34 hold buffers.

What failed
-----------

* goals: the floorplan is sized from 54% utilization, so 1.1's 1.5% more cells grew the die to 42,075 um2, over the
  locked 41,600. The die and core are now given directly as release 1.0's (286.231 x 145.116 um die, core from
  (2.052, 2.16) to (284.202, 143.1)), which puts the starting utilization near 54.7% (commit 30d698c). The base must
  be laid out again for it.
* record: wire length (543,490 um against 520,627) and excepted endpoints (36,296 against 35,450) are outside their
  bands in ``runs/signoff.csv``, which holds release 1.0's figures. The record is taken again from the release run
  of 1.1.
* rtl: ``3917 of 13156 registers' next states differ from the RTL`` and ``337 of 1328 macro inputs differ``. In the
  check's ``points.txt`` 3,832 registers and 337 macro inputs are unmatched, 57 registers undecided and 85 differ:
  all 82 bits of the output queue's head, ``u_apply.stage_valid`` and the labeler's two prefetched free labels. The
  equiv check (final netlist against the synthesized one) passed, and every bench run passed on both netlists
  (gatesim, 24 items), so the difference lies between the RTL as the check reads it and the synthesized netlist.
  Its cause has not been found. Release 1.0's rtl check passed on the same flow without the synthesis change that
  cuts folders out of names. This is open. (Run layout-1.1-02 found the cause, the RTL's two extra copies of the
  pixel reset, and passed the check with one copy: runs/layout_1_1_02.rst.)

The ECO level's first sign-off run failed bench, coverage and mutants at once because ``eco/design.json`` still
listed the removed ``overflow`` run. It was stopped, the list was brought in line with ``design.json``, and the run
was started again.

The scan_en tree
----------------

``make scan-enable-report`` on the fix stage's database (placement parasitics, slow corner): 449 buffers, four from
the port to each of the 13,091 pins (SE pins, clock-gate test enables and the port flops' scan multiplexers), widest
fanout 32, insertion 449.3 ps at the latest pin and 247.6 ps at the earliest. Release 1.0 had a chain of 36 buffers
and 3.66 ns. The widest slew in capture mode is the tree's third-level buffer input, 285.3 ps at SS against the
limit of 320.

The 900 MHz ECO
---------------

``make eco`` on the fix stage's database swapped 212 cells to SLVT (207 from LVT, 5 from RVT; 0.19% of the 111,436
placed cells), taking the flow's slack at 1,111 ps from -30.2 ps to +5.0 ps. The list is committed as
``eco/round1_instances.txt``. The ECO level's sign-off run (``make signoff-eco``, started again at 15:58) gave::

    SIGNOFF FAIL aegaeon_dgs_eco (not signed off): 27 passed; failed: rtl, goals, record; not applicable: antenna,
    rebuilt, levels, faults

frozen passed 24 of 24 (ports, logic, clock tree, placement, pins and every layer held), and slack passed 66 of 66 at
1,111 ps. rtl failed as the base's did, goals on the same die (the touched-cell goal passed at 0.19%), and record on
eco_touched_percent and excepted endpoints against release 1.0's figures (``runs/signoff_eco_layout_1_1_01.txt``).

DRC draws
---------

The check draws 87 of the 435 windows, ranked by a hash of the design's name, the seed and the window, divided by the
window's signal wires plus a floor. We computed that ranking for seeds 1 to 30,000 on this run's base database with
the check's own drawing of the layout, and it gives seed 0's windows exactly as drawn. Every window is reachable:
seed 0 and 35 more draws cover all 435, chosen greedily in the order 9728, 835, 21579, 19238, 2644, 25739, 14664,
27687, 60, 19226, 4294, 22284, 2102, 22355, 24689, 1492, 4044, 7754, 11037, 14666, 22381, 22941, 416, 2848, 3708,
10063, 18323, 29325, 700, 1918, 5165, 16399, 166, 177 and 233. The ranking follows the wires, so the seeds must be
computed again on the final 1.1 databases. Two draws were started here and stopped when the outline was changed.

Not covered by this run: the hand-off views, the DRC draws beyond each sign-off run's 87 windows, and the release run
from a fresh clone.
