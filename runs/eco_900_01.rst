eco-900-01: 900 MHz by threshold-voltage swaps
==============================================

The 900 MHz revision is made by ``make eco`` on clean-01's signed-off database (the fix variant's final database and
SPEF), in a flow variant of its own (``eco900``). The frozen design's RTL, scripts and build stay as they are. Round 1
swaps threshold voltage only: no sizing, buffering, pin swap or cloning, so every cell keeps its footprint, place,
pins and wires.

* ``eco/vt_swap.tcl`` reads the database at 1,111 ps with both corners and the extracted parasitics, lets
  ``repair_timing`` choose the swaps (``-sequence vt_swap``), stops if a cell changed width or a net on any pin or if
  more than 5% of the instances changed, and writes the list of swaps (instance, old cell, new cell) and the SDC.
* ``eco/apply_swaps.tcl`` makes the swaps on the routed database in a plain session and stops if a net on a swapped
  cell has lost its wires. The flow's final report and GDS step then run on it.
* The list is kept as ``eco_round1_instances.txt`` in the variant's reports.

At 1,111 ps the signed-off database reads, in the flow's own timing with the SPEF::

    worst slack max -36.14
    tns max -951.11
    [INFO RSZ-0094] Found 73 endpoints with setup violations.
    [INFO RSZ-0051] Resized 264 instances: 0 up, 0 up match, 0 down, 264 VT
    worst slack max 5.12
    tns max 0.00
    worst slack min 5.27
    ECO round 1: 264 of 114708 instances changed (0.23%)

Of the 264 swaps, 251 are LVT to SLVT and 13 RVT to SLVT. The SLVT share rises from 0.10% to 0.34% of the cells.

What failed on the way
----------------------

* The first trial also allowed pin swaps, and swapped the inputs of one gate, which would have left its wires on the
  wrong pins. The round now skips pin swaps and checks every instance's connections.
* The second made the swaps in the resizer's session and wrote that database. The signoff command then failed
  ``lvs`` and ``parasitics``: 720 nets open (every net on a swapped cell, for example ``u_frame_ctrl/_0603_``, whose
  wire no longer reached ``hold15993/A``). The global router's incremental mode, which the resizer's swaps need,
  had dropped those nets' wires. The swaps are now applied in a session of their own, in which ``swapMaster`` keeps
  every wire, as a check in the script confirms.
* At 1,111 ps the bench's commit run failed once on a reset monitor that sampled an output in the time step of the
  reset's assertion (doc/verification.rst). The reset checks now start one time step later.

Sign-off
--------

``signoff run signoff/aegaeon_dgs_eco.toml --record`` (12 threads, 31 min) on the ECO database, scripts of 0486ee0::

    SIGNOFF PASS aegaeon_dgs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - clean-01 at 1,156 ps
     - eco-900-01 at 1,111 ps
   * - setup, func, SS
     - +8.9 ps
     - +5.1 ps (``u_frame_ctrl/cfg_weight_clip[1]`` to ``u_region_close/h_clip_low[1][18]``)
   * - hold, every mode, FF
     - +5.2 ps
     - +5.2 ps (the same ``scan_in[5]`` path)
   * - frozen
     - not applicable
     - ports, logic, clock tree, placement, pins, pin order and outline unchanged; 264 cells resized, 0 added,
       removed or moved, 0 nets rerouted
   * - ir
     - 1.29% VDD
     - 1.32% (power 87.5 mW against 85.6 mW)
   * - lvs, parasitics, routing, drc
     - pass
     - pass
   * - clock pin slew at TT, port skew
     - 33.3 ps, 26.1 ps
     - 33.3 ps, 26.1 ps

``equiv`` and ``rtl`` prove the ECO netlist against the synthesized netlist and the frozen RTL. On the ECO database
``make scan-shift`` passes 16 of 16 chains, ``make figures`` gives SLVT 0.34% (374 of 109,639 cells) and
``make clock-report`` the same insertion and skew as clean-01 (mean 307.6 ps, skew 99.8 ps at SS).
``runs/signoff_eco_900_01.txt`` holds the verdict lines.

Not run: ``make signoff`` from a clean checkout with the ECO included.
