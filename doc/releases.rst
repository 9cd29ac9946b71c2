Orrville-TTDBF releases
=======================

The block is the receive beamformer of one sonar stave chip, built in IHP
SG13G2 at 115 MHz. It is delivered at three levels:

* the base ``ttdbf``, with one read lane, for the current top floorplan;
* its I/O revision ``ttdbf_eco``, which an ECO script makes on the base's
  routed database for the top floorplan that moves the beam packetizer
  north;
* the two-lane derivative ``ttdbf_lanes2``, at twice the rate on a larger
  die.

Release 1.0 holds the base and the I/O revision. Release 1.1 adds the
derivative, and release 1.2 is the same three levels at lower power. Each
figure below names the run that made it, and ``runs/README.rst`` lists the
runs with their commits. Timing figures are the sign-off command's, on
extracted parasitics with 5% OCV.

Release 1.0
-----------

Base revision
~~~~~~~~~~~~~

The RTL is frozen at commit ``96a3545``. The outline is a 2,100 um square
(56.2% from the placed cell area, derived in ``doc/plan.rst``), and the
limits hold it as a goal on the die area.

We built and signed off the base revision in route_6, from a clean clone of
commit ``5f76beb``. ``signoff run signoff/ttdbf.toml`` gave SIGNOFF PASS, and
every project script passed in the same run.

