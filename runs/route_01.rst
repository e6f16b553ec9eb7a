route-01: first detailed route, GDS and full sign-off
====================================================

The tree-4 database of cts-grt-04 was routed on M2 to M7 with 12 threads, filled with filler cells, extracted and
streamed to GDS by the flow, and ``signoff run signoff/aegaeon_dgs.toml --record`` was run on it in full (12 threads,
1,630 s). RTL of cbbf4b4, scripts of 459ba12.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - detailed route (0 violations after the 5th iteration)
     - 43:07
     - 36.9 GB
   * - final report with extraction
     - 8:40
     - 5.5 GB
   * - GDS
     - about 9 min
     -

Verdict ``SIGNOFF FAIL``: 23 checks passed, and ir, drc, slack, clocks and electrical failed::

    FAIL  electrical   slew/func/FF: 24 pins over; worst u_apply/u_out_queue/_4992_/A2 0.3251 ns (at most 0.32)
                       port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[13], scan_in[9],
                       scan_out[15], scan_out[6], scan_out[9]
    FAIL  slack        setup/func/SS: -0.011274 ns, u_region_accum/w_over/QN to u_region_accum/w_halved[32]/D;
                       1 of 27006 endpoints miss
    FAIL  clocks       slew/func/TT: 64.257 ps (at most 60), u_mask/k_dark[2]/CLK; 1 of 12884 pins over
    FAIL  drc          rule/M6.W.2: 98 of 'Max. vertical width of M6 : 640nm'
                       rule/V7.M7.EN.1: 59 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    FAIL  ir           drop/VDD: 11.182 % (at most 3), 78.3 mV at u_region_accum/acc3/regfile
                       drop/VSS: 14.212 % (at most 3), 99.5 mV at u_region_accum/acc3/regfile

Passed, among others: bench (16 items), gatesim (24 runs on both netlists), coverage (98.7% lines, 97.1% branches),
mutants (28 of 30, 18 of 20 in control), equiv and rtl, crossings, structure, placement, macros, grid, routing (0
router violations, no wire above M7), lvs, sdc, constrained, exceptions, power (85.6 mW, of which 66.3 mW in the
macros' Liberty and the specification's macro estimates) and goals. Hold meets in every mode and corner (+1.1 ps at
FF). The clock tree has 297.7 ps of mean insertion and 90.9 ps of skew at SS, and port registers lie within 23.3 ps.

Diagnosis.

* The setup miss and the FF slew are small repair leftovers: one forwarding path of the accumulator, and one select
  net of the output queue that the flow's repair left at 325 ps against the FF Liberty's 320 ps.
* The five scan ports were joined to flops by the stitching script after the flow had buffered the ports.
* The one slow clock pin is on a sparse leaf of ``gclk_one``. Every other of the 12,884 register and macro clock pins
  is within 60 ps at TT, so the clock tree's structure holds.
* Both DRC rules mark the power grid's M5 to M8 via stacks. M8 runs east to west like M6, and the M6 straps (5.4 um
  pitch) seldom lie under an M8 strap (20 um pitch), so pdngen lands each stack on an M6 pad as tall as the M8
  strap, 1.54 um against the 640 nm limit. All 148 stacks of each net are of this kind, so they cannot be removed.
  The deck ran on 87 of 435 windows; the database holds 274 such pads.
* The same stacks are the only path from M8 and M9 down to M5, and the macros' grids reach the core grid only
  through M6. The drop peaks at the east edge, at accumulator bank 3. The grid needs M8 straps laid over M6 straps
  of the same net (an M8 pitch that is a multiple of 5.4 um) and an M6 to M8 connection, and a denser mesh over the
  macro band.

Next. The first three are mended by the fix stage (``flow/fix.tcl``, run fix-01). The power grid needs a new
floorplan stage and a full rebuild, which this pass does not include.
