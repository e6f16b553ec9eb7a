Integration notes
=================

Aegaeon-DGS is delivered as one flat hard block, ``aegaeon_dgs``, in two revisions: the 865 MHz database signed off at
freeze and the 900 MHz revision made from it by a timing ECO of threshold-voltage swaps. Both have the same abstract,
pins, power grid, clock tree, placement and routing, so either can be dropped into the same place in the ISP. There
are two copies in the ISP, one per HDR pipe, each with its own position on the register ring.

Measured figures come from run release-1.1 (runs/release_1_1.rst), which built both revisions of release 1.1,
commit 9f3fc29, from a clean checkout. Its databases and figures equal those of the earlier run layout-1.1-04. Each
table names its run once, in a column heading or in its title.

Revision 1.1
------------

Revision 1.1 changes how the block numbers regions, and with it two status registers. Release 1.0 gave every region a
creation number, so a frame that created a 3,073rd region fell back to the nominal merge (cause 1) however few labels
were live. Revision 1.1 numbers a region only when it becomes a tile's region, so a frame within 4096 x 3072 never
runs out of numbers. A frame of many isolated specks, such as noise, now falls back only when it needs more labels live
at once than the block has (cause 0). By the specification, every frame that release 1.0 served without cause 1 gives
the same output in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - register
     - release 1.0
     - revision 1.1
   * - 0x29
     - REGIONS: bits 11:0 regions created, bits 23:16 most labels live at once
     - NUMBERS: bits 11:0 creation numbers used, at most 3,072, bits 23:16 most labels live at once
   * - 0x2A
     - unused, reads 0
     - REGIONS: bits 19:0 regions created, up to 786,432
   * - 0x21 bit 1, 0x23
     - cause 1 and its frame count
     - kept, always read 0

Software that reads the region count must move from 0x29 to 0x2A. NUMBERS keeps the old layout, but bits 11:0 now
count the creation numbers that tiles asked for, which is at most the region count, and fewer wherever a tile holds
several regions. Bits 23:16 read as before. After cause 2 (engine overflow) NUMBERS is not defined. The ports, the
pins, the ring protocol and every other register are unchanged (doc/interface.rst).

Revision 1.1 is placed and routed again from its own RTL on release 1.0's outline, pins, power grid and clock plan,
and its ECO round is made again on the new base.

Placement in the ISP
--------------------

The block sits in the ISP's corner beside the DRAM arbiter. The die is 286.231 x 145.116 um, with the long edge north.

* North edge: the 233 stream pins on M5, in the stream switch's order (doc/interface.rst, Pin order), so the switch's
  wires run straight down into the block without crossing.
* West edge: the 106 clock, reset, register ring and scan pins on M4.
* South and east edges: no pins. They can abut the arbiter.
* Supplies: VDD and VSS as 26 north-south straps each on M9.

Signals inside are routed on M2 to M7 and the grid uses M1 to M9. The abstract obstructs M1 to M9 over the whole
block, so the ISP routes nothing across it.

Revisions and views
-------------------

Database paths below are under ``build/aegaeon_dgs/results/asap7/aegaeon_dgs/``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - 865 MHz revision
     - 900 MHz revision
   * - run
     - release-1.1, 865 MHz
     - release-1.1, 900 MHz
   * - flow variant
     - ``fix``
     - ``eco900``, made by ``make eco`` from the ``fix`` database
   * - database
     - ``fix/6_final.odb``
     - ``eco900/6_final.odb``
   * - netlist
     - ``fix/6_final.v``
     - ``eco900/6_final.v``
   * - GDS
     - ``fix/6_final.gds``
     - ``eco900/6_final.gds``
   * - SPEF
     - ``fix/6_final.spef``
     - ``eco900/6_final.spef``
   * - mission-mode SDC
     - ``constraints/func.sdc`` (``clk_pix`` 1,156 ps)
     - ``eco/constraints/func.sdc`` (``clk_pix`` 1,111 ps)
   * - test-mode SDC
     - ``constraints/shift.sdc``, ``constraints/capture.sdc``
     - the same files
   * - sign-off configuration
     - ``signoff/aegaeon_dgs.toml``
     - ``signoff/aegaeon_dgs_eco.toml``
   * - sign-off timing reports
     - ``build/aegaeon_dgs/signoff/timing/MODE/CORNER/``
     - ``build/aegaeon_dgs/signoff_eco/timing/MODE/CORNER/``
   * - views
     - ``make views``, into ``build/aegaeon_dgs/views``
     - ``make views-eco``, into ``build/aegaeon_dgs/views_eco``

