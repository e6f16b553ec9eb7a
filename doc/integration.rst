Integration notes
=================

Aegaeon-DGS is delivered as one hard block, ``aegaeon_dgs``, with its GDS, LEF, Liberty, netlist, SPEF and SDC. There
are two copies in the ISP, one per HDR pipe, each with its own register ring address (its position on the ring).

Placement in the ISP
--------------------

The block sits in the ISP's corner beside the DRAM arbiter. Its north edge faces the pixel spine and carries all 233
stream pins in the stream switch's order (doc/interface.rst, Pin order), so the switch's wires run straight down into
the block without crossing. The west edge carries the clocks, resets, the register ring and scan. The south and east
edges have no pins and can abut the arbiter.

Clocks and resets
-----------------

``clk_pix`` (865 MHz, 900 MHz after the timing ECO) and ``clk_ring`` (100 MHz) are asynchronous to each other, and
every path between them inside the block goes through a synchronizer. Both clocks enter on the west edge. The block's
trees are built to its own registers and macros, and the clock insertion delay at the pins is reported with each
release so that the ISP's tree can balance to it.

Both resets are asserted asynchronously and released through synchronizers inside, so they may come straight from the
ISP's reset controller. Each must stay low for at least 60 ns.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - inside the block
   * - ``pix_in_*``
     - 40% of the ``clk_pix`` period before the pin
     - 60%, registered next to the pin
   * - ``hdr_out_*``
     - 45% of the period after the pin
     - 55%, registered next to the pin (``hdr_out_ready`` too)
   * - ``ring_*``
     - 5 ns of the 10 ns ring period
     - 5 ns
   * - ``scan_*``, ``test_mode``
     - 40% of the 10 ns test period
     - 60%

Every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with 5 fF. The budgets count from
the mean arrival of the clock at the block's registers.

Power
-----

The block's supply pins are the VDD and VSS straps on M9. Its own static drop must stay within its share of the 3%
limit of each rail, because the drops of the block and the ISP's grid add. The macro powers used for the drop are
the specification's estimates: 3 mW for each single-port and 2 mW for each two-port macro, 34 mW in all.

Test
----

``test_mode`` = 1 bypasses the reset synchronizers, and ``scan_en`` = 1 shifts 16 chains from ``scan_in`` to
``scan_out``: chains 0 to 14 are clocked by ``clk_pix`` and chain 15 by ``clk_ring``, both at 10 ns in test. The scan
flops invert, so each chain's output is its input inverted an odd or even number of times, as the chain list in the
release states. Clock gates are held open by ``scan_en``.

Both resets must be high while the chains shift. In test mode the reset pins drive the asynchronous resets of the
three port flops directly, and those flops sit on chains 0, 1 and 15, so a low reset holds three stages of the
chains. With the chains of the current layout (chain 0 of 796 flops, chains 1 to 14 of 795, chain 15 of 954), chains
0 and 15 come out true and chains 1 to 14 inverted; ``make scan-shift`` shows this on the final netlist.
