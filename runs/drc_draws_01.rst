drc-draws-01: further DRC windows on both final databases
=========================================================

The drc check cuts the die into 435 windows (29 x 15, about 9.9 x 9.7 um) and runs the kit's deck on 87 of them.
``--seed N`` draws another 87. The draws were run with ``signoff run CONFIG --only drc --seed N -j 4`` (or ``-j 5``)
on clean-01's GDS (``signoff/aegaeon_dgs.toml``) and on eco-900-01's (``signoff/aegaeon_dgs_eco.toml``), each with
its own output folder. The release run rebuilt both databases; its final DEFs equal clean-01's and eco-900-01's
apart from the names of nets that carry the checkout's path (release_1_0.rst), so the windows checked here hold
the same geometry.

Every draw passed, 28 besides the two sign-off runs' own: ``PASS drc 3 of 3 items passed`` (GDS wires, GDS cells,
deck), 0 judged markers. Only the
markers of the 17 rules that stock blocks break too were found, and those are not judged.

.. list-table::
   :header-rows: 1

   * - database
     - seeds drawn
     - distinct windows checked
   * - clean-01 (865 MHz)
     - 0 (sign-off run), 1 to 10, 180, 1142, 1799, 610
     - 341 of 435 (78.4%)
   * - eco-900-01 (900 MHz)
     - 0 (sign-off run), 1 to 10, 180, 1142, 1799, 610
     - 341 of 435 (78.4%), the same windows

The windows of each draw were read from the window files that the check leaves in its folder
(``scripts/drc_windows.py`` names each by its column and row, and counts the distinct ones over several folders).
Each draw took 11 to 30 minutes on 4 or 5 threads, beside other runs. The windows not drawn are listed in
each count's output; 94 remain.

Why 90% was not reached
-----------------------

Seeds 1 to 4 added 62, 50, 23 and 16 new windows, where uniform draws would add about 70, 56, 45 and 36. The check's draw is weighted by the signal wires in each window: windows over the macros' interiors and
along the die's edges, which hold few signal wires, have about 1% of the weight of a window in the cell area and are
seldom drawn. The windows not yet checked are almost all of that kind (the macro band in the south and the west and
east edge columns).

The draw depends only on the design's name, the seed and the wires, so the windows of any seed can be known before it
runs. We computed them for seeds 11 to 2010 with the check's own ranking on its routing dump (for seeds 0 to 2 the
computed windows equal those drawn) and chose seeds greedily for new windows: 180, 1142, 1799 and 610 came first
and were run (12, 10, 10 and 7 new windows). Reaching 90% (392 windows) on each database needs 13 more draws on each,
in this order: 54, 1732, 97, 1940, 415, 1347, 1444, 1843, 45, 60, 105, 187 and 293 (about 26 draws of 15 minutes on
4 threads). They were run in drc-draws-02, which took each database to 394 windows (90.6%).
