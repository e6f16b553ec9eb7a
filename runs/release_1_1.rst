release-1.1: make release of revision 1.1 from a fresh clone
============================================================

The repository at 9f3fc29 was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make release NUM_CORES=12`` ran once: synthesis to both sign-off runs with every own check, then ``make views``,
``make views-eco`` and ``make views-bad``. It passed in one attempt, so release 1.1 is commit 9f3fc29. The RTL is the
freeze 6547119 and the constraints and flow are those of 5c03f96, as in layout-1.1-04. Nothing was changed in the
clone.

The run took 4 h 1 min (22:29 to 02:30) and exited 0. Stage times, 12 threads, from the flow's logs::

    1_2_yosys        4:00    3_3_place_gp    5:37    4_1_cts        8:50    5_1_grt       13:55
    5_2_route       46:38 (35.8 GB)          6_report      10:36
    fix stage       1 h 03 to its report (00:08 to 01:11)          eco900 round and report  16 min
    sign-off runs   33 min (base) and 30 min (ECO), side by side, then the own checks, ending at 02:10
    make views      10 min  make views-eco  10 min       make views-bad  under 1 min

Detailed routing took 46:38 against 35:42 in layout-1.1-04, because DRC draws of layout-1.1-04's routing ran beside
it on the three cores that the release left free, one at a time, with each draw stopped whenever less than 5 GB of
memory was free (two were, and ran again later). The flow's own steps were not pinned to cores in the clone, unlike
in the working checkout. Neither changed a result (below).

Result
------

The last lines of ``make signoff`` (``runs/signoff_release_1_1.txt`` holds every check line of both levels)::

    own check scan-shift: pass
    own check xcheck: pass
    own check figures: pass
    own check clock-report: pass
    own check scan-shift-bad: pass
    own check xcheck-bad: pass
    own check figures-bad: pass
    own check clock-report-bad: pass
    own check scan-shift (eco): pass
    own check figures (eco): pass
    own check clock-report (eco): pass
    own check eco-list-bad (eco): pass
    signoff: SIGNOFF PASS aegaeon_dgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff (eco): SIGNOFF PASS aegaeon_dgs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 0 failed

With the locked limits beside the clone, ``lock`` passed at both levels, ``goals`` passed 3 of 3 at the base and 4 of
4 at the ECO level, and ``record`` passed 18 of 18 and 19 of 19 against the figures that layout-1.1-04 recorded in
``runs/signoff.csv``. The rebuilt ECO round equals the committed one (``eco-list: 352 swaps equal
eco/round1_instances.txt``).

The databases equal layout-1.1-04's. The final DEF and netlist of the base, the fix stage and the ECO are byte for
byte the same, the SPEF differs only in its date line, and the GDS files differ only in the date fields of their
library and cell headers. Every figure of both sign-off reports equals layout-1.1-04's (109 and 115 figures), apart
from the simulators' run time. The own checks' logs differ only in run times and in the cores that the commands were
pinned to. The DRC draws of layout-1.1-04's base therefore hold for this run's 865 MHz database.

.. list-table::
   :header-rows: 1

   * - figure
     - 865 MHz
     - 900 MHz
   * - setup slack, func, SS / TT
     - +11.7 ps / +171.5 ps
     - +5.0 ps / +153.2 ps
   * - hold slack, FF / SS (every mode)
     - +2.1 ps / +11.8 ps
     - +2.1 ps / +11.8 ps
   * - setup slack, capture, SS
     - +3,970.8 ps
     - +3,970.8 ps
   * - clock pin slew at TT, port registers' spread in func at SS
     - 48.3 ps, 35.5 ps
     - 48.3 ps, 35.5 ps
   * - static IR drop, VDD / VSS
     - 1.29% / 1.23%
     - 1.32% / 1.27%
   * - power at the workload, TT
     - 86.1 mW
     - 88.0 mW
   * - cells touched by the ECO
     - none
     - 352 resized (0.30% of placed cells), 0 added, removed or moved, 0 nets rerouted
   * - DRC, router
     - 0 judged markers in seed 0's 87 windows, 0 router markers
     - 0 judged markers in seed 0's 87 windows, 0 router markers

The equivalence check (``equiv``) proves 42,329 of its 42,510 compare points at each level. The other 181 (among them
``u_labeler.left_label[7]``, ``mg_loser[7]`` and ``mg_survivor[7]``) rest on 20,000 random cycles, as the check's
note says, so they are simulated and not proved.

Views
-----

``make views`` and ``make views-eco`` wrote both revisions' views from their sign-off runs and read them back. Each
view timing equals its sign-off run's at every mode and corner (``timing_summary.txt``)::

    865 MHz  mode     corner  setup WNS   sign-off  setup TNS   hold WNS   sign-off   hold TNS
             func     SS         0.0117     0.0117     0.0000     0.0118     0.0118     0.0000
             func     FF         0.2466     0.2466     0.0000     0.0021     0.0021     0.0000
             capture  SS         3.9708     3.9708     0.0000     0.0118     0.0118     0.0000
    900 MHz  func     SS         0.0050     0.0050     0.0000     0.0118     0.0118     0.0000
             func     FF         0.2254     0.2254     0.0000     0.0021     0.0021     0.0000

Each read-back, at the slow and the fast corner, on both revisions::

    read-back: 341 LEF pins, 341 Liberty pins, 341 in both
    read-back: 337 pins with timing arcs, none on VDD VSS scan_en test_mode
    read-back: 4 unconstrained endpoints

The two LEF files are identical. The spoiled views of ``make views-bad`` failed as expected (``FAIL: LEF pin
hdr_out_rdy has no Liberty pin``, ``FAIL: data pin ring_in_sop has no timing arc`` and the rest).

Not checked
-----------

* DRC of the 900 MHz database beyond seed 0's 87 windows.
* The base's DRC in the windows that no draw has reached (README, Still open).
