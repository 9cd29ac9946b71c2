Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner with 5% OCV and 0.261 ns uncertainty; hold, overflow and DRC are empty
until the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth_2lanes
     - cd5c89e
     - synthesis
     -
     -
     -
     -
     -
     - 127,650 cells, 61,900 without buffers
     - sizing.rst
   * - synth_1lane
     - df6ce56
     - synthesis
     -
     -
     -
     -
     -
     - 96,440 cells, 47,129 without buffers
     - sizing.rst
   * - place_2lanes
     - cd5c89e
     - detailed placement
     - -10.33
     - -8,932
     -
     - 24% of tiles (placer estimate)
     -
     - 84,925 cells, 1.388 mm2, die 2,230 um, 56%
     - placement_1.rst
   * - place_1lane
     - 65c4c1c (floorplan of 6cee100)
     - detailed placement, congestion route
     - -9.68
     - -1,775
     -
     - GRT-0115 congestion; 28% of tiles (placer estimate)
     -
     - 63,517 cells, 1.019 mm2, die 2,060 um, 57%
     - placement_2.rst
