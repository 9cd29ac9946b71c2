# Orrville-TTDBF

The receive beamformer of a sonar stave chip: eight hydrophone element
streams in, eight beam streams out. Each element is delayed by whole samples
in its own SRAM delay line, split into 16 subbands by a 2x-oversampled
polyphase bank, turned by the fine delay and carrier phase per subband, summed
over the elements of each beam and rebuilt by a synthesis bank. The block is
built in IHP SG13G2 at 115 MHz (`clk_dsp`) with a 25 MHz register port
(`clk_reg`), ten SRAM macros and one read lane. It comes in two revisions:
the base, for the current top floorplan, and the I/O revision, whose beam
pins stand on the north edge. A derivative at two read lanes, `ttdbf_lanes2`,
is signed off in its second full pass (see its section below). Release 1.1
(tag `v1.1`) holds all three levels, built and signed off with `--release`
in one command (route_10); release 1.0 is unchanged by it.

![routed block](doc/images/ttdbf_routed.png)

The picture is the routed base revision of run route_6 (clean clone of
commit `5f76beb`, die 2,100 um), drawn by `make layout-image`. The base
revision is signed off: `signoff run signoff/ttdbf.toml` gave SIGNOFF PASS
in route_6, and every project script passed in the same run.
The I/O revision is signed off as well: `signoff run signoff/ttdbf_eco.toml`
gave SIGNOFF PASS on it in route_6, with its own check and view check
passing. Release 1.0 is tagged `v1.0` (see Release 1.0 below). Route_7, one
uninterrupted `make -k -j2 signoff` from a clean checkout of `v1.0`, gave
SIGNOFF PASS on both revisions with every project script passing, and
rebuilt route_6's databases byte for byte (`runs/route_7.rst`), so the
figures below hold for the release as built. Route_8 rebuilt both revisions
again after the derivative's Makefile and flow changes (commit `63bc4d9`),
with the same result: SIGNOFF PASS on both, databases, netlists and views
equal by MD5, GDS equal by KLayout (`runs/route_8.rst`).

## Targets and results

Each figure names the run it comes from; the runs are listed in
`runs/README.rst` with their commits. Timing figures are from the sign-off
command on extracted parasitics with 5% OCV.

