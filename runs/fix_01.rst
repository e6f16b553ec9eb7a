fix-01: fix stage on the routed database and second full sign-off
=================================================================

``flow/fix.tcl`` reads route-01's final database with its SPEF at both corners and, in one OpenROAD session: buffers
every signal port that meets a cell other than a buffer, splits clock leaves whose register pins pass 72 ps at the
slow corner, runs ``repair_design`` and a setup and hold repair that only sizes cells and adds buffers, legalizes with
the untouched cells locked, reroutes, fills and writes the ``fix`` flow variant, whose final report and GDS the flow
then writes. ``signoff run --record`` was run on it in full (12 threads). Scripts of b83eb3d, RTL of cbbf4b4.

The stage changed 17 instances: five port buffers, two slew buffers on the output queue's select net, eight hold
buffers, one resized buffer and one gate swapped to SLVT. No clock leaf passed 72 ps, so none was split.

The first two rounds rerouted only the nets of changed cells, and then those of every cell within 3 um of one, and
both stopped in the router's second iteration with::

    [ERROR DRT-1231] Pin u_normalize/_10197_/A does not have access point

on a cell that the ECO had not touched (an XNOR2x1 at 88.8, 85.3 um). The third round destroys every signal and
clock wire and routes again from the incremental global route: 26:52 on 14 threads, peak 39.5 GB, 0 violations.

.. list-table::
   :header-rows: 1

   * - check
     - route-01
     - fix-01
   * - electrical
     - FAIL: 24 pins over the FF slew limit, 5 unbuffered scan ports
     - PASS
   * - setup, func, SS
     - -11.3 ps, 1 endpoint
     - -0.6 ps, 1 endpoint (``u_region_accum/w_halved[32]``)
   * - hold, FF, every mode
     - +1.1 ps
     - -0.9 ps, 1 endpoint (``scan_in[0]`` to ``u_tile_map/request_word[0]/SI``)
   * - clocks
     - FAIL: 64.3 ps at one register pin at TT
     - FAIL: 64.3 ps at the same pin
   * - drc
     - FAIL: M6.W.2 98, V7.M7.EN.1 59
     - FAIL: the same 98 and 59
   * - ir
     - FAIL: 11.2% VDD, 14.2% VSS
     - FAIL: 11.2% VDD, 14.2% VSS
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL: 24 passed; ir, drc, slack and clocks failed

Diagnosis. The full reroute moved the one accumulator path and the input hold of ``scan_in[0]`` by a few
picoseconds, so setup and hold now miss by under 1 ps each. A second round with a few picoseconds more margin
should close both. The power grid misses are those of route-01 and need the floorplan stage.

Own checks on the fix-01 database: ``make scan-shift`` 16 of 16 chains pass (chain lengths 796, 795 x 14 and 954);
``make figures`` SLVT 0.10%, utilization 54.1% at the floorplan and 54.6% at the end; ``make clock-report``
``clk_pix`` insertion 267.7 to 358.2 ps (mean 307.1, skew 90.5) at SS and 168.3 to 236.0 ps at FF, macro pins within
35.9 ps of the register mean; ``clk_ring`` skew 11.8 ps. Power 85.6 mW at TT.

``make signoff`` on b330eb8 with these pending rows, on the same build folder with every stage up to date: ``SIGNOFF
OPEN``, 25 passed (record within 2% of ``signoff.csv``), ir, drc, slack and clocks open; the four own checks and
their four spoiled inputs passed. Not run: ``make signoff`` in one piece from a clean checkout.
