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
   * - place_3
     - 96a3545 (RTL), repair script on the placement under development
     - detailed placement
     - -0.102
     - -0.2
     -
     -
     -
     - 66,514 cells, 1.074 mm2, die 2,100 um
     - placement_3.rst
   * - route_1
     - 96a3545 (RTL), flow between 70c512f and 781db18
     - full sign-off
     - -0.861
     - -3.157
     - -0.100
     - 0
     - 0 (router)
     - 71,916 cells, 1.226 mm2, die 2,100 um
     - route_1.rst
   * - place_4
     - e2fb23c (CI of 47a9d2b gives the same figures)
     - detailed placement, congestion route
     - +0.189
     - 0
     -
     - 0
     -
     - 66,583 cells, 1.0755 mm2, 56.3%
     - route_2.rst
   * - route_2
     - e2fb23c
     - full sign-off
     - -0.720
     - -2.163
     - -0.066 (shift, fast)
     - 0
     - 0 (sign-off DRC)
     - 73,647 cells, 1.254 mm2, die 2,100 um
     - route_2.rst

   * - route_3
     - 00d88cc
     - full sign-off
     - -0.489
     - -11.03
     - +0.039 (shift, fast)
     - 0
     - 0 (sign-off DRC)
     - 73,017 cells, 1.243 mm2, die 2,100 um
     - route_3.rst
   * - route_4
     - c33eda6
     - full sign-off
     - -2.373
     - -10.81
     - met
     - 0
     - 0 (sign-off DRC)
     - 72,132 cells, 1.238 mm2, die 2,100 um
     - route_4.rst
   * - closure_2
     - route of 00d88cc, closure stage before 873ae52
     - closure, sign-off timing, electrical, clocks, antenna, routing, DRC
     - +0.013
     - 0
     - +0.077
     - 0
     - 0 (sign-off DRC)
     - 116,707 decap cells placed
     - correlation.rst

   * - route_5
     - 873ae52 (placement of route_4)
     - full sign-off of the base, I/O revision routed and signed off without DRC
     - -0.351
     - -0.447
     - +0.083
     - 0
     - 0 (sign-off DRC)
     - 72,455 cells, 1.249 mm2, 116,350 decap cells
     - route_5.rst
   * - closure_round_2
     - 3c35c1d (on route_5's closure database)
     - second closure round, routed
     - +0.082
     - 0
     - +0.083
     - 0
     - 0 (router)
     - 72,456 cells
     - closure_round_2.rst
   * - route_6
     - 5f76beb (base), f3dc081 (I/O revision)
     - full sign-off of both revisions from a clean clone; base SIGNOFF PASS
     - +0.082
     - 0
     - +0.084
     - 0
     - 0 (sign-off DRC)
     - 72,458 cells, 1.249 mm2, 116,348 decap cells
     - route_6.rst
   * - route_7
     - 14bb122 (v1.0)
     - one uninterrupted full sign-off of both revisions from a clean clone; SIGNOFF PASS on both
     - +0.082
     - 0
     - +0.084
     - 0
     - 0 (sign-off DRC)
     - equal to route_6 (databases byte-identical)
     - route_7.rst
   * - lanes2_synth
     - 63bc4d9
     - synthesis of the two-lane derivative
     -
     -
     -
     -
     -
     - 154,522 cells, 75,992 without buffers
     - sizing.rst, lanes2_placement.rst
   * - lanes2_place_1
     - 49719f2 flow with the derivative's design description (trial)
     - detailed placement, die 2,260 um
     - -0.494
     - -1.248
     -
     -
     -
     - 88,104 cells, 1.4335 mm2; fixed the outline at 2,250 um
     - lanes2_placement.rst
   * - lanes2_place_2
     - 63bc4d9
     - detailed placement, die 2,250 um, read-port logic in the middle band
     - +0.149
     - 0
     -
     -
     -
     - 88,003 cells, 1.4316 mm2, 56.05%
     - lanes2_placement.rst
   * - route_8
     - 63bc4d9
     - full sign-off of both revisions of release 1.0 after the derivative's flow changes; SIGNOFF PASS on both
     - +0.082
     - 0
     - +0.084
     - 0
     - 0 (sign-off DRC)
     - equal to route_7 (databases byte-identical, GDS equal)
     - route_8.rst
   * - lanes2_route_1
     - 63bc4d9 (flow), 34cd21f (one closure round)
     - first full pass of the derivative: one closure round, GDS, views, sign-off; SIGNOFF FAIL on slack alone
     - -1.111
     - -12.13
     - +0.066
     - 0
     - 0 (sign-off DRC)
     - 1.688 mm2 of cells, die 2,250 um, 131,706 decap cells
     - lanes2_route_1.rst
   * - route_9
     - a5f30fe
     - rebuild of both revisions of release 1.0 to their views after the derivative's closure changes
     -
     -
     -
     - 0
     -
     - equal to route_8 (databases byte-identical, GDS equal)
     - route_9.rst
   * - lanes2_route_2
     - a5f30fe (RTL, flow to route), 0fbdfe2 (closure, sign-off)
     - second full pass of the derivative: own accumulator and delay line, Metal5 estimate, one closure round; SIGNOFF PASS
     - +0.339
     - 0
     - +0.098
     - 0
     - 0 (sign-off DRC)
     - 96,353 cells, 1.690 mm2, die 2,250 um, 131,625 decap cells
     - lanes2_route_2.rst
   * - route_10
     - d58a18b (release 1.1)
     - one full sign-off of all three levels from a clean clone with --release; SIGNOFF PASS on each
     - +0.082 base, +0.339 derivative
     - 0
     - +0.084 base, +0.098 derivative
     - 0
     - 0 (sign-off DRC)
     - equal to route_8 (both revisions) and to lanes2_route_2 (derivative): databases byte-identical, GDS equal
     - route_10.rst
   * - power_trials
     - a3d692c (route_10's placements)
     - clock tree synthesis and global route of the sized tree, base and derivative
     - -0.219 base (global route estimate)
     - -0.706
     - +0.108 base
     - 0
     -
     - ungated clock buffers 17.2 mW against 34.6 (estimate at CTS)
     - power_2.rst
   * - route_11
     - a3d692c
     - sized tree without new gates; base to its final database, derivative to closure; stopped for route_12
     - +0.054 base (closure)
     - 0
     - +0.078 base
     - 0
     - 0
     - base 54.09 mW (sign-off power alone)
     - route_11.rst
   * - route_12
     - 879715f
     - sized tree and new gates, --record; SIGNOFF PASS base and I/O revision; derivative stopped in global route
     - +0.125 base
     - 0
     - +0.055 base
     - 0 base, 14 derivative
     - 0 (sign-off DRC)
     - base 70,344 cells, 49.69 mW
     - route_12.rst
   * - route_13
     - 3f3670b
     - register port and stop mends, base and I/O revision, --record; SIGNOFF PASS both
     - +0.052 base
     - 0
     - +0.067 base
     - 0
     - 0 (sign-off DRC)
     - base 70,420 cells, 49.36 mW
     - route_13.rst
   * - route_14
     - 5e6683f
     - diodes at the SRAM pins, base and I/O revision, --record; SIGNOFF PASS both; GDS antenna check
     - +0.116 base
     - 0
     - +0.067 base
     - 0
     - 0 (sign-off DRC)
     - base 74,059 cells, 49.49 mW
     - route_14.rst

``runs/signoff.csv`` holds the main figures of route_14 for the base and the
I/O revision, and of lanes2_route_2 for the derivative. Before route_14 it
held route_13's for both revisions, before route_13 route_12's, and before
route_12 route_6's; route_7 wrote those rows again
byte-identical, and route_10's release runs passed record against the file
for all three levels. It is written by
``signoff run --record`` on each configuration and is not edited by hand.