| target | specification | base, measured | run |
|---|---|---|---|
| clock | 115 MHz, setup at the slow corner, 5% OCV, 0.261 ns uncertainty | met, WNS +0.082 ns | route_6 |
| hold | slow and fast corners, 50 ps uncertainty | met in both modes, worst +0.084 ns (fast corner) | route_6 |
| element stream budget | 3.1 ns in and out | met | route_6 |
| beam stream budget | 3.5 ns in and out | met | route_6 |
| register port budget | 16 ns in and out | met | route_6 |
| clock tree | clock-pin slew 150 ps at typical, port register skew, fanout 8 | met: slew 79 ps, port register skew 0.128 ns, fanout at most 8 | route_6 |
| rate | one sample per element every 512 / lanes cycles | 512 cycles at one lane | bench:workload, route_6 |
| longest reg_ack wait | 12 clk_reg cycles | 6 cycles | bench:swap, route_6 |
| cells | about 32,000 placed | 65,658 placed, 57,123 without buffers; 72,458 routed without fill and decap | route_6 |
| utilization | 56% at RTL freeze | 56.0% placed at 2,100 um | route_6 (placement) |
| static IR drop | 3% per rail | 0.19% (2.3 mV, static, ideal supplies at the TopMetal1 pins), 72.2 mW at the workload | route_6 |
| layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | met (sign-off routing and grid checks) | route_6 |
| DRC, LVS | no violation | DRC clean (density not checked, SRAM insides are the kit's); LVS clean | route_6 |

The I/O revision's own figures are in its section below.

## Release 1.0

`signoff run --release` was run on both revisions at commit `3b1eb3c`, in a
checkout beside the limits' source, on the databases of route_6:

| configuration | verdict |
|---|---|
| `signoff/ttdbf.toml` | SIGNOFF PASS ttdbf: 30 passed (lock and record included); not applicable: frozen, rebuilt, levels, faults |
| `signoff/ttdbf_eco.toml` | SIGNOFF PASS ttdbf_eco: 31 passed (lock and record included); not applicable: rebuilt, levels, faults |

The tag `v1.0` is on commit `14bb122`. It differs from `3b1eb3c` only in
the README, the integration notes (`doc/integration.rst`) and the run record
`runs/route_6.rst`, none of which the build or sign-off reads.

Route_7 then built release 1.0 in one command: `make -k -j2 signoff
THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of `v1.0` beside the
limits' source, 2 h 57 min, exit status 0.

| configuration | verdict in route_7 |
|---|---|
| `signoff/ttdbf.toml` | SIGNOFF PASS ttdbf: 29 passed (lock included); not applicable: frozen, rebuilt, levels, faults, record |
| `signoff/ttdbf_eco.toml` | SIGNOFF PASS ttdbf_eco: 30 passed (lock included); not applicable: rebuilt, levels, faults, record |

Record is not applicable in a `--record` run, which writes the figures; the
file it wrote is byte-identical to the committed `runs/signoff.csv`. Every
project script and fault run passed in the same command. Both final
databases, the netlists, LEF abstracts, SDCs and Liberty models are
byte-identical to route_6's; the SPEF files differ only in their date line,
and KLayout's layout comparison finds the GDS files equal.

## What is closed and open

RTL freeze: the RTL is frozen at commit `96a3545`, and the outline is a
2,100 um square (56.2% from the placed cell area, derived in `doc/plan.rst`),
which the limits hold as a goal on the die area.

Closed:

* Specification with exact arithmetic (`doc/plan.rst`), interface
  specification (`doc/interface.rst`) and review table with R1-R10 and the
  cases S1-S5 (`doc/design_review.rst`).
* Bit-exact reference model with 23 unit tests (`model/`).
* Full RTL of every unit at one lane. Top-level testbench of 12 runs written
  from the specification. Coverage 99.5% of lines and 98.5% of branches.
  Mutants pass, with two survivors that cannot be told apart at the ports
  under the specification's rules: the FFT's first-stage delay flag without
  reset and the bridge request guard.
* Synthesis keeps every register under its own name, so sign-off's rtl check
  pairs every register of the routed netlist with the RTL.
* Floorplan from the outline: delay-line columns, pin channels with their
  read registers, middle and north bands, steering table and history SRAM on
  the core edge, the beam output registers in the north-east corner for the
  I/O revision, and the register-port pins clear of the steering table's pin
  channel. No global-route overflow, no detailed-route violation.
* Clock tree: clock-pin slew 79 ps at the typical corner, gated trees rebuilt
  by sink groups, every clock net at most 8 loads, SRAM clock offset inside
  its window at every corner, port register skew within the limit
  (`make clock-report`, `runs/route_6.rst`).
* The flow's timing after routing equals sign-off's on the 20 worst
  endpoints of each mode and corner (`runs/correlation.rst`): extraction per
  corner with max and min RC, hold repair in both modes.
* Closure on the routed database (`make closure`, `flow/closure.tcl`) in
  three rounds, each repairing setup, hold, slew, capacitance and fanout on
  the extraction of what the round before routed. Decap cells (116,348) are
  placed before each detailed route, and each round ends on a clean antenna
  check. In route_6 the first round added 75 cells (26 antenna diodes),
  resized 6 and rerouted 117 nets, and its new wires left -0.391 ns on the
  synthesis bank's window adder. The second round resized that path's start
  flop and closed it (+0.082 ns). The third found nothing to repair.
* The eight delay lines' write data comes from one register per bit,
  because the RTL has one write pipeline. Its tree meets setup by 4.2 ns or
  more, hold by 0.30 ns or more at the fast corner, slew and fanout at every
  macro (`runs/correlation.rst`), so no copy per column is kept.
* Hand-off views of both revisions with their check (`make views`,
  `make eco-views`, `make view-check`) and the integration notes
  (`doc/integration.rst`).
* The project's own scripts, each seen to fail on a broken input: scan shift
  simulation through every chain of the routed netlist, four-state Icarus
  simulation, clock report, floorplan and scan check, view check and the I/O
  revision's check.

Open:

* Cell count 65,658 placed against the estimate of 32,000 at the nearest
  lane count. The limits' cell bar of 64,000 is twice the estimate, a
  ceiling for what synthesis settings move in a count (`doc/plan.rst`,
  two-lane derivative); the sign-off size check passes under it for both
  levels.

## I/O ECO revision

The second revision serves the top floorplan that moves the beam packetizer
north. Its 37 beam pins stand at the east end of the north edge on Metal2,
each within one Metal2 track (0.24 um at most) of its distance from the
north-east corner in the base, and the
element and beam stream budgets tighten to 3.9 and 4.7 ns
(`doc/interface.rst`, `constraints/ttdbf_eco_func.sdc`). `make eco` takes the
base's final database, moves the pins and their port buffers, repairs timing
on data cells only with flops, clock gates, macros and the clock tree held,
takes decap and fill out, legalizes with every unchanged cell locked, fills
the rows again and routes the touched nets again (`flow/eco.tcl`). The
database and GDS go to `$(BUILD_DIR)/eco`, and the base is left as make
built it. The revision changes no RTL and no test, so it has no patch folder
(`eco/`).

`make eco-signoff` runs `signoff/ttdbf_eco.toml`, which has the base's
limits, its own SDC, a `[frozen]` table (ports, logic, clock tree, outline)
and a goal on the share of changed cells, and `make check-eco` with its fault
run. That check holds what `[frozen]` cannot: flops and clock gates in place,
the other pins unchanged, the beam pin order, the budgets at exactly 3.9 and
4.7 ns and the 2% share, counted over standard cells without fill and decap.

Route_6 built the revision from the base database above (I/O revision at
commit `f3dc081`). The figures below are sign-off's own, from
`build/signoff/ttdbf_eco/report.json`:

| figure | I/O revision, route_6 |
|---|---|
| verdict | SIGNOFF PASS, 29 checks passed |
| setup slack, slow corner | +0.210 ns with the 3.9 and 4.7 ns budgets |
| hold slack, fast corner | +0.083 ns |
| cells added, removed, resized, moved | 0, 0, 2, 38 |
| changed share of 72,458 placed cells | 0.055% (goal at most 2%) |
| nets rerouted | 559 |
| frozen | ports, logic, clock tree and outline kept |
| DRC, LVS, antennas | clean |
| static IR drop, power | 0.19%, 72.2 mW |

The ECO script's log counts 37 moved cells (the beam port buffers) where
sign-off counts 38, and 1,085 rerouted nets (80 that it touched and 1,005
whose stored wires the router misreads at a corner) where sign-off counts
559 whose wires changed. The extra moved cell is the logic gate
`_115448_`, which was also resized and which sign-off counts in both
columns (found by comparing the two final DEFs). The project's check
(`make check-eco`) counts such a cell once, gave 2 resized and 37 moved, a
share of 0.054%, and passed, as did its fault run.

![routed I/O revision](doc/images/ttdbf_eco_routed.png)

The picture is the routed I/O revision of route_6 (`make eco-layout-image`).
At this scale it differs from the base only in the beam pins.

## Two-lane derivative ttdbf_lanes2

The derivative reads the delay lines with two lanes, the count the
specification planned: one sample per element every 256 cycles (449 kS/s
per element) against 512 in release 1.0, with the same function, ports, pin
sides, clocks, modes, macros and budgets, on a 2,250 um die. Its design
description (`designs/ttdbf_lanes2.json`) takes release 1.0's RTL with its
own package file (`READ_LANES = 2`) and its own copies of three modules in
`designs/ttdbf_lanes2/`: the top, the delay line (a read-data register for
each lane) and the accumulator (the retiring bank's select and read index
copied for each bank half). Each copy answers a miss of its first full pass
and keeps every cycle of the function (`doc/plan.rst`, two-lane
derivative). No RTL, constraint or testbench file of release 1.0 changed.
`signoff/ttdbf_lanes2.toml` holds its configuration, with an added testbench
for lane 1 (`designs/ttdbf_lanes2/ttdbf_lanes2_tb.sv`), and every stage runs
the base's scripts in `build/ttdbf_lanes2` (`make lanes2-NAME`) with its own
outline, floorplan addition, Metal5 layer value, 7 threads and one closure
round. It has no I/O revision.

Status: the derivative is signed off. Its second full pass, lanes2_route_2
(`runs/lanes2_route_2.rst`, flow and RTL of `0fbdfe2`, run in the main
checkout at 7 threads), went from synthesis through one closure round to
`signoff run signoff/ttdbf_lanes2.toml --record` in both modes at every
corner, and every project script passed on the same database with its fault
run. `signoff/pending` keeps only the early run's 'tool:' row. Release 1.1
rebuilt it byte for byte in one command and passed `--release` on it
(route_10, see Release 1.1 below).

| configuration | verdict |
|---|---|
| `signoff/ttdbf_lanes2.toml` | SIGNOFF PASS ttdbf_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, record (lanes2_route_2) |
| `signoff/ttdbf_lanes2.toml` | SIGNOFF FAIL ttdbf_lanes2: 29 passed; failed: slack (lanes2_route_1, the first pass) |

| figure | specification or limit | derivative, measured | run |
|---|---|---|---|
| rate | one sample per element every 512 / lanes cycles | 256 cycles at two lanes | bench:workload, lanes2_route_2 |
| lanes' meeting (review D1) | shown by a fault and by coverage | fault caught by bench:lanes; lane 1 held in 209 cycles | lanes2_route_2 (faults), `runs/lanes2_function.rst` |
| clock | 115 MHz, setup at the slow corner, 5% OCV | met, WNS +0.339 ns | lanes2_route_2 |
| hold | slow and fast corners | met in both modes, worst +0.098 ns (fast corner) | lanes2_route_2 |
| lane request path | one cycle, no multicycle | +1.502 ns lane 0, +0.915 ns lane 1 | lanes2_route_2 (sign-off SPEF) |
| lane read path | one cycle, no multicycle | +2.698 ns lane 0, +3.964 ns lane 1 | lanes2_route_2 (sign-off SPEF) |
| accumulator read-out | one cycle | +0.626 ns (-1.111 ns in the first pass) | lanes2_route_2 |
| clock tree | clock-pin slew 150 ps at typical, port register skew 0.5 ns, fanout 8 | met: slew 93.2 ps, port register skew 0.185 ns | lanes2_route_2 |
| capacitance, transition | Liberty limits at the slow corner | worst 272 of 300 fF, 2.257 of 2.507 ns | lanes2_route_2 |
| cells | about 32,000 placed (limits: 64,000 planned, bar 96,000) | 75,113 synthesized without buffers and ties; 87,270 placed; 96,353 routed | lanes2_route_2 |
| outline | 56% of the core from the first placement | 2,250 um die (goal at most 5,062,500 um2: met) | lanes2_place_1, lanes2_route_2 |
| static IR drop | 3% per rail | 0.11% (static, ideal supplies), 100.0 mW at the workload | lanes2_route_2 |
| DRC, LVS, antennas, layers | no violation | clean (DRC density not checked) | lanes2_route_2 |
| mutants | both bars | 28 of 30 and 17 of 20, with or without the added testbench | lanes2_route_2, `runs/lanes2_function.rst` |

![routed derivative](doc/images/ttdbf_lanes2_routed.png)

The picture is the routed derivative of lanes2_route_2 (`make
lanes2-layout-image`, die 2,250 um). Its floorplan is the base's, computed
from the larger outline: the middle band is 799 um wide against 649 um.

Closed for the derivative:

* Function with the held testbench (bench, coverage, mutants, four-state
  simulation) and an added testbench for lane 1 that catches a lane-1 fault
  the held one misses (`runs/lanes2_function.rst`).
* Review finding D1: the fault `lane_advances_without_grant` is caught by
  bench:lanes, and `scripts/lane_coverage.py` shows the arbiter's
  not-granted branch and lane 1's hold branch reached (it fails on the
  one-lane base's coverage, `make lane-coverage-fault`).
* Review finding D2: route_8, and route_9 after the closure's flow changes
  (`runs/route_9.rst`).
* Outline fixed at 2,250 um from the derivative's own first placement,
  derived in `doc/plan.rst` and held by the limits as a goal on the die
  area; the floorplan and scan check holds the level to it.
* Accumulator bank read-out: the retiring bank's select and the read index
  are copied for each bank half in the derivative's own accumulator; the
  path went from -1.111 ns to +0.626 ns (`runs/lanes2_route_2.rst`).
* The estimates: extraction reads Metal5 at twice the platform's value on
  the long nets across the macro field. The derivative's global-route
  estimate takes the measured value (`flow/lanes2_layer_rc.tcl`), so it
  enters detailed routing judged on global-route parasitics, and both lanes'
  request and read paths are recorded at placement, global route, detailed
  route and sign-off.
* Capacitance: each lane has its own read-data register at the macro pins.
* Closure round: one round (`LANES2_CLOSURE_ROUNDS=1`), and a diode that
  takes a net over the fanout limit now moves the net's near loads, which
  ended the antenna and fanout loop that took four routing passes.
* Hand-off views through `make lanes2-views` with the view check, and a
  derivative section in `doc/integration.rst`.

Open for the derivative:

* Five mutants survive with and without the added testbench, three of them in
  lane 1; each depends on a state that no input reaches after a reset
  (`runs/lanes2_function.rst`). The added testbench does not count at a
  release, where the held testbench's result stands alone; both bars are met
  either way.
* The early constraint run on the synthesized netlist is open on three scan
  exceptions under a 'tool:' row of `signoff/pending`: the command still
  judges whether each exception matches a path while the chains are not yet
  stitched, which its own help leaves out. CI keeps that run; the exceptions
  pass in the derivative's whole sign-off.
* The global-route estimate now errs on the pessimistic side: -0.62 ns at
  global route against +0.341 ns extracted in lanes2_route_2, on lane 1's
  forward word read. Traced after the pass (`scripts/path_trace.tcl`,
  `scripts/net_layers.py`): two middle-band nets with about 150 um of Metal5
  each carry half of the 1.03 ns, because the estimate gives all Metal5 the
  value of the dense runs over the macro field (0.20 fF/um) and these
  extract at about 0.10; the other 20 stages carry 0.02 to 0.05 ns each. An
  estimate by region is not made (`runs/lanes2_route_2.rst`).
* Clock-pin slew (93.2 ps) and port register skew (0.185 ns) grew from the
  first pass (67.5 ps, 0.041 ns) and stay within their limits. Traced with
  `scripts/clock_paths.tcl`: in func mode (0.183 ns) one beam port register
  hangs on a branch buffer one level above the leaves, and one gated tree's
  last buffer spans far registers (143 fF). In shift mode (0.185 ns) the worst
  is a branch-sum register behind a clock gate and two levels of its gated
  tree. Neither is repaired (`runs/lanes2_route_2.rst`).
* A closure round still costs at least one full detailed-routing pass (about
  15 minutes) whatever it changes, and a second when the repair's new wires
  need a diode.
* Cells: 87,270 placed against the specification's estimate of 32,000, and
  75,113 synthesized without buffers and ties against the limits' plan of
  64,000; the size check passes under its bar of 96,000.

## Release 1.1

Release 1.1 holds the base, the I/O revision and the two-lane derivative,
all three signed off from one build. It is tagged `v1.1`.

Route_10 (`runs/route_10.rst`) built it in one command: `make -k -j2
signoff SIGNOFF_FLAGS=--release` in a clean clone of commit `d58a18b`,
beside the limits' source, from 11:20 to 14:09 UTC on 2026-12-25 (2 h 49
min), exit status 0. Every level's sign-off ran with `--release`, so its
verdict is the release verdict:

| configuration | verdict in route_10 (`--release`) |
|---|---|
| `signoff/ttdbf.toml` | SIGNOFF PASS ttdbf: 30 passed (lock and record included); not applicable: frozen, rebuilt, levels, faults |
| `signoff/ttdbf_eco.toml` | SIGNOFF PASS ttdbf_eco: 31 passed (lock and record included); not applicable: rebuilt, levels, faults |
| `signoff/ttdbf_lanes2.toml` | SIGNOFF PASS ttdbf_lanes2: 31 passed (lock, record and its fault run included); not applicable: frozen, rebuilt, levels |

Every project script and fault run passed in the same command: clock
report, scan shift, four-state simulation, floorplan and scan check and view
check for the base and the derivative, the I/O revision's check and view
check, and the lane coverage.

Each level was rebuilt exactly. `scripts/compare_builds.sh` found both
revisions equal to release 1.0 (route_8's build): databases, netlists and
views by MD5, SPEF without its date line, GDS by KLayout. With
`COMPARE_LEVELS=ttdbf_lanes2` it found the derivative equal to the signed-off
lanes2_route_2 in the same way. So the figures of the sections above hold
for release 1.1 as built. The derivative's table of targets against results
is its section's table; route_10's sign-off gave the same figures (setup
+0.339 ns, hold +0.098 ns, worst capacitance 272 of 300 fF, worst
transition 2.257 of 2.507 ns, 100.0 mW, IR drop 0.11%, 96,353 cells).

The tag `v1.1` is on commit `c5696d1`, and `v1.0` on `14bb122` (a checkout
without the tags can set them again with `git tag v1.1 c5696d1` and `git
tag v1.0 14bb122`). `c5696d1` differs from `d58a18b` only in the README, the run records, the integration notes and
four scripts that neither the build nor the sign-off reads
(`scripts/path_trace.tcl`, `scripts/net_layers.py`,
`scripts/clock_paths.tcl`, and `scripts/compare_builds.sh`, which gained
`COMPARE_LEVELS`).

Mutants at the release: the release run counts the held testbench alone, and
the derivative's result is 28 of 30 and 17 of 20 with or without its added
testbench (both bars met). Five survive: 5, 28, 90, 91 and 104
(`runs/lanes2_function.rst`).

Open at release 1.1:

* The derivative's early constraint run on its synthesized netlist stays
  open on three scan exceptions under its 'tool:' row in `signoff/pending`
  (retried with signoff 1.6d on 2026-12-25: still open). The row covers
  nothing in a whole or release run, and the release passed with it in the
  file. CI keeps that early run.
* Five mutant survivors in the derivative and two in the base, as above and
  in the base's section.
* The derivative's global-route estimate is about 1 ns pessimistic on lane
  1's forward read. The cause is traced: one Metal5 value for the whole
  die. It is not repaired.
* A closure round costs at least one full detailed-routing pass.
* The derivative's clock-pin slew and port register skew grew from its
  first pass, within their limits. The causes are traced, and they are not
  repaired.
* Cells: 65,658 placed in the base and 87,270 in the derivative, against
  the specification's estimate of about 32,000.

## Using the repository

Tools needed: `signoff` (the project's sign-off command), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, jq, the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in
`$FLOW_HOME/platforms/ihp-sg13g2`.

Test command (what CI runs): `make ci`

It runs the model's unit tests, then two parts side by side. For the base:
`signoff run signoff/ttdbf.toml --only lock,design,bench,mutants`, the flow
through placement, `signoff run --early` on the placed database, the
floorplan and scan check with its fault run, and the four-state simulation.
For the two-lane derivative: `signoff run signoff/ttdbf_lanes2.toml --only
lock,design,bench,mutants` (the mutants with its added testbench), its
synthesis and `signoff run --early` on its synthesized netlist. CI of
`c5696d1` (clean clone, empty HOME) took 16 min 41 s.

`make -k -j2 signoff` rebuilds every level from a clean checkout to GDS and
views, and runs for each the whole sign-off command and the project's
scripts: for the base the clock report, the scan shift simulation with its
fault run, the four-state simulation, the floorplan check and the view check,
each with its fault run; for the I/O revision its own check and view check;
for the derivative the same scripts as the base and the lane coverage
script. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. The base runs at
`THREADS=8` and the derivative at `LANES2_THREADS=7`, so the two chains fit
the machine's 15 cores side by side; the I/O revision follows the base in
its slot. With two sign-offs running beside the derivative's detailed route
the machine's 47 GB ran out once (`runs/lanes2_route_1.rst`), which `-j2`
avoids and `-j3` would allow. With all three levels it took 2 h 49 min in
route_10 (`SIGNOFF_FLAGS=--release`).

`make lanes2-lane-paths` reports both lanes' request and read paths at
placement and on the routed and closed databases, and
`scripts/parasitic_compare.py` sets a routed DEF's per-layer lengths and the
SPEF extracted from it against the platform's layer values.

Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make congestion`, `make cts`, `make route`, `make closure`, `make finish`,
`make views`, `make eco`, `make eco-views`, `make clock-report`,
`make scan-shift`, `make fourstate`, `make pin-table`, `make image`
(placement by unit), `make layout-image` and `make eco-layout-image`
(routed), and `make lanes2-NAME` for any of them on the derivative.
`READ_LANES` is set in `rtl/ttdbf_pkg.sv` for release 1.0 and in
`designs/ttdbf_lanes2/ttdbf_pkg.sv` for the derivative.