Both view targets write the same set of files from their revision's final database and SPEF:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``aegaeon_dgs.lef``
     - abstract with 339 signal pins and the VDD and VSS straps, identical in both revisions
   * - ``aegaeon_dgs.v``, ``aegaeon_dgs_pg.v``
     - final netlist, without and with supply pins
   * - ``aegaeon_dgs.gds``
     - layout of the revision
   * - ``aegaeon_dgs_SS.spef``, ``_TT.spef``, ``_FF.spef``, ``aegaeon_dgs_flow.spef``
     - the sign-off run's extraction at each corner, and the flow's own
   * - ``aegaeon_dgs_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode as the timer holds them, with the port delays tied to this layout's mean clock
       arrival
   * - ``aegaeon_dgs_slow.lib``, ``aegaeon_dgs_fast.lib``
     - timing model of mission mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``timing_summary.txt``, ``timing/``
     - setup and hold WNS and TNS of each mode at SS, TT and FF at the revision's frequency, beside the sign-off
       figures, and the worst paths of each
   * - ``read_back_SLOW.txt``, ``read_back_FAST.txt``, ``aegaeon_dgs_wrapper.v``
     - the LEF and each Liberty model read back into a fresh session around a black-box wrapper

The kit has one set of RC rules, which serves the slow, typical and fast corners alike, so the three corner SPEF
files hold the same values. Each Liberty model is written in a session of its own with only its corner loaded, because with both
loaded the fast model would get the slow clock-to-output. The SDC's driving cell is left out of the models, since it
would otherwise be counted into every arc from an input. There is no typical-corner model.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

Round 1 of the ECO (``eco/vt_swap.tcl``, ``eco/apply_swaps.tcl``) changes only the threshold-voltage flavour of placed
cells. Every swapped cell keeps its footprint, place, pins and wires. The list of swaps (instance, old cell, new cell)
is committed as ``eco/round1_instances.txt``, and ``make eco`` fails when a rebuilt round differs from it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-1.1, 865 MHz
     - release-1.1, 900 MHz
   * - ``clk_pix`` period in mission mode
     - 1,156 ps (865 MHz)
     - 1,111 ps (900 MHz)
   * - cells swapped
     - none
     - 352 (343 LVT to SLVT, 9 RVT to SLVT)
   * - share of instances changed
     - none
     - 0.29% of 121,365 instances, 0.30% of the 116,296 placed cells
   * - SLVT cells
     - 239 of 116,296 (0.21%)
     - 591 of 116,296 (0.51%)
   * - cells added, removed or moved, nets rerouted
     - none
     - 0
   * - ports, logic, clock tree, placement, pins, pin order, outline
     - reference
     - unchanged (sign-off ``frozen`` check)

The swaps sit in the normalizer (130), the apply unit (126), the region accumulators (33), the frame control (27), the
region close unit (17), the mask (3), the labeler (1) and at the top level (15). Buffers and inverters are 138 of them.
The ECO netlist is proved equivalent to the synthesized netlist and to the frozen RTL (sign-off ``equiv`` and ``rtl``).
The equivalence is checked with ``scan_en`` and ``test_mode`` at 0.

Because the ECO wrote no wire, the power grid, the routing and the abstract are those of the 865 MHz revision, and the two LEF
files are identical. The ISP floorplan and its routing to the block do not change between revisions, and only the
netlist, GDS, SPEF, Liberty and mission-mode SDC are replaced.

Timing
------

Both revisions are timed with extracted parasitics at SS, TT and FF, with 5% derate on cells and nets, 10% on the
macros, 35 ps setup and 8 ps hold uncertainty.

.. list-table:: Clock periods
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_pix``
     - ``clk_ring``
   * - func
     - 0
     - 0
     - 1,156 ps (865 MHz revision), 1,111 ps (900 MHz revision)
     - 10 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
   * - capture
     - free (Test below)
     - 1
     - 10 ns
     - 10 ns

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - check
     - mode
     - corner
     - release-1.1, 865 MHz
     - release-1.1, 900 MHz
   * - setup
     - func
     - SS
     - +11.7
     - +5.0
   * - setup
     - func
     - TT
     - +171.5
     - +153.2
   * - setup
     - func
     - FF
     - +246.6
     - +225.4
   * - hold
     - func
     - SS
     - +11.8
     - +11.8
   * - hold
     - func
     - TT
     - +6.9
     - +6.9
   * - hold
     - func
     - FF
     - +2.1
     - +2.1
   * - setup
     - shift
     - SS
     - +3,970.8
     - +3,970.8
   * - setup
     - shift
     - TT
     - +4,222.4
     - +4,222.4
   * - setup
     - shift
     - FF
     - +4,359.2
     - +4,359.2
   * - hold
     - shift
     - SS, TT, FF
     - +11.8, +6.9, +2.1
     - +11.8, +6.9, +2.1

