Runs
====

Every flow run that decided something, failed ones too. Setup is at SS and hold at FF, with 5% OCV,
10% on the typical-only SRAM model and 35/8 ps uncertainty; before the clock tree, clocks are ideal,
and every figure is an estimate. Overflow is the global
router's estimate on the placed database. No run has reached detailed routing, so there is no DRC
count yet.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - :doc:`bank_place`
     - detailed placement
     - +46.7
     - 0
     - -9.2 at FF (ideal clocks)
     - 0
     - not routed
     - 4,271 um2 cells and macros, 53% of the core
   * - :doc:`top_place_1`
     - detailed placement
     - -516.1 (-1663.2 before repair)
     - -3,232
     - not run
     - 0
     - not routed
     - 5,560 um2 of the top's cells, banks as abstracts
   * - :doc:`top_place_2`
     - detailed placement
     - -386.6 (-1035.2 before repair)
     - -6,243
     - not run
     - 0
     - not routed
     - 32,752 top cells at synthesis, banks as abstracts
   * - :doc:`top_place_3`
     - detailed placement
     - -82.6 (-852.1 before repair)
     - -1,434
     - not run
     - not read
     - not routed
     - banks as abstracts
