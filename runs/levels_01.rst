levels-01: each level under its own limits, scan enable timed, round list checked
==================================================================================

These runs judged the changes of commits cb8edff to e6fc046 on clean-01's and eco-900-01's databases, before the
release run rebuilt both (release_1_0.rst). None of the changes reaches the flow: the flow's SDC and scripts are the
same, so the databases are clean-01's.

Limits
------

The locked limits now hold the outline (``die_area_um2`` at most 41,600 um2, clean-01 measured 41,536.7) and give the
900 MHz level a file of its own, equal to the base's but with ``clk_pix`` at 1.111 ns in ``func``. Until now the ECO
configuration included the base's limits, whose 1.156 ns entry bound first. ``signoff lock`` gives ``LOCK PASS``
(2 of 2 files).

The ECO configuration adds its own goal, at most 5% of the placed cells touched (cells added, removed, resized or
moved), and ``[frozen]`` now holds every routing and via layer besides ports, logic, clock tree, placement, pins and
outline::

    signoff run signoff/aegaeon_dgs_eco.toml --only lock,frozen,goals
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       24 of 24 items passed, 174 s
    ERROR goals        0 of 4 items passed, 0 s

``frozen`` reads 0 changes on each of ports, logic, clock tree, placement, pins, pin order, outline and the layers M1
to M9 and V1 to V8. The goals need the figures of checks that ``--only`` left out, so this run could not judge them;
the release run does.

Scan enable in capture mode
---------------------------

No mode timed ``scan_en`` before: ``func`` and ``capture`` held it at 0 and ``shift`` at 1. ``capture.sdc`` now leaves
it free with the scan ports' budget (4 ns of the 10 ns test clock, minimum 0), against ``clk_pix`` and against
``clk_ring``, since the tester drives both from the same test clock and the crossing bound alone would leave the
ring flops without a hold check. ``signoff run signoff/aegaeon_dgs.toml --only timing`` on clean-01's database passed
every check (slack 66 of 66, constrained 26 of 26, exceptions 3 of 3, sdc 30 of 30, clocks 24 of 24).

.. list-table:: Paths from ``scan_en`` in capture mode, clean-01's database
   :header-rows: 1

   * - corner
     - setup, worst of 25,765 endpoints
     - hold, worst of 12,881 endpoints
   * - SS
     - +2,169.6 ps (``u_region_accum/b1_rec[9]`` SE)
     - +41.5 ps
   * - TT
     - +3,188.2 ps
     - +22.7 ps
   * - FF
     - +3,615.3 ps
     - +13.2 ps (``u_ring_node/ring_out_data[6]`` SE, launched against ``clk_ring``)

The worst setup path shows how the flow built the enable's tree: placement's repair chained 36 buffers (mostly
BUFx5, 40 to 61 loads each) one behind the other, 3.66 ns from the pin to the last SE pin at SS::

    4.1196 ^ scan_en (in)
    4.2062 ^ input667/Y (BUFx12_ASAP7_75t_R)
    4.3344 ^ place12364/Y (BUFx5_ASAP7_75t_L)
    ...
    7.7523 ^ place12126/Y (BUFx5_ASAP7_75t_L)
    7.7799 ^ u_region_accum/b1_rec[9]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    2.1696   slack (MET)

It meets the 10 ns test clock with 2.17 ns to spare, so nothing was mended. It is a weakness: a test clock faster
than about 130 MHz, or a smaller input budget, would need the chain rebuilt as a tree. The flow keeps ``scan_en``'s
setup paths false (flow/flow.sdc), so nothing in the flow sees it.

The timing group's recorded figures moved with the new paths (timed endpoints 81,439 to 94,319, exceptions 13 to 12,
excepted endpoints 9,684 to 35,450), so ``signoff run ... --only timing --record`` renewed them in ``runs/signoff.csv``
for both levels. The rows of the base also held fix-01's slacks until then; they now hold clean-01's.

Reset monitors
--------------

The 1,111 ps failure of the bench's commit run was reproduced with the old monitors (``commit`` run, seed 1, at
354,213.144 ns) and its waveform read. It was a race in the monitor, and doc/verification.rst gives the event order.
The new monitors judge 1 ps after each assertion. On clean-01's database::

    signoff run signoff/aegaeon_dgs.toml --only bench,gatesim,mutants
    PASS  bench        16 of 16 items passed, 74 s
    PASS  gatesim      24 of 24 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 817 s

The bench also passes at 1,111 ps (``--only bench`` on the ECO configuration). Copies of the RTL in which one port
flop clears only at the clock, or one edge late, fail the bench for each of the three outputs.

Round list and views
--------------------

``eco/round1_instances.txt`` holds round 1's 264 swaps. ``make eco-list`` compares a rebuilt round with it
(``eco-list: 264 swaps equal eco/round1_instances.txt``), and ``make eco-list-bad`` shows the comparison failing on a
list with one swap dropped and one cell changed.

``make views`` and ``make views-eco`` were run on these databases (with ``-o`` on the GDS, 565 s and 553 s on
2 threads each). Their timing of ``func`` and ``shift`` equals the sign-off figures at SS, TT and FF in both
revisions; ``capture`` read the new constraint (setup +2.170 ns at SS against the old +4.258). The read-back found
341 pins in both the LEF and the Liberty and arcs on 337 of them, none on VDD, VSS, ``scan_en`` and ``test_mode``.