The worst setup path at SS runs from ``u_frame_ctrl/in_data[28]`` to ``u_normalize/product_short[82]`` at 865 MHz and
from ``u_apply/gen_pixel[2].u_pixel/combined_long[0]`` to ``partial_long_low[25]`` at 900 MHz. The worst hold path at
FF runs from ``u_normalize/product_raw[87]`` to the scan input of ``u_frame_ctrl/in_data[84]`` in both. In capture
mode, which also times ``scan_en`` (Test below), setup and hold equal shift's at every corner in both revisions. In
both test modes the worst setup path runs from ``ring_in_valid`` to the ring node's committed set.

Clocks
------

In mission mode ``clk_pix`` and ``clk_ring`` are asynchronous to each other, and every path between them inside the
block ends in a synchronizer or in a register loaded under a synchronized handshake. Both clocks enter on the west
edge. Each has its own tree inside the block, built to its registers and macros, with no mode multiplexer, so the test
clock of shift and capture takes the same trees. In shift and capture the tester drives both pins from the one test
clock, so the paths between the two clocks are timed there as within one clock, setup and hold. The ring tree reaches
its registers before the pixel tree, so the flow delays the ring-to-pixel paths (the handshakes' first synchronizer
stages and the 354-bit configuration copy) by hold buffers. Each of the 351 bits of the copy that remain in the
netlist has 6 to 12, and its hold slack is +2.9 ps at FF at the least in the flow's own timing of the final database.

The handshakes keep their rules at any ratio of the two clocks. In both directions the sending side loads the data
with the toggle that starts a transfer and holds it until the acknowledge returns. A ring reset leaves the set in
transfer as it is, and a pixel reset clears the status word on the same edge as the flag that the ring side checks
before it uses the word, so neither side ever takes a mix of two words. The reset minimum of 60 ns must cover three
cycles of each clock (two synchronizer stages and one late resolution), so both clocks must run above 50 MHz. The
counts in ``clk_ring`` cycles that doc/interface.rst gives (busy after a commit, and the status and the set that
arrive within 20 ring cycles) hold while ``clk_pix`` runs more than six times as fast as ``clk_ring``, because the
pixel side then answers a transfer within six ``clk_pix`` cycles, less than one ring cycle. At 865 and 900 MHz against
100 MHz the ratio is 8.7 and 9.

The ISP's tree should balance each clock pin as a sink whose insertion delay is the mean arrival below. Two sources
give it:

* The sign-off figures ``clock_arrival_CLOCK_MODE_CORNER_ns`` are the mean, over the register clock pins, of the
  midpoint between early and late arrival. The port delays in the SDC count from this mean. It is the same in every
  mode.
* The own clock report (``make clock-report``) takes the late arrival without derates over every register and macro
  clock pin, and gives the spread at SS and FF. It has no typical corner.

.. list-table:: Clock arrival at the registers in ps, run release-1.1
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (sign-off)
     - minimum (own report)
     - mean (own report)
     - maximum (own report)
     - skew (own report)
     - port registers' spread (sign-off)
   * - ``clk_pix``
     - SS
     - 306.9
     - 277.3
     - 316.6
     - 352.2
     - 74.9
     - 35.5
   * - ``clk_pix``
     - TT
     - 233.3
     - not measured
     - not measured
     - not measured
     - not measured
     - 28.2
   * - ``clk_pix``
     - FF
     - 192.7
     - 172.3
     - 197.5
     - 230.4
     - 58.0
     - 23.7
   * - ``clk_ring``
     - SS
     - 117.2
     - 117.9
     - 122.6
     - 128.8
     - 10.9
     - 6.0
   * - ``clk_ring``
     - TT
     - 86.8
     - not measured
     - not measured
     - not measured
     - not measured
     - 5.3
   * - ``clk_ring``
     - FF
     - 69.9
     - 67.6
     - 72.3
     - 77.5
     - 9.9
     - 5.1

