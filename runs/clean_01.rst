clean-01: make signoff from a clean checkout
============================================

``make signoff NUM_CORES=12`` was run once in a fresh clone of commit 14f8b31 with an empty build folder: synthesis,
floorplan with the grid of grid-02, placement with scan stitching, clock trees, global and detailed routing, fill, the
final report, the fix stage with its final report and GDS, then ``signoff run signoff/aegaeon_dgs.toml`` and the own
checks with their spoiled inputs. RTL of cbbf4b4. The last line of the command::

    SIGNOFF PASS aegaeon_dgs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clone, which has no locked limits beside it. ``signoff lock`` in the working
checkout gives ``LOCK PASS`` (0 of 1 locked files missing or changed), and the record check passed (every main figure
within 2% of ``signoff.csv``, which still holds fix-01's figures).

Changes since fix-01: the grid of grid-02, fix-stage margins of 12 ps (setup) and 6 ps (hold), and a clock-leaf split
threshold of 62 ps at the slow corner. The fix stage added five scan-port buffers, one clock leaf buffer (a leaf of
``gclk_one`` with two registers at 72.8 ps at the slow corner), one slew buffer and 24 hold buffers, and resized two
cells (33 instances). Its repair read::

    [INFO RSZ-0094] Found 6 endpoints with setup violations.
        0* | ... |   -3.456 | ...
    final | ... |   16.340 | ...
    [INFO RSZ-0032] Inserted 24 hold buffers.

.. list-table::
   :header-rows: 1

   * - check
     - fix-01
     - clean-01
   * - setup, func, SS
     - -0.6 ps
     - +8.9 ps (``u_region_accum/w_over`` to ``w_halved[32]``)
   * - hold, every mode, FF
     - -0.9 ps
     - +5.2 ps (``scan_in[5]`` to a weight queue flop's SI)
   * - clock pin slew at TT
     - 64.3 ps, 1 of 12,884 pins over 60
     - 33.3 ps worst
   * - drc (87 of 435 windows)
     - M6.W.2 98, V7.M7.EN.1 59
     - 0 judged markers
   * - ir
     - 11.2% VDD, 14.2% VSS
     - 1.29% VDD, 1.23% VSS (at the equivalence table's register file)
   * - routing
     - 0 violations, 520,520 um
     - 0 violations, 520,627 um, 152 um on M7
   * - power at TT
     - 85.6 mW
     - 85.6 mW (66.3 mW macros)
   * - verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 28 passed

Times on 12 threads: synthesis 4 min, floorplan 1 min, placement 10 min, clock trees 7 min, global route 11 min,
detailed route 41 min (peak 36.7 GB), final report 9 min, fix stage 43 min (its reroute 36 min, peak 39.4 GB), fix
report and GDS 9 min, ``signoff run`` 32 min, own checks 8 min (2 h 58 min in all). Global route had 0 overflow and the flow's
setup read -0.1 ps there.

Own checks on the clean-01 database, all passed, and each spoiled input failed as expected: ``make scan-shift`` 16 of
16 chains; ``make xcheck`` 0 unknown samples on RTL and gates; ``make figures`` SLVT 0.10% (110 of 109,639 cells),
utilization 54.14% at the floorplan and 54.58% at the end; ``make clock-report`` ``clk_pix`` insertion 269.0 to 368.8 ps
(mean 307.6, skew 99.8) at SS and 169.2 to 245.3 ps at FF, macro pins within 35.4 ps of the register mean,
``clk_ring`` skew 12.2 ps.

Not covered by this run: the 900 MHz ECO, and DRC outside the 87 drawn windows.
