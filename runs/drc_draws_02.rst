drc-draws-02: DRC windows to 90% of the die on both final databases
===================================================================

drc-draws-01 left 94 of the die's 435 windows without a DRC draw. The check draws 87 windows a run, weighted by the
signal wires in each, and the draw depends only on the design's name, the seed and the wires. drc-draws-01 computed
the windows of seeds 11 to 2010 from the check's ranking and chose seeds greedily for new windows. The 13 seeds that
it listed were run here on each database with ``signoff run CONFIG --only drc --seed N -j 4``, each with its own
output folder, on clean-01's GDS (``signoff/aegaeon_dgs.toml``) and eco-900-01's (``signoff/aegaeon_dgs_eco.toml``).
``strmcmp -np`` finds these two GDS files equal in geometry to release-1.0's (attempt 5), for the fix stage and the
ECO alike. The two files differ from them only in properties that carry the checkout's path.

Result
------

Every draw passed: ``PASS  drc  3 of 3 items passed`` (GDS wires, GDS cells, deck), with 0 judged markers. The deck's
markers lay in 16 to 18 rules that stock blocks break too (51,171 to 54,545 a draw), which the check does not judge.
Each database now has 394 of 435 windows drawn (90.6%), and the same windows on both.

.. list-table::
   :header-rows: 1

   * - seed
     - new windows (each database)
     - windows so far
   * - 0 to 10, 180, 1142, 1799, 610 (drc-draws-01)
     - 341
     - 341 (78.4%)
   * - 54
     - 6
     - 347
   * - 1732
     - 6
     - 353
   * - 97
     - 5
     - 358
   * - 1940
     - 5
     - 363
   * - 415
     - 4
     - 367
   * - 1347
     - 4
     - 371
   * - 1444
     - 4
     - 375
   * - 1843
     - 4
     - 379
   * - 45
     - 3
     - 382
   * - 60
     - 3
     - 385
   * - 105
     - 3
     - 388
   * - 187
     - 3
     - 391
   * - 293
     - 3
     - 394 (90.6%)

The counts come from ``scripts/drc_windows.py`` over the sign-off run's DRC folder and the 27 draws of each
database, in the order above. For each of the 13 seeds, the 87 windows drawn on the base database equal those
computed beforehand from the check's ranking (drc-draws-01).

Windows not drawn
-----------------

The 41 windows left (column from the west, row from the south, each about 9.9 x 9.7 um) are the same on both
databases:

* 29 in rows 0 to 5, over the SRAM band along the south edge and the register files in the south-east corner
  (for example column 2, rows 2 to 4, and column 28, rows 0 to 3). They hold the macros' interiors and little
  signal wiring.
* 5 at the west edge in rows 11 to 13 (columns 0 and 1), beside the ring and clock pins.
* 7 at the east and north-east edges (column 28, rows 8, 9 and 14; columns 22, 23, 26 and 27 in rows 13 and 14).

Their low weight makes them rare in any draw. The deck has not run on them.

What went wrong
---------------

The draws ran beside release-1.0 (attempt 5). They were niced and kept to one at a time while that run routed or
ran its fix stage, and a watchdog stopped the newest draw when free memory fell under 5 GB. It stopped three draws
(base 1347 and 1843, ECO 1444), which were run again. Each draw left about 1.3 GB (a copy of the layout, the routing
dump and the window files). When the disk filled, base seeds 105 and 187 and ECO seed 105 ended with ``ERROR drc 2 of
3 items passed`` and the rest of the queue did not start. The layout copies of finished draws were deleted, and
those seven draws were run again and passed. Each draw took 13 to 15 minutes on 4 threads, and 36 minutes beside
detailed routing.