The own report counts 12,190 ``clk_pix`` and 1,349 ``clk_ring`` registers. The 18 macro clock pins on ``clk_pix``
lie between 318.6 and 346.6 ps at SS and between 198.6 and 219.5 ps at FF. Every one is later than the register mean,
by up to 30.0 ps at SS (a tile map bank, ``u_tile_map/gen_bank[0].tmap``). The sign-off's single skew figure
(``clock_skew_ns``) is 73.2 ps. The port registers' spread is the largest distance of a register next to a stream or
ring pin from the mean. Because the tree is frozen, the 900 MHz revision gives the same arrival, skew and port spread
in sign-off and in its own clock report.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - ports
     - outside the block (maximum delay)
     - at 1,156 ps
     - at 1,111 ps
   * - ``pix_in_*`` in, ``pix_in_ready`` out
     - 40% of the ``clk_pix`` period
     - 462.4 ps
     - 444.4 ps
   * - ``hdr_out_*`` out, ``hdr_out_ready`` in
     - 45% of the ``clk_pix`` period
     - 520.2 ps
     - 499.95 ps
   * - ``ring_*``
     - 5 ns of the 10 ns ring period
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in test
     - 40% of the 10 ns test period
     - 4 ns
     - 4 ns

Every minimum delay is 0. Every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with
5 fF. In the views' SDC each delay is tied (``-reference_pin``) to a register whose arrival is nearest the mean at
every corner, so a budget counts from the mean arrival at the block's registers and not from its clock pin.
``pix_in_data`` and every stream and ring output are registered next to their pins. ``pix_in_valid``, ``pix_in_sof``,
``pix_in_eol`` and ``pix_in_pass`` reach the frame state logic of ``dgs_frame_ctrl``, and ``hdr_out_ready`` the output
queue of ``dgs_apply``, before any register.

The reset pins have no port budget. Inside the block each is bounded to one period of its own domain
(``constraints/resets.sdc``), and its release passes through a synchronizer, so the ISP need not time it.

Power and IR drop
-----------------

Power is taken by the sign-off on the bench's workload run (three 512 x 80 frames, source always valid, sink always
ready), in mission mode at TT with ``clk_pix`` at the revision's period. The activity comes from a simulation without
cell delays, so glitch power is left out.

.. list-table:: Power at the workload in mW
   :header-rows: 1

   * - part
     - release-1.1, 865 MHz
     - release-1.1, 900 MHz
   * - total
     - 86.1
     - 88.0
   * - internal
     - 44.8
     - 46.5
   * - switching
     - 5.5
     - 5.7
   * - leakage
     - 1.8
     - 1.8
   * - clock network
     - 7.6
     - 7.9
   * - sequential
     - 9.6
     - 9.9
   * - combinational
     - 2.6
     - 2.7
   * - macros
     - 66.3
     - 67.4

The first four rows and the last four are two ways of dividing the total. The macros' power is what their Liberty states
plus a fixed figure for each instance from the sign-off limits (``[power.macro_mw]`` in
``signoff/aegaeon_dgs.limits.toml``). These are the specification's estimates of 3 mW for each of the eight
``fakeram_256x64`` and 2 mW for each of the five register files, 34.0 mW in all. The fixed figures appear in the macros
row but not in internal, switching or leakage. Macro power is therefore an estimate, and so is everything below that
rests on it.

The static IR drop is the sign-off's analysis at that power and at TT (0.7 V). Each net is fed with ideal supplies at
its 26 M9 pin straps, which are the feed points, so the drop between the SoC's bumps and those straps is not in the
figure. The specification allows 3% a rail for the block and the SoC grid together, and the SoC grid's drop adds to
the block's.

.. list-table:: Static IR drop at TT
   :header-rows: 1

   * - rail
     - figure
     - release-1.1, 865 MHz
     - release-1.1, 900 MHz
   * - VDD
     - drop
     - 1.29% (9.03 mV)
     - 1.32% (9.26 mV)
   * - VDD
     - share of the 3%
     - 43%
     - 44%
   * - VDD
     - left for the SoC grid
     - 1.71% (12.0 mV)
     - 1.68% (11.7 mV)
   * - VSS
     - drop
     - 1.23% (8.64 mV)
     - 1.27% (8.86 mV)
   * - VSS
     - share of the 3%
     - 41%
     - 42%
   * - VSS
     - left for the SoC grid
     - 1.77% (12.4 mV)
     - 1.73% (12.1 mV)

In both revisions the worst point on either rail is at the equivalence table's register file (``u_region_close/eqt``) in
the south-east corner, at (247.3, 16.1) um.

Resets
------

``rst_pix_n`` and ``rst_ring_n`` are active low. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain, so both may come straight from the ISP's reset controller. Each must be held low for
at least 60 ns. After ``rst_pix_n`` rises, ``pix_in_ready`` rises within four ``clk_pix`` edges. What each reset
clears is in doc/interface.rst, Resets.

