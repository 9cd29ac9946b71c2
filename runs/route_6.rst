Route 6: both revisions from a clean clone, the base signed off
===============================================================

``make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``5f76beb``, from synthesis on. New against route 5:

* the closure stage runs in three rounds, each on the extraction of what the
  round before routed (``runs/closure_round_2.rst``);
* fill and decap come out before a round legalizes its changed cells;
* data nets above 8 loads are split by the closure stage;
* both sign-off configurations include one file for the macros, the scan
  ports and the crossings.

Base revision
-------------

Synthesis, placement, the clock tree and routing came out equal to route 5
(65,658 placed cells, WNS +0.177 ns placed and -0.816 ns routed), so the
flow is repeatable at eight threads.

=====================  =========  ==========  ==========  ==========
stage                  cells      WNS (ns)    hold slow   hold fast
=====================  =========  ==========  ==========  ==========
placement              65,658     +0.177
clock tree             70,165     +0.077      +0.031      +0.030
routing                72,383     -0.816      +0.190      +0.085
closure round 1        72,458     -0.391      +0.191      +0.084
closure round 2        72,458     +0.082      +0.191      +0.084
closure round 3        72,458     +0.082      +0.191      +0.084
sign-off               72,458     +0.082      +0.191      +0.084
=====================  =========  ==========  ==========  ==========

Round 1 repaired 5 setup endpoints, 4 slew and 14 capacitance misses and
the one net with fanout 9, and the route of its new buffers took the window
adder back to -0.391 ns, as in route 5. Round 2 found three endpoints on the
extracted wires and closed them by one resize. Round 3 found nothing and
kept its input::

   CLOSURE cells_added 75            (round 1, 26 of them antenna diodes)
   CLOSURE cells_resized 6           (round 1)
   CLOSURE nets_rerouted 117         (round 1)
   CLOSURE after_setup_wns_slow_ns -0.391
   CLOSURE resized u_synthesis.point_real\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
   CLOSURE nets_rerouted 6           (round 2)
   CLOSURE after_setup_wns_slow_ns 0.082
   CLOSURE cells_changed_by_repair 0 (round 3)

Sign-off of ``signoff/ttdbf.toml``: ``SIGNOFF PASS ttdbf: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record``. Lock was not
applicable because the clone stands where the limits' source cannot be
found; the lock check passes in the project's own checkout, and it passed in
the release run (below). Main figures:

===============================  ==================
figure                           route 6
===============================  ==================
setup slack, slow corner         +0.082 ns
hold slack, fast corner          +0.084 ns
clock-pin slew, typical          79 ps
clock skew (sign-off)            0.392 ns
port register skew               0.128 ns
power at the workload            72.2 mW
static IR drop                   0.19% (2.3 mV)
DRC, LVS, antennas               clean
placed cells (no fill, decap)    72,458
===============================  ==================

The project's scripts all passed in the same run: the clock report at three
corners and its fault run, the scan shift simulation through the eight
chains of the routed netlist and its fault run, the four-state simulation,
the floorplan check and its fault run, and the view check and its fault run.
``runs/signoff.csv`` is this run's record.

I/O ECO revision
----------------

The revision stopped in this run in its detailed route::

   [ERROR DRT-0106] Component pin DECAP_ECO_0_373/A not found.

Its legalization had failed once among locked and decap cells, so the
script cleared decap cells over a wider window with ``dbInst_destroy`` and
legalized again. After the filler placement that followed, one pin of the
logic cell ``_105805_`` (``sg13g2_nor2_1``) on net ``net12214`` was reported
on the new fill cell ``DECAP_ECO_0_373``. A session that stopped at each step
showed every net pin on a live instance up to the filler placement, and the
wrong instance right after it. The script now takes every decap and fill
cell out with ``remove_fillers``, legalizes once and fills the rows again,
as the closure rounds do. It legalized on the first pass and routed.
``make -k eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` was then run in the
same clone at commit ``f3dc081``, on the base database above.

The second attempt legalized on its first pass and routed without violation::

   ECO locked_cells 72419 free_cells 39
   ECO decap_cells_before 116348 after 116344
   ECO cells_start 72468 cells_added 0 cells_removed 0 cells_resized 2 cells_moved 37
   ECO nets_rerouted 1085 of which 80 were touched by the ECO
   ECO route_drc_count 0

Sign-off of ``signoff/ttdbf_eco.toml``: ``SIGNOFF PASS ttdbf_eco: 29 passed;
not applicable: lock, rebuilt, levels, faults, record``. Setup +0.210 ns with
the 3.9 and 4.7 ns budgets, hold +0.083 ns, frozen kept all four kinds, and
DRC, LVS and antennas are clean. Sign-off counts 0 cells added, 0 removed, 2
resized and 38 moved (0.055% of 72,458), and 559 nets rerouted. The 38th
moved cell is ``_115448_``, which was also resized and is counted in both. The
project's check of the revision and its fault run passed, as did the view
check of its views. ``runs/signoff.csv`` holds both revisions' figures from
this run.

Not run in route_6: one uninterrupted ``make -k -j2 signoff`` of both
revisions at the final commit. The base went through in one command, and the
I/O revision was run again with ``make -k eco-signoff`` after its fix.

Release
-------

``signoff run --release`` on both configurations at commit ``3b1eb3c``, in a
checkout beside the limits' source and on route_6's databases, gave
``SIGNOFF PASS ttdbf: 30 passed`` and ``SIGNOFF PASS ttdbf_eco: 31 passed``,
with lock and record passing on both.
