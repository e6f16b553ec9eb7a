release-1.0: make signoff of both levels from a clean checkout
===============================================================

The repository was cloned into an empty folder with the locked limits beside it, with an empty
build folder, and sign-off of both levels was run, then ``make views`` and ``make views-eco``. Attempts 1 to 4 ran in
one clone. Each of the first three stopped on a fault of the project's own files, which was fixed at its cause and
committed, and the clone was fast-forwarded to the fix before ``make signoff`` was run again, keeping the stages
whose inputs were unchanged. Attempt 4 signed off both levels, but its ``make views`` did not finish. Attempt 5 is
a fresh clone of 7fbf00a with an empty build folder, where ``make release NUM_CORES=12`` ran every step in one
command and passed. Release 1.0 is that commit.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - ran
     - result
   * - 1
     - e6fc046
     - synthesis to detailed routing, 53 min
     - stopped at fill: ``[ERROR ORD-0007] .../base/5_2_route.odb does not exist``
   * - 2
     - b687599
     - detailed routing to both sign-off runs and every own check, 2 h 9 min
     - ``SIGNOFF PASS aegaeon_dgs``; ``SIGNOFF FAIL aegaeon_dgs_eco (not signed off): 29 passed; failed: goals``;
       every own check passed
   * - 3
     - ba2b430
     - both sign-off runs and every own check, 45 min
     - ``SIGNOFF PASS aegaeon_dgs``; ``SIGNOFF FAIL aegaeon_dgs_eco (not signed off): 29 passed; failed: record``;
       every own check passed
   * - 4
     - b8166a4
     - both sign-off runs and every own check, 45 min; then ``make views`` and ``make views-eco`` side by side, 10 min
     - ``SIGNOFF PASS`` at both levels, every own check passed; ``make views-eco`` exit 0; ``make views`` stopped (below)
   * - 5
     - 7fbf00a (fresh clone)
     - ``make release``: synthesis to both sign-off runs, every own check, both revisions' views and the
       spoiled-view check, 3 h 6 min
     - ``SIGNOFF PASS`` at both levels, every own check passed, both views written and read back, exit 0

Attempt 1: ``make signoff`` runs its two halves (the base's sign-off, and the ECO round with its sign-off) under
``make -j2``, and the job server reached the flow's own make, which then started fill beside detailed routing. The
flow's make now runs with ``-j1``. Synthesis to global routing had run under the same job server; the final
databases show that nothing changed (below).

Attempt 2: the ECO's goal on the share of touched cells stood as a bare formula, which the command reads as a figure
name: ``this run measured no figure 100 * (cells_added + cells_removed + cells_resized + cells_moved) /
placed_cells``. A formula goes under ``value`` with a name of its own (``eco_touched_percent``). The goal was
checked on eco-900-01's database before attempt 3 (0.24%).

Attempt 3: the new goal's figure is one that the record check compares, and ``runs/signoff.csv`` did not hold it
(``1 figures are not in runs/signoff.csv (--record writes them): eco_touched_percent``). ``signoff run
signoff/aegaeon_dgs_eco.toml --only bench,placement,frozen,goals --record`` on eco-900-01's database wrote it
(0.24079).

Attempt 5 ran beside the DRC draws of drc-draws-02, which were niced and held to one at a time while it routed or
ran the fix stage, and three draws were stopped when free memory fell under 5 GB. Its stage times (12 threads,
``/usr/bin/time``: 3:06:13 wall, 39.9 GB peak)::

    1_2_yosys        2:26    3_3_place_gp   5:05    4_1_cts       7:31    5_1_grt      10:34
    5_2_route       36:29 (36.7 GB)         6_report      7:51    fix stage 6_0_fix  about 37 min (39.0 GB)
    fix 6_report     8:15    eco900 round 1 and 6_report  about 14 min, beside the base's sign-off run
    sign-off runs   30 min (base) and 26 min (ECO), side by side, then the own checks, ending
                    2 h 50 min after the start
    make views       8 min   make views-eco  8 min        make views-bad  under 1 min

Attempts 1 and 2 took 31:21 in detailed routing and about 55 minutes for the fix stage to its GDS.

Result
------

The last lines of attempt 5 (``runs/signoff_release_1_0.txt`` and ``runs/signoff_eco_release_1_0.txt`` hold
every verdict line, and attempt 4 gave the same lines)::

    SIGNOFF PASS aegaeon_dgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aegaeon_dgs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the locked limits beside the clone, ``lock`` passed at both levels, and ``goals`` passed 4 of 4 at the ECO level
(die area, throughput, latency, touched share).

Own checks and the summary of ``make signoff`` (attempt 5, as in attempt 4, exit 0)::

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

The databases equal clean-01's and eco-900-01's. The final DEFs of the base, the fix stage and the ECO differ from
clean-01's and eco-900-01's only in 192 net names that hold the checkout's path (Yosys names the product terms of
``rtl/dgs_blend_pixel.v`` after their source file). With that path replaced by one placeholder, the three DEFs of
attempt 5 equal clean-01's, eco-900-01's and attempt 4's line for line. The rebuilt ECO round equals
``eco/round1_instances.txt`` (``eco-list: 264 swaps equal eco/round1_instances.txt``). Every figure in the two
reports of attempt 5 equals attempt 4's (all 109 and 115 figures, apart from the simulators' run time), and the
table below is the same for clean-01 and eco-900-01.

