cts-grt-03 and cts-grt-04: clock trees that keep the register depth
===================================================================

Both runs start from the same placement of 459ba12's RTL and scripts (cbbf4b4's RTL, 110,110 cells after synthesis)
and differ only in the post-tree hook. The flow SDC now has a setup false path from ``scan_en`` and ``test_mode`` (no
sign-off mode has such paths, see the reason in ``flow/flow.sdc``), and global routing keeps clock nets on M4 to M7.
Tree 3 is tree 1 of cts-grt-01 with the macro clock pins still hung on the nearest register leaf. Tree 4 gives each
macro a BUFx12f of its own, fed from the net that drives that leaf's buffer, and splits a register leaf whose pins pass
60 ps at the slow corner into two buffers fed from the same net. Neither adds a buffer stage.

.. list-table::
   :header-rows: 1

   * - figure
     - tree 3, after the tree
     - tree 3, global route
     - tree 4, after the tree
     - tree 4, global route
   * - setup WNS / TNS, slow
     - +2.4 / 0 ps
     - -0.0 / 0 ps (1 endpoint)
     - +3.1 / 0 ps
     - +0.1 / 0 ps
   * - hold WNS, slow / fast
     - +18.2 / +10.0 ps
     - +19.1 / +9.8 ps
     - +19.3 / +10.0 ps
     - +20.4 / +10.0 ps
   * - hold buffers added
     - 3,936
     -
     - 3,535
     -
   * - clock tree input pins over 60 ps, slow (worst)
     - 319 (148 ps)
     - 399 (152 ps)
     - 242 (116 ps)
     - 330 (136 ps)
   * - worst pin
     - tile-map bank 0 clock
     - tile-map bank 0 clock
     - ``clkbuf_leaf_47_clk_pix_regs/A``
     - ``clkbuf_leaf_47_clk_pix_regs/A``
   * - global route overflow
     -
     - 0 (16.6% of resources)
     -
     - 0 (16.6%)

From the flow's report after global route, tree 4::

    slow     0.1 setup    20.4 hold     fast   242.6 setup    10.0 hold
    slow   max  0.1  u_normalize/product_raw[49]/QN -> u_normalize/n_medium_sum[13]/D
    slow   max  1.7  u_normalize/n_l[1]/QN -> u_mask/k_flag/D
    clk_pix   slow  13013 pins  max_slew 135.8 ps  330 over 60 ps  clkbuf_leaf_47_clk_pix_regs/A

Diagnosis. The false path removed the test-port failures of cts-grt-01, and setup now meets at global route. In tree 3
the tile-map banks 0 and 1 hang on a leaf whose buffer is 48 um and 26 um away, and that leaf net reaches 142 ps at its
register pins as well. With the macros on their own buffers (tree 4) the worst pins are the inputs of leaf buffers on
the third level of the ungated register tree (``clknet_3_*_clk_pix_regs``, 9 to 13 buffer loads each, 74 to 107 ps at
the typical corner with placement parasitics). The registers' own clock pins are within the limit except for a few
on sparse level-5 leaves of ``gclk_one``. Which of these pins sign-off counts against the 60 ps limit is read from its
report after routing.

A first version of the split step (cts-grt-02's, with a second stage on every split) was tried again with a slew
target of 55 ps. On the port net and the root of each gated clock, where every load was slow, it built chains of four
single-load buffers (60 ps of added insertion) and left 75 hold endpoints unrepaired (-72.8 ps slow, -54.8 ps fast).
It was dropped.

Next. Detailed routing of tree 4. Where sign-off fails the clock slew on the branch nets, the third level of the
register tree needs a smaller fanout or a stronger branch driver.

Run times: tree 4 8:01 on 8 threads (2.6 GB), its global route 12:04 on 10 threads (3.8 GB).
