Runs
====

Every run that decided something, newest last. Timing is setup at the slow corner (SS, 0.63 V, 100 C in the
kit's SS Liberty) with ideal clocks and placement parasitics, 5% derate and 35 ps uncertainty, against the
``clk_pix`` period given. Hold, overflow and DRC are reached only after routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS at 1,156 ps
     - TNS at 1,156 ps
     - WNS at 1,111 ps
     - hold
     - overflow
     - DRC
     - cells (synthesis)
     - core area
     - record
   * - place-01
     - c727b23 and the fix of f8eeff8, LABELS = 256
     - detailed placement
     - -77.6 ps
     - -824 ps
     - not run
     - not reached
     - not reached
     - not reached
     - 125,651
     - 43,537 um2 (54.1%)
     - place_01_labels256.rst
   * - place-02
     - db7b791, LABELS = 128
     - detailed placement
     - -30.7 ps
     - -232 ps
     - -75.7 ps
     - not reached
     - not reached
     - not reached
     - 111,303
     - 39,987 um2 (54.2%)
     - place_02_labels128.rst
   * - place-03
     - 8106ee3, LABELS = 128
     - detailed placement
     - +1.4 ps
     - 0 ps
     - -43.6 ps
     - not reached
     - not reached
     - not reached
     - 109,899
     - 39,675 um2 (54.2%)
     - place_03_accumulator.rst
   * - place-04
     - cbbf4b4, LABELS = 128
     - detailed placement
     - +10.7 ps
     - 0 ps
     - -34.3 ps
     - not reached
     - not reached
     - not reached
     - 110,110
     - 39,766 um2 (54.1%)
     - place_04_mask.rst
   * - cts-grt-01
     - db7b791 (the place-02 database)
     - global route, tree 1
     - -25.9 ps (-2.8 ps without paths from ``scan_en`` and ``test_mode``)
     - -2,827 ps
     - not run
     - +8.8 ps fast, +17.3 ps slow
     - 0
     - not reached
     - 111,303
     - 39,987 um2 (55% after the tree)
     - cts_grt_01.rst
   * - cts-grt-02
     - db7b791 (the place-02 database)
     - global route, tree 2
     - -98.1 ps (-71.8 ps without the test ports)
     - -80,740 ps
     - not run
     - +10.0 ps fast, +12.9 ps slow
     - 0
     - not reached
     - 111,303
     - 39,987 um2
     - cts_grt_01.rst
   * - cts-grt-03
     - cbbf4b4 (placed with 459ba12's scripts)
     - global route, tree 3
     - -0.0 ps (1 endpoint)
     - 0 ps
     - not run
     - +9.8 ps fast, +19.1 ps slow
     - 0
     - not reached
     - 110,110
     - 39,766 um2
     - cts_grt_03.rst
   * - cts-grt-04
     - cbbf4b4 (placed with 459ba12's scripts)
     - global route, tree 4
     - +0.1 ps
     - 0 ps
     - not run
     - +10.0 ps fast, +20.4 ps slow
     - 0
     - not reached
     - 110,110
     - 39,766 um2
     - cts_grt_03.rst