The base row of ``runs/signoff.csv`` held cell area, wire length and power from an earlier build, within the record
check's 2%. ``signoff run signoff/aegaeon_dgs.toml --only placement,routing,power --record`` on attempt 5's build
wrote this database's values (14,729 um2, 520,627 um and 85.6046 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - 865 MHz (clean-01, release-1.0)
     - 900 MHz (eco-900-01, release-1.0)
   * - setup slack, func, SS / TT
     - +8.9 ps / +176.2 ps
     - +5.1 ps / +151.5 ps
   * - hold slack, FF (every mode)
     - +5.2 ps
     - +5.2 ps
   * - setup slack, capture, SS (``scan_en``, new in this run)
     - +2,169.6 ps
     - +2,169.6 ps
   * - clock pin slew at TT, port skew in func at SS
     - 33.3 ps, 26.1 ps
     - 33.3 ps, 26.1 ps
   * - static IR drop, VDD / VSS
     - 1.29% / 1.23%
     - 1.32% / 1.26%
   * - power at the workload, TT
     - 85.6 mW
     - 87.5 mW
   * - cells touched by the ECO
     - none
     - 264 resized (0.24%), 0 added, removed or moved, 0 nets rerouted
   * - coverage, lines / branches
     - 98.7% / 97.1%
     - 99.1% / 97.3%
   * - DRC, router
     - 0 judged markers in 87 windows, 0 router markers
     - 0 judged markers in 87 windows, 0 router markers

The figure ``port_skew_ns`` now reads 62.6 ps, because capture mode counts every register that ``scan_en`` reaches as
a port register (11,926 of them, against a bound of 0.5 ns at the test clock); in ``func`` the port registers lie
within 26.1 ps of the mean, against 57.8 ps.

Views
-----

In attempt 5, ``make views`` and ``make views-eco`` (8 minutes each) wrote both revisions' views from their sign-off
runs and read them back. Each timing equals its sign-off run's at every mode and corner (``timing_summary.txt``)::

    865 MHz  mode     corner  setup WNS   sign-off  setup TNS   hold WNS   sign-off   hold TNS
             func     SS         0.0089     0.0089     0.0000     0.0125     0.0125     0.0000
             func     FF         0.2504     0.2504     0.0000     0.0052     0.0052     0.0000
             shift    SS         4.2582     4.2582     0.0000     0.0125     0.0125     0.0000
             capture  SS         2.1696     2.1696     0.0000     0.0125     0.0125     0.0000
             capture  FF         3.6153     3.6153     0.0000     0.0052     0.0052     0.0000
    900 MHz  func     SS         0.0051     0.0051     0.0000     0.0125     0.0125     0.0000
             func     FF         0.2257     0.2257     0.0000     0.0052     0.0052     0.0000

Each read-back, at the slow and the fast corner, on both revisions::

    read-back: 341 LEF pins, 341 Liberty pins, 341 in both
    read-back: 337 pins with timing arcs, none on VDD VSS scan_en test_mode
    read-back: 4 unconstrained endpoints

The spoiled views of ``make views-bad`` failed as expected (``FAIL: LEF pin hdr_out_rdy has no Liberty pin``,
``FAIL: data pin ring_in_sop has no timing arc`` and the rest). The fast model's clock-to-output is the fast
corner's (240 ps against 404 ps in the slow model for the first arc), as each corner's model is written in a session
of its own.

Attempt 4 ran ``make views`` and ``make views-eco`` side by side. Both makes rewrote the fix stage's stamp through
the same temporary file, the stamp came out as one empty line, and ``make views`` took the fix stage's inputs as
changed: it emptied the fix stage's results and started the stage again (``stage inputs changed: fix``), and was
stopped. Each make now writes its stamp through a file of its own, and ``make release`` runs the steps one after
another. ``runs/timing_release_1_0.txt`` holds attempt 5's worst ``func`` paths of both revisions.
