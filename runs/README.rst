Runs
====

Every run that decided something, newest last. Timing is setup at the slow corner (SS, 0.63 V, 100 C in the
kit's SS Liberty) with 5% derate and 35 ps uncertainty, against the ``clk_pix`` period given: with ideal clocks and
placement parasitics up to place-04, from the flow's own report after the tree and global route in the cts-grt runs,
and from the signoff command on the extracted layout from route-01 on. Hold, overflow and DRC are reached only
after routing. ``signoff.csv`` holds the figures that ``signoff run --record`` wrote for both levels (rows ``aegaeon_dgs`` and
``aegaeon_dgs_eco``) from the databases of layout-1.1-04; release 1.0's, from clean-01, eco-900-01 and release-1.0,
are in its commit 7fbf00a. ``signoff_release_1_0.txt`` and
``signoff_eco_release_1_0.txt`` hold the verdict lines of release-1.0, ``signoff_fix_01.txt`` and
``signoff_eco_900_01.txt`` those of fix-01 and eco-900-01. ``timing_release_1_0.txt`` is a short excerpt of both
revisions' timing at the hand-off. ``signoff_layout_1_1_01.txt`` holds the base's verdict lines of layout-1.1-01; layout-1.1-02's are quoted in its record. ``signoff_layout_1_1_04.txt`` holds the
check lines of both levels of layout-1.1-04. ``signoff_release_1_1.txt`` holds the check lines of both levels of release-1.1.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS at 1,156 ps
     - TNS at 1,156 ps
     - WNS at 1,111 ps
     - hold
     - overflow
     - DRC
     - cells (synthesis)
     - core area
     - record
   * - place-01
     - c727b23 and the fix of f8eeff8, LABELS = 256
     - detailed placement
     - -77.6 ps
     - -824 ps
     - not run
     - not reached
     - not reached
     - not reached
     - 125,651
     - 43,537 um2 (54.1%)
     - place_01_labels256.rst
   * - place-02
     - db7b791, LABELS = 128
     - detailed placement
     - -30.7 ps
     - -232 ps
     - -75.7 ps
     - not reached
     - not reached
     - not reached
     - 111,303
     - 39,987 um2 (54.2%)
     - place_02_labels128.rst
   * - place-03
     - 8106ee3, LABELS = 128
     - detailed placement
     - +1.4 ps
     - 0 ps
     - -43.6 ps
     - not reached
     - not reached
     - not reached
     - 109,899
     - 39,675 um2 (54.2%)
     - place_03_accumulator.rst
   * - place-04
     - cbbf4b4, LABELS = 128
     - detailed placement
     - +10.7 ps
     - 0 ps
     - -34.3 ps
     - not reached
     - not reached
     - not reached
     - 110,110
     - 39,766 um2 (54.1%)
     - place_04_mask.rst
   * - cts-grt-01
     - db7b791 (the place-02 database)
     - global route, tree 1
     - -25.9 ps (-2.8 ps without paths from ``scan_en`` and ``test_mode``)
     - -2,827 ps
     - not run
     - +8.8 ps fast, +17.3 ps slow
     - 0
     - not reached
     - 111,303
     - 39,987 um2 (55% after the tree)
     - cts_grt_01.rst
   * - cts-grt-02
     - db7b791 (the place-02 database)
     - global route, tree 2
     - -98.1 ps (-71.8 ps without the test ports)
     - -80,740 ps
     - not run
     - +10.0 ps fast, +12.9 ps slow
     - 0
     - not reached
     - 111,303
     - 39,987 um2
     - cts_grt_01.rst
   * - cts-grt-03
     - cbbf4b4 (placed with 459ba12's scripts)
     - global route, tree 3
     - -0.0 ps (1 endpoint)
     - 0 ps
     - not run
     - +9.8 ps fast, +19.1 ps slow
     - 0
     - not reached
     - 110,110
     - 39,766 um2
     - cts_grt_03.rst
   * - cts-grt-04
     - cbbf4b4 (placed with 459ba12's scripts)
     - global route, tree 4
     - +0.1 ps
     - 0 ps
     - not run
     - +10.0 ps fast, +20.4 ps slow
     - 0
     - not reached
     - 110,110
     - 39,766 um2
     - cts_grt_03.rst
   * - route-01
     - cbbf4b4 (scripts of 459ba12)
     - GDS, full sign-off (extracted, SS/TT/FF)
     - -11.3 ps
     - -11.3 ps
     - not run
     - +1.1 ps FF
     - 0
     - 0 router markers; 157 deck markers in 87 of 435 windows (M6.W.2, V7.M7.EN.1)
     - 110,110
     - 39,766 um2 (54.9%)
     - route_01.rst
   * - fix-01
     - cbbf4b4 (scripts of b83eb3d)
     - fix stage, GDS, full sign-off
     - -0.6 ps
     - -0.6 ps
     - not run
     - -0.9 ps FF (1 endpoint)
     - 0
     - 0 router markers; the same 157 deck markers
     - 110,110
     - 39,766 um2 (54.9%)
     - fix_01.rst
   * - grid-02
     - cbbf4b4 (scripts of 14f8b31)
     - grid trials on the floorplan and on fix-01's database
     - not run
     - not run
     - not run
     - not run
     - not run
     - no grid marker in two sets of 87 windows; IR 1.29% / 1.23%
     - 110,110
     - 39,766 um2
     - grid_02.rst
   * - clean-01
     - cbbf4b4 (scripts of 14f8b31, clean checkout)
     - ``make signoff`` in one piece: GDS, full sign-off, own checks
     - +8.9 ps
     - 0 ps
     - not run
     - +5.2 ps FF
     - 0
     - 0 router markers, 0 judged deck markers
     - 110,110
     - 39,766 um2 (55.0%)
     - clean_01.rst
   * - eco-900-01
     - cbbf4b4 (scripts of 0486ee0)
     - ECO round 1 on clean-01 (264 Vt swaps), GDS, full sign-off at 1,111 ps
     - not run
     - not run
     - +5.1 ps
     - +5.2 ps FF
     - 0
     - 0 router markers, 0 judged deck markers
     - 110,110
     - 39,766 um2 (55.0%)
     - eco_900_01.rst
   * - levels-01
     - cbbf4b4 (scripts of cb8edff to e6fc046)
     - each level under its own limits, ``scan_en`` timed in capture, reset monitors, round list, views; on clean-01's
       and eco-900-01's databases
     - +8.9 ps
     - 0 ps
     - +5.1 ps
     - +5.2 ps FF
     - 0
     - not run
     - 110,110
     - 39,766 um2
     - levels_01.rst
   * - drc-draws-01
     - cbbf4b4
     - further DRC draws on both final databases
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0 judged deck markers in 341 of 435 windows (78.4%) on each
     - 110,110
     - 39,766 um2
     - drc_draws_01.rst
   * - drc-draws-02
     - cbbf4b4
     - 13 chosen DRC draws on each final database
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0 judged deck markers in 394 of 435 windows (90.6%) on each
     - 110,110
     - 39,766 um2
     - drc_draws_02.rst
   * - release-1.0
     - cbbf4b4 (scripts of 7fbf00a, fresh clone, attempt 5 of five)
     - ``make release``: ``make signoff`` of both levels with the own checks, ``make views``, ``make views-eco``
     - +8.9 ps
     - 0 ps
     - +5.1 ps
     - +5.2 ps FF
     - 0
     - 0 router markers, 0 judged deck markers
     - 110,110
     - 39,766 um2 (55.0%)
     - release_1_0.rst
   * - layout-1.1-01
     - 06546b5 (revision 1.1), flow of ceb32b3, working checkout
     - ``make fix``, ``make signoff-base``, ``make eco`` and ``make signoff-eco``; base ``SIGNOFF FAIL``: rtl, goals
       (die 42,075 um2), record
     - +14.8 ps
     - 0 ps
     - see layout_1_1_01.rst
     - +1.5 ps SS
     - 0
     - 0 router markers, 0 judged deck markers in 87 windows
     - 112,185
     - 40,263 um2
     - layout_1_1_01.rst
   * - layout-1.1-02
     - 3eac573 (revision 1.1), flow of this table's commit, working checkout, release 1.0's outline
     - ``make fix``, two passes of the fix stage, sign-off runs of both levels; first pass ``SIGNOFF FAIL``: slack
       (hold -0.53 ps FF), clocks (62.1 ps), record, with rtl and goals passing; second pass stopped on lvs, drc
       and electrical (GDS lost 16 wires)
     - second pass: slack check passed in every mode and corner
     - see layout_1_1_02.rst
     - +5.2 ps in the flow after the 196-swap round
     - second pass: met at sign-off
     - 0
     - first pass: 0 judged deck markers in 87 windows; second pass: five rules failed
     - 112,388
     - release 1.0's
     - layout_1_1_02.rst
   * - layout-1.1-03
     - f75d2ef (revision 1.1 with the three mends), constraints and flow of 5c03f96, working checkout, release 1.0's
       outline
     - ``make fix``, ``make eco``, sign-off runs of both levels; base ``SIGNOFF FAIL``: crossings (configuration
       before ``related_clocks``, then 8 of 8 with it), record; ECO ``SIGNOFF FAIL``: rtl (read the next freeze's RTL
       during the run), record; own figures check failed on 55.23% start utilization
     - +14.6 ps
     - 0 ps
     - +5.0 ps after the 328-swap round (sign-off)
     - +3.6 ps at FF, every mode
     - 0
     - 0 judged deck markers in seed 0's 87 windows
     - 112,981
     - release 1.0's
     - layout_1_1_03.rst
   * - layout-1.1-04
     - 6547119 (the 1.1 freeze), constraints and flow of 5c03f96, working checkout, release 1.0's outline
     - ``make signoff`` (the ECO's round committed in between, then ``make signoff-eco``); base ``SIGNOFF FAIL``:
       record alone (release 1.0's figures), ECO ``SIGNOFF FAIL``: record alone; every own check passed;
       ``--record`` on both databases then
     - +11.7 ps
     - 0 ps
     - +5.0 ps after the 352-swap round (sign-off)
     - +2.1 ps at FF, every mode
     - 0
     - 0 judged deck markers in 406 of 435 windows (seed 0 and 22 draws on the base)
     - 111,288
     - release 1.0's
     - layout_1_1_04.rst
   * - release-1.1
     - 6547119 (the 1.1 freeze), constraints and flow of 5c03f96, at commit 9f3fc29 in a fresh clone
     - ``make release``: ``make signoff`` of both levels with the own checks, ``make views``, ``make views-eco``,
       ``make views-bad``; ``SIGNOFF PASS`` at both levels, every own check passed; databases equal layout-1.1-04's
     - +11.7 ps
     - 0 ps
     - +5.0 ps after the 352-swap round (sign-off)
     - +2.1 ps at FF, every mode
     - 0
     - 0 judged deck markers in seed 0's 87 windows at each level
     - 111,288
     - release 1.0's
     - release_1_1.rst