Every flop is reset synchronously from its domain's synchronized reset, except the three port flops
(``pix_in_ready``, ``hdr_out_valid``, ``ring_out_valid``), which take it asynchronously. With ``test_mode`` = 1 both
synchronizers are bypassed and each reset pin drives its domain's resets directly, the port flops' asynchronous resets
included.

Test
----

The block has full scan over 16 chains, from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to 14 are clocked by
``clk_pix`` and chain 15 by ``clk_ring``. The tester drives both clocks from the same 10 ns test clock (100 MHz) in
shift and capture. The longest chain loads in 1,347 test cycles (13.47 us).

.. list-table:: Scan chains, run release-1.1
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 7
     - ``clk_pix``
     - 813 each
     - inverted
   * - 8 to 14
     - ``clk_pix``
     - 812 each
     - true
   * - 15
     - ``clk_ring``
     - 1,347
     - inverted

The chains hold 13,535 flops, which are every flop of the netlist except the four reset synchronizer stages. Both flop
types on the chains (``SDFHx1``, and ``DFFASRHQNx1`` for the three port flops) have only an inverting output (QN), so a
chain of an odd number of flops comes out inverted. The test pattern generator must take the polarity of each chain from
the netlist, or from this table for this layout. ``make scan-shift`` shifted random, all-zero and all-one data through
all 16 chains of the final netlist of both revisions, with these lengths and polarities.

The test controls work as follows:

* ``test_mode`` = 1 bypasses the reset synchronizers (Resets above).
* ``scan_en`` = 1 selects the scan input of every scan flop, and of the scan multiplexer in front of each port flop,
  and holds every clock gate open through its test enable.
* ``scan_en`` = 0 with ``test_mode`` = 1 is capture, in which the flops take their functional inputs and the clock
  gates follow their functional enables.

Both resets must be high while the chains shift. In test mode a low reset pin holds the three port flops, which sit on
chains 7 (``pix_in_ready``), 9 (``hdr_out_valid``) and 15 (``ring_out_valid``), and no data passes them.

The tester drops ``scan_en`` between the last shift edge and the capture edge. In capture mode
``constraints/capture.sdc`` therefore leaves ``scan_en`` free rather than holding it at 0, with an input delay of 40% of
the test period (4 ns) and a minimum of 0 against ``clk_pix``. With both clocks timed as the one test clock, that
budget also reaches the ``clk_ring`` flops of chain 15. Its tree to every scan flop's SE pin and every clock gate's test
enable must then settle within one test-clock period, and must not reach a flop before the preceding shift edge has
been taken. The tree is built from the placement: 464 buffers in four levels to 13,541 pins, 442.8 ps of insertion at
SS (``make scan-enable-report`` on the fix stage's database). Its worst setup slack there is +5.29 ns and its worst
hold slack +99.0 ps, so the test clock and the 4 ns budget leave room.

Open items and estimates
------------------------

* Review S5 still applies to the release-1.0 databases. Their creation numbers are not reused, so a frame that
  creates a 3,073rd region falls back with cause 1 however few labels are live. Revision 1.1 fixes it by numbering a
  region only when it becomes a tile's region (doc/design_review.rst, S5), and ``signoff/pending`` no longer lists it.
  The bench's ``numbers`` run, which covers it, passed in this run's sign-off.
* The cell count, 111,288 after synthesis at LABELS = 128, is over the plan's estimate of about 50,000
  (``signoff/pending``).
* DRC has been judged in 406 of the die's 435 windows (93.3%) on the 865 MHz revision, with 0 judged markers, over
  the sign-off's seed 0 and 22 more draws of the same routing (runs/layout_1_1_04.rst). The other 29 windows, which
  the 13 draws left of the plan would reach, have not been drawn. The 900 MHz revision has only seed 0's 87 windows,
  with 0 judged markers. Markers in the 17 to 19 rules that stock blocks also break are not judged.
* Some nets of the netlist are named after a source line (Yosys names the product terms of ``rtl/dgs_blend_pixel.v``
  by file and line, such as ``dgs_blend_pixel.v:125``). The names are legal and hold no directory.
* The SRAM and register-file macros have only typical timing views. They are used at every corner with a 10% derate
  instead of the cells' 5% (``constraints/clocks.sdc``), and the block's Liberty models carry the same arcs, so every
  path through a macro is an estimate. The signed-off slack of paths launched by a macro rests on this 1.1 times the
  typical clock-to-output, not on the 1.5 times of the plan's stage budget, which would take up to about 87 ps more
  (0.4 times the views' 218 ps). Macro power is an estimate (Power above), and so is the IR drop.