.. list-table::
   :header-rows: 1
   :widths: 18 30 37 15

   * - target
     - specification
     - base, measured
     - run
   * - clock
     - 115 MHz, setup at the slow corner, 5% OCV, 0.261 ns uncertainty
     - met, WNS +0.082 ns
     - route_6
   * - hold
     - slow and fast corners, 50 ps uncertainty
     - met in both modes, worst +0.084 ns (fast corner)
     - route_6
   * - element stream budget
     - 3.1 ns in and out
     - met
     - route_6
   * - beam stream budget
     - 3.5 ns in and out
     - met
     - route_6
   * - register port budget
     - 16 ns in and out
     - met
     - route_6
   * - clock tree
     - clock-pin slew 150 ps at typical, port register skew, fanout 8
     - met: slew 79 ps, port register skew 0.128 ns, fanout at most 8
     - route_6
   * - rate
     - one sample per element every 512 / lanes cycles
     - 512 cycles at one lane
     - bench:workload, route_6
   * - longest reg_ack wait
     - 12 clk_reg cycles
     - 6 cycles
     - bench:swap, route_6
   * - cells
     - about 32,000 placed
     - 65,658 placed, 57,123 without buffers; 72,458 routed without fill
       and decap
     - route_6
   * - utilization
     - 56% at RTL freeze
     - 56.0% placed at 2,100 um
     - route_6 (placement)
   * - static IR drop
     - 3% per rail
     - 0.19% (2.3 mV, static, ideal supplies at the TopMetal1 pins), 72.2 mW
       at the workload
     - route_6
   * - layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - met (sign-off routing and grid checks)
     - route_6
   * - DRC, LVS
     - no violation
     - DRC clean (density not checked, SRAM insides are the kit's), LVS
       clean
     - route_6

What release 1.0 closed in the base:

* Specification with exact arithmetic (``doc/plan.rst``), interface
  specification (``doc/interface.rst``) and the review table with R1 to R10
  and the cases S1 to S5 (``doc/design_review.rst``).
* Bit-exact reference model with 23 unit tests (``model/``).
* Full RTL of every unit at one lane and a top-level testbench of 12 runs
  written from the specification. Coverage is 99.5% of lines and 98.5% of
  branches. Mutants pass, with two survivors that cannot be told apart at
  the ports under the specification's rules: the FFT's first-stage delay
  flag without reset and the bridge request guard.
* Synthesis keeps every register under its own name, so sign-off's rtl check
  pairs every register of the routed netlist with the RTL.
* Floorplan from the outline: delay-line columns, pin channels with their
  read registers, middle and north bands, steering table and history SRAM on
  the core edge, the beam output registers in the north-east corner for the
  I/O revision, and the register-port pins clear of the steering table's pin
  channel. There is no global-route overflow and no detailed-route
  violation.
* Clock tree: clock-pin slew 79 ps at the typical corner, gated trees rebuilt
  by sink groups, every clock net at most 8 loads, SRAM clock offset inside
  its window at every corner, port register skew within the limit
  (``make clock-report``, ``runs/route_6.rst``).
* The flow's timing after routing equals sign-off's on the 20 worst
  endpoints of each mode and corner (``runs/correlation.rst``), with
  extraction per corner at max and min RC and hold repair in both modes.
* Closure on the routed database (``make closure``, ``flow/closure.tcl``)
  takes three rounds, each repairing setup, hold, slew, capacitance and
  fanout on the extraction of what the round before routed. Decap cells
  (116,348) are placed before each detailed route, and each round ends on a
  clean antenna check. In route_6 the first round added 75 cells (26 antenna
  diodes), resized 6 and rerouted 117 nets, and its new wires left -0.391 ns
  on the synthesis bank's window adder. The second round resized that path's
  start flop and closed it (+0.082 ns). The third found nothing to repair.
* The eight delay lines' write data comes from one register per bit,
  because the RTL has one write pipeline. Its tree meets setup by 4.2 ns or
  more, hold by 0.30 ns or more at the fast corner, and slew and fanout at
  every macro (``runs/correlation.rst``), so no copy per column is kept.
* Hand-off views of both revisions with their check (``make views``,
  ``make eco-views``, ``make view-check``) and the integration notes
  (``doc/integration.rst``).
* The project's own scripts, each seen to fail on a broken input: scan shift
  simulation through every chain of the routed netlist, four-state Icarus
  simulation, clock report, floorplan and scan check, view check and the I/O
  revision's check.

The cell count stayed open: 65,658 placed against the estimate of 32,000 at
the nearest lane count. The limits' cell bar of 64,000 is twice the
estimate, a ceiling for what synthesis settings move in a count
(``doc/plan.rst``, two-lane derivative). The sign-off size check passes
under it for both levels.

I/O revision
~~~~~~~~~~~~

The second revision serves the top floorplan that moves the beam packetizer
north. Its 37 beam pins stand at the east end of the north edge on Metal2,
each within one Metal2 track (0.24 um at most) of its distance from the
north-east corner in the base. The element and beam stream budgets tighten
to 3.9 and 4.7 ns (``doc/interface.rst``,
``constraints/ttdbf_eco_func.sdc``).

``make eco`` takes the base's final database and moves the pins and their
port buffers. It repairs timing on data cells only, with flops, clock gates,
macros and the clock tree held, takes decap and fill out, legalizes with
every unchanged cell locked, fills the rows again and routes the touched
nets again (``flow/eco.tcl``). The database and GDS go to
``$(BUILD_DIR)/eco``, and the base is left as make built it. The revision
changes no RTL and no test, so it has no patch folder (``eco/``).

``make eco-signoff`` runs ``signoff/ttdbf_eco.toml`` and ``make check-eco``
with its fault run. The configuration has the base's limits, its own SDC, a
``[frozen]`` table (ports, logic, clock tree, outline) and a goal on the
share of changed cells. The project's check holds what ``[frozen]`` cannot:
flops and clock gates in place, the other pins unchanged, the beam pin
order, the budgets at exactly 3.9 and 4.7 ns and the 2% share, counted over
standard cells without fill and decap.

Route_6 built the revision from the base database above, with the I/O
revision at commit ``f3dc081``. ``signoff run signoff/ttdbf_eco.toml`` gave
SIGNOFF PASS, and the revision's own check and view check passed. The
figures are sign-off's own, from ``build/signoff/ttdbf_eco/report.json``:

=====================================  ==========================================
figure                                 I/O revision, route_6
=====================================  ==========================================
verdict                                SIGNOFF PASS, 29 checks passed
setup slack, slow corner               +0.210 ns with the 3.9 and 4.7 ns budgets
hold slack, fast corner                +0.083 ns
cells added, removed, resized, moved   0, 0, 2, 38
changed share of 72,458 placed cells   0.055% (goal at most 2%)
nets rerouted                          559
frozen                                 ports, logic, clock tree and outline kept
DRC, LVS, antennas                     clean
static IR drop, power                  0.19%, 72.2 mW
=====================================  ==========================================

The ECO script's log counts 37 moved cells (the beam port buffers) where
sign-off counts 38. It also counts 1,085 rerouted nets (80 that it touched
and 1,005 whose stored wires the router misreads at a corner) where sign-off
counts 559 whose wires changed. The extra moved cell is the logic gate
``_115448_``, which was also resized and which sign-off counts in both
columns (found by comparing the two final DEFs). The project's check
(``make check-eco``) counts such a cell once. It gave 2 resized and 37
moved, a share of 0.054%, and passed, as did its fault run.

.. image:: images/ttdbf_eco_routed.png
   :alt: routed I/O revision

The picture is the routed I/O revision of route_6 (``make
eco-layout-image``). At this scale it differs from the base only in the beam
pins.

Release 1.0 run and tag
~~~~~~~~~~~~~~~~~~~~~~~

We ran ``signoff run --release`` on both revisions at commit ``3b1eb3c``, in
a checkout beside the limits' source, on the databases of route_6:

============================  ===============================================
configuration                 verdict
============================  ===============================================
``signoff/ttdbf.toml``        SIGNOFF PASS ttdbf: 30 passed (lock and record
                              included); not applicable: frozen, rebuilt,
                              levels, faults
``signoff/ttdbf_eco.toml``    SIGNOFF PASS ttdbf_eco: 31 passed (lock and
                              record included); not applicable: rebuilt,
                              levels, faults
============================  ===============================================

The tag ``v1.0`` is on commit ``14bb122``. It differs from ``3b1eb3c`` only
in the README, the integration notes (``doc/integration.rst``) and the run
record ``runs/route_6.rst``, none of which the build or sign-off reads.

Route_7 then built release 1.0 in one command, ``make -k -j2 signoff
THREADS=8 SIGNOFF_FLAGS=--record``, in a clean clone of ``v1.0`` beside the
limits' source. It took 2 h 57 min and ended with exit status 0.

============================  ===============================================
configuration                 verdict in route_7
============================  ===============================================
``signoff/ttdbf.toml``        SIGNOFF PASS ttdbf: 29 passed (lock included);
                              not applicable: frozen, rebuilt, levels,
                              faults, record
``signoff/ttdbf_eco.toml``    SIGNOFF PASS ttdbf_eco: 30 passed (lock
                              included); not applicable: rebuilt, levels,
                              faults, record
============================  ===============================================

Record is not applicable in a ``--record`` run, which writes the figures.
The file it wrote is byte-identical to the committed ``runs/signoff.csv``.
Every project script and fault run passed in the same command. Both final
databases, the netlists, LEF abstracts, SDCs and Liberty models are
byte-identical to route_6's. The SPEF files differ only in their date line,
and KLayout's layout comparison finds the GDS files equal. So route_6's
figures hold for release 1.0 as built (``runs/route_7.rst``).

Route_8 rebuilt both revisions again after the derivative's Makefile and
flow changes (commit ``63bc4d9``), with the same result: SIGNOFF PASS on
both, databases, netlists and views equal by MD5, and GDS equal by KLayout
(``runs/route_8.rst``).

Release 1.1
-----------

Release 1.1 holds the base, the I/O revision and the two-lane derivative,
all three signed off from one build. It is tagged ``v1.1``.

Two-lane derivative
~~~~~~~~~~~~~~~~~~~

The derivative reads the delay lines with two lanes, the count the
specification planned. It accepts one sample per element every 256 cycles
(449 kS/s per element) against 512 in release 1.0, with the same function,
ports, pin sides, clocks, modes, macros and budgets, on a 2,250 um die.

Its design description (``designs/ttdbf_lanes2.json``) takes release 1.0's
RTL with its own package file (``READ_LANES = 2``) and its own copies of
three modules in ``designs/ttdbf_lanes2/``:

* the top;
* the delay line, with a read-data register for each lane;
* the accumulator, with the retiring bank's select and read index copied for
  each bank half.

Each copy answers a miss of its first full pass and keeps every cycle of the
function (``doc/plan.rst``, two-lane derivative). No RTL, constraint or
testbench file of release 1.0 changed. ``signoff/ttdbf_lanes2.toml`` holds
its configuration, with an added testbench for lane 1
(``designs/ttdbf_lanes2/ttdbf_lanes2_tb.sv``). Every stage runs the base's
scripts in ``build/ttdbf_lanes2`` (``make lanes2-NAME``) with its own
outline, floorplan addition, Metal5 layer value, 7 threads and one closure
round. The derivative has no I/O revision.

The first full pass, lanes2_route_1, failed sign-off on slack alone. The
second, lanes2_route_2 (``runs/lanes2_route_2.rst``, flow and RTL of
``0fbdfe2``, run in the main checkout at 7 threads), went from synthesis
through one closure round to ``signoff run signoff/ttdbf_lanes2.toml
--record`` in both modes at every corner. Every project script passed on the
same database with its fault run, and ``signoff/pending`` keeps only the
early run's 'tool:' row. Release 1.1 rebuilt the derivative byte for byte in
one command and passed ``--release`` on it (route_10, below).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - configuration
     - verdict
     - run
   * - ``signoff/ttdbf_lanes2.toml``
     - SIGNOFF PASS ttdbf_lanes2: 30 passed; not applicable: frozen,
       rebuilt, levels, record
     - lanes2_route_2
   * - ``signoff/ttdbf_lanes2.toml``
     - SIGNOFF FAIL ttdbf_lanes2: 29 passed; failed: slack
     - lanes2_route_1, the first pass

.. list-table::
   :header-rows: 1
   :widths: 18 28 34 20

   * - figure
     - specification or limit
     - derivative, measured
     - run
   * - rate
     - one sample per element every 512 / lanes cycles
     - 256 cycles at two lanes
     - bench:workload, lanes2_route_2
   * - lanes' meeting (review D1)
     - shown by a fault and by coverage
     - fault caught by bench:lanes, lane 1 held in 209 cycles
     - lanes2_route_2 (faults), ``runs/lanes2_function.rst``
   * - clock
     - 115 MHz, setup at the slow corner, 5% OCV
     - met, WNS +0.339 ns
     - lanes2_route_2
   * - hold
     - slow and fast corners
     - met in both modes, worst +0.098 ns (fast corner)
     - lanes2_route_2
   * - lane request path
     - one cycle, no multicycle
     - +1.502 ns lane 0, +0.915 ns lane 1
     - lanes2_route_2 (sign-off SPEF)
   * - lane read path
     - one cycle, no multicycle
     - +2.698 ns lane 0, +3.964 ns lane 1
     - lanes2_route_2 (sign-off SPEF)
   * - accumulator read-out
     - one cycle
     - +0.626 ns (-1.111 ns in the first pass)
     - lanes2_route_2
   * - clock tree
     - clock-pin slew 150 ps at typical, port register skew 0.5 ns, fanout 8
     - met: slew 93.2 ps, port register skew 0.185 ns
     - lanes2_route_2
   * - capacitance, transition
     - Liberty limits at the slow corner
     - worst 272 of 300 fF, 2.257 of 2.507 ns
     - lanes2_route_2
   * - cells
     - about 32,000 placed (limits: 64,000 planned, bar 96,000)
     - 75,113 synthesized without buffers and ties, 87,270 placed, 96,353
       routed
     - lanes2_route_2
   * - outline
     - 56% of the core from the first placement
     - 2,250 um die (goal at most 5,062,500 um2: met)
     - lanes2_place_1, lanes2_route_2
   * - static IR drop
     - 3% per rail
     - 0.11% (static, ideal supplies), 100.0 mW at the workload
     - lanes2_route_2
   * - DRC, LVS, antennas, layers
     - no violation
     - clean (DRC density not checked)
     - lanes2_route_2
   * - mutants
     - both bars
     - 28 of 30 and 17 of 20, with or without the added testbench
     - lanes2_route_2, ``runs/lanes2_function.rst``

.. image:: images/ttdbf_lanes2_routed.png
   :alt: routed derivative

The picture is the routed derivative of lanes2_route_2 (``make
lanes2-layout-image``, die 2,250 um). Its floorplan is the base's, computed
from the larger outline, and the middle band is 799 um wide against 649 um.

Closed for the derivative:

* Function with the held testbench (bench, coverage, mutants, four-state
  simulation) and an added testbench for lane 1 that catches a lane-1 fault
  the held one misses (``runs/lanes2_function.rst``).
* Review finding D1. The fault ``lane_advances_without_grant`` is caught by
  bench:lanes, and ``scripts/lane_coverage.py`` shows the arbiter's
  not-granted branch and lane 1's hold branch reached. The script fails on
  the one-lane base's coverage (``make lane-coverage-fault``).
* Review finding D2: route_8, and route_9 after the closure's flow changes
  (``runs/route_9.rst``).
* Outline fixed at 2,250 um from the derivative's own first placement,
  derived in ``doc/plan.rst`` and held by the limits as a goal on the die
  area. The floorplan and scan check holds the level to it.
* Accumulator bank read-out. The retiring bank's select and the read index
  are copied for each bank half in the derivative's own accumulator, and the
  path went from -1.111 ns to +0.626 ns (``runs/lanes2_route_2.rst``).
* The estimates. Extraction reads Metal5 at twice the platform's value on
  the long nets across the macro field. The derivative's global-route
  estimate takes the measured value (``flow/lanes2_layer_rc.tcl``), so it
  enters detailed routing judged on global-route parasitics. Both lanes'
  request and read paths are recorded at placement, global route, detailed
  route and sign-off.
* Capacitance: each lane has its own read-data register at the macro pins.
* Closure round. The derivative takes one round
  (``LANES2_CLOSURE_ROUNDS=1``), and a diode that takes a net over the
  fanout limit now moves the net's near loads. This ended the antenna and
  fanout loop that took four routing passes.
* Hand-off views through ``make lanes2-views`` with the view check, and a
  derivative section in ``doc/integration.rst``.

Open for the derivative:

* Five mutants survive with and without the added testbench, three of them
  in lane 1. Each depends on a state that no input reaches after a reset
  (``runs/lanes2_function.rst``). The added testbench does not count at a
  release, where the held testbench's result stands alone, and both bars are
  met either way.
* The early constraint run on the synthesized netlist is open on three scan
  exceptions under a 'tool:' row of ``signoff/pending``. The command still
  judges whether each exception matches a path while the chains are not yet
  stitched, which its own help leaves out. CI keeps that run, and the
  exceptions pass in the derivative's whole sign-off.
* The global-route estimate now errs on the pessimistic side, with -0.62 ns
  at global route against +0.341 ns extracted in lanes2_route_2 on lane 1's
  forward word read. We traced it after the pass (``scripts/path_trace.tcl``,
  ``scripts/net_layers.py``). Two middle-band nets with about 150 um of
  Metal5 each carry half of the 1.03 ns, because the estimate gives all
  Metal5 the value of the dense runs over the macro field (0.20 fF/um) and
  these extract at about 0.10. The other 20 stages carry 0.02 to 0.05 ns
  each. An estimate by region is not made (``runs/lanes2_route_2.rst``).
* Clock-pin slew (93.2 ps) and port register skew (0.185 ns) grew from the
  first pass (67.5 ps, 0.041 ns) and stay within their limits. We traced
  them with ``scripts/clock_paths.tcl``. In func mode (0.183 ns) one beam
  port register hangs on a branch buffer one level above the leaves, and one
  gated tree's last buffer spans far registers (143 fF). In shift mode
  (0.185 ns) the worst is a branch-sum register behind a clock gate and two
  levels of its gated tree. Neither is repaired
  (``runs/lanes2_route_2.rst``).
* A closure round still costs at least one full detailed-routing pass (about
  15 minutes) whatever it changes, and a second when the repair's new wires
  need a diode.
* Cells: 87,270 placed against the specification's estimate of 32,000, and
  75,113 synthesized without buffers and ties against the limits' plan of
  64,000. The size check passes under its bar of 96,000.

Release 1.1 run and tag
~~~~~~~~~~~~~~~~~~~~~~~

Route_10 (``runs/route_10.rst``) built release 1.1 in one command, ``make
-k -j2 signoff SIGNOFF_FLAGS=--release``, in a clean clone of commit
``d58a18b`` beside the limits' source. It ran from 11:20 to 14:09 UTC on
2026-12-25 (2 h 49 min) and ended with exit status 0. Every level's
sign-off ran with ``--release``, so its verdict is the release verdict:

=============================  ==================================================
configuration                  verdict in route_10 (``--release``)
=============================  ==================================================
``signoff/ttdbf.toml``         SIGNOFF PASS ttdbf: 30 passed (lock and record
                               included); not applicable: frozen, rebuilt,
                               levels, faults
``signoff/ttdbf_eco.toml``     SIGNOFF PASS ttdbf_eco: 31 passed (lock and
                               record included); not applicable: rebuilt,
                               levels, faults
``signoff/ttdbf_lanes2.toml``  SIGNOFF PASS ttdbf_lanes2: 31 passed (lock,
                               record and its fault run included); not
                               applicable: frozen, rebuilt, levels
=============================  ==================================================

Every project script and fault run passed in the same command: clock report,
scan shift, four-state simulation, floorplan and scan check and view check
for the base and the derivative, the I/O revision's check and view check,
and the lane coverage.

Each level was rebuilt exactly. ``scripts/compare_builds.sh`` found both
revisions equal to release 1.0 (route_8's build), with databases, netlists
and views equal by MD5, SPEF equal without its date line and GDS equal by
KLayout. With ``COMPARE_LEVELS=ttdbf_lanes2`` it found the derivative equal
to the signed-off lanes2_route_2 in the same way. So the figures of route_6
and lanes2_route_2 above hold for release 1.1 as built. Route_10's sign-off
of the derivative gave the same figures as lanes2_route_2: setup +0.339 ns,
hold +0.098 ns, worst capacitance 272 of 300 fF, worst transition 2.257 of
2.507 ns, 100.0 mW, IR drop 0.11% and 96,353 cells.

The tag ``v1.1`` is on commit ``c5696d1``, and ``v1.0`` on ``14bb122``. A
checkout without the tags can set them again with ``git tag v1.1 c5696d1``
and ``git tag v1.0 14bb122``. ``c5696d1`` differs from ``d58a18b`` only in
the README, the run records, the integration notes and four scripts that
neither the build nor the sign-off reads (``scripts/path_trace.tcl``,
``scripts/net_layers.py``, ``scripts/clock_paths.tcl``, and
``scripts/compare_builds.sh``, which gained ``COMPARE_LEVELS``).

The release run counts the held testbench alone for the mutants. The
derivative's result is 28 of 30 and 17 of 20 with or without its added
testbench, so both bars are met. Five survive: 5, 28, 90, 91 and 104
(``runs/lanes2_function.rst``).

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* The derivative's early constraint run on its synthesized netlist stays
  open on three scan exceptions under its 'tool:' row in
  ``signoff/pending``. It was retried with signoff 1.6d on 2026-12-25 and is
  still open. The row covers nothing in a whole or release run, and the
  release passed with it in the file. CI keeps that early run.
* Five mutant survivors in the derivative and two in the base, as listed
  above.
* The derivative's global-route estimate is about 1 ns pessimistic on lane
  1's forward read. The cause is traced (one Metal5 value for the whole
  die), and it is not repaired.
* A closure round costs at least one full detailed-routing pass.
* The derivative's clock-pin slew and port register skew grew from its first
  pass, within their limits. The causes are traced, and they are not
  repaired.
* Cells: 65,658 placed in the base and 87,270 in the derivative, against the
  specification's estimate of about 32,000.

Release 1.2
-----------

Release 1.2 is the same block, with the same three levels, function, ports,
outline, clocks, budgets and macros, at lower power. The clock tree is sized
to its loads. The limits now hold a goal on the workload's power at the
typical corner (``power_mw``): at most 64 mW for ``ttdbf`` and for
``ttdbf_eco``, which takes the base's limits, and at most 90 mW for
``ttdbf_lanes2``.

Releases 1.0 and 1.1 stay buildable from their tags. In a checkout that
lacks them, ``git tag v1.0 14bb122`` and ``git tag v1.1 c5696d1`` set them
again. They can no longer be signed off beside the current limits, however.
Their builds miss the power goal (72.2 mW for the base and its I/O revision
and 100.0 mW for the derivative, against 64 and 90 mW), and the lock check
fails on their older limit files. A late fix to either release therefore
goes out in release 1.2 or later. This includes the I/O revision, which
still waits for the top level's approval.

We priced the recovery from release 1.1's instance power table first
(``runs/power_1.rst``): the clock took 35.4 of the base's 72.2 mW, in 826
leaves and 390 trunk buffers of ``sg13g2_buf_16`` that run every cycle, and
2.7 mW of dummy loads. The flow now sizes every buffer of the register
trees to its load, leaves to 90 ps and the trunk to 50 ps at the slow
corner, without dummy loads (``runs/power_2.rst``). Built alone, that took
the base to 54.1 mW (route_11). The RTL then gained 20 clock gates in the
base and 26 in the derivative, on the register groups of 16 bits or more
that the power report shows clocked every cycle and loading rarely, each
with its enable formed from registers and its launching slack at least
0.5 ns above the worst. With both, route_12 signed off the base at 49.7 mW
and its I/O revision, and wrote their figures to ``runs/signoff.csv``.

Release 1.2 also mends three faults that broke rules of the interface
specification at the ports of every level (commit ``3f3670b``): after both
resets with ``rst_dsp_n`` released first, ``STATUS.DSP_RESET`` read 0; the
first ``STATUS`` read after ``rst_reg_n`` alone gave ``DSP_IN_RESET`` 1 and
``ACTIVE`` 0 while frames were being finished; and the stop was declared while
beats still waited in the beam output stage, so the next run could take an
earlier beat as sample time 0. The bench ``tb/ttdbf_reset_stop_tb.sv``, an
extra bench of every level, fails on the RTL before the mends and passes after
them. Route_13 laid the base out again with the mends and signed off the base
at 49.4 mW and its I/O revision (``runs/route_13.rst``), and its figures
replace route_12's in ``runs/signoff.csv``.

Release 1.2 also puts an antenna diode beside every SRAM input and every
gate that an SRAM output drives (``flow/macro_diodes.tcl``). The I/O
revision of route_13 broke the cumulative metal rule on two tie nets into
SRAM inputs, measured on its GDS with the macros' own metal and gates, which
the sign-off command's antenna check does not see. A copy of the kit's
antenna deck that counts a driver or diode only from the metal that joins
it now runs on each final GDS (``make antenna-gds``). Route_14 laid the base
out again with the diodes and signed off the base and its I/O revision
(``runs/route_14.rst``), and its figures replace route_13's in
``runs/signoff.csv``.

The derivative of release 1.2 stopped in global routing in route_12, before
the mends, and the release run and the tag ``v1.2`` wait for it. The open
items are listed in the README.
