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
is through its first full pass and not yet signed off (see its section
below); release 1.0 is unchanged by it.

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

The derivative is the same RTL at two read lanes, the count the
specification planned: one sample per element every 256 cycles (449 kS/s
per element) against 512 in release 1.0, with the same function, ports, pin
sides, clocks, modes, macros and budgets. The lane count reaches the RTL
through its own package file in its own design description
(`designs/ttdbf_lanes2.json`), so no RTL, constraint or testbench file of
release 1.0 changes. `signoff/ttdbf_lanes2.toml` holds its configuration, and
every stage runs the base's scripts in `build/ttdbf_lanes2` (`make
lanes2-NAME`, e.g. `make lanes2-place`), with its own outline, its floorplan
addition (`flow/lanes2_floorplan.tcl`) and 7 threads. It has no I/O
revision. Release 1.0 is unaffected: route_8 rebuilt the base and its I/O
revision after the derivative's Makefile and flow changes, and their
databases, netlists, views and GDS came out equal to route_7's
(`runs/route_8.rst`).

Status: the derivative has been through one full pass, from synthesis to
`signoff run signoff/ttdbf_lanes2.toml` in both modes at every corner, from
committed files (run lanes2_route_1, `runs/lanes2_route_1.rst`, flow of
`63bc4d9` with the one-round closure rule of `34cd21f`). It is not signed
off. The one failing check is setup timing at the slow corner, listed in
`signoff/pending`; closure and release 1.1 follow.

| configuration | verdict in lanes2_route_1 |
|---|---|
| `signoff/ttdbf_lanes2.toml` | SIGNOFF FAIL ttdbf_lanes2: 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, record |

Every check but setup slack passed, DRC, LVS, IR drop, clocks, gate-level
simulation, RTL comparison and the D1 fault among them, and every project
script passed with its fault run. The slack row of `signoff/pending` was
added after the run. `signoff run signoff/ttdbf_lanes2.toml --only slack` on the same
databases then reports slack as open (`SIGNOFF PARTIAL ...; open: slack`).
A whole run with that row has not been made; with every other check as
above it would end SIGNOFF OPEN.

| figure | specification or limit | derivative, measured | run |
|---|---|---|---|
| rate | one sample per element every 512 / lanes cycles | 256 cycles at two lanes | bench:workload (`runs/lanes2_function.rst`, `63bc4d9`) |
| lanes' meeting (review D1) | shown by a fault and by coverage | fault caught by bench:lanes; lane 1 held in 209 cycles | `runs/lanes2_function.rst` |
| cells | about 32,000 placed (bar 64,000) | 75,992 synthesized without buffers; 88,003 placed | lanes2_synth, lanes2_place_2 (`63bc4d9`) |
| outline | 56% of the core from the first placement | 2,250 um die, 56.1% | lanes2_place_1 (trial), `runs/lanes2_placement.rst` |
| placed setup WNS | within about 5% of the period | +0.149 ns (trial without the floorplan addition: -0.494 ns) | lanes2_place_2 |
| lane request path, placed | one cycle, no multicycle | +2.370 ns lane 0, +1.751 ns lane 1 | lanes2_place_2 |
| lane read path, placed | one cycle, no multicycle | +5.069 ns lane 0, +5.008 ns lane 1 | lanes2_place_2 |
| routed setup WNS | met at the slow corner | -1.111 ns, 22 endpoints, TNS -12.13 ns (accumulator bank read-out); pending | lanes2_route_1 (sign-off) |
| hold | slow and fast corners | met in both modes | lanes2_route_1 (sign-off) |
| routed cells | | 97,605 after routing, before the closure round | lanes2_route_1 (flow) |
| clock tree | clock-pin slew 150 ps at typical, port register skew, fanout 8 | met: slew 67.5 ps, port register skew 0.041 ns; clock report passed at three corners | lanes2_route_1 |
| static IR drop | 3% per rail | 0.17% (static, ideal supplies), 98.2 mW at the workload | lanes2_route_1 (sign-off) |
| DRC, LVS, layers | no violation | clean; routing and grid checks passed | lanes2_route_1 (sign-off) |

![routed derivative](doc/images/ttdbf_lanes2_routed.png)

The picture is the routed derivative of lanes2_route_1 (`make
lanes2-layout-image`, die 2,250 um). Its floorplan is the base's, computed
from the larger outline: the middle band is 799 um wide against 649 um.

Closed for the derivative:

* Function with the held testbench: bench, coverage (99.5% of lines, 98.5%
  of branches), mutants (both bars), four-state simulation of its RTL.
* Review finding D1: the fault `lane_advances_without_grant` is caught by
  bench:lanes, and `scripts/lane_coverage.py` shows the arbiter's
  not-granted branch and lane 1's hold branch reached (it fails on the
  one-lane base's coverage, `make lane-coverage-fault`).
* Review finding D2: route_8.
* Outline fixed from the derivative's own first placement and derived in
  `doc/plan.rst`; the floorplan and scan check holds it to its outline,
  utilization, keep-outs, pin sides, macro orientation, lane position,
  chains and layers, with its fault run.
* The two one-cycle lane paths close at placement without a multicycle.

Open for the derivative:

* Three mutants survive, all in lane 1, which the one-lane build does not
  have (`runs/lanes2_function.rst`). The testbench is held unchanged for the
  derivative, so no test was added; the bars of the mutants check are met.
* The early constraint run on the synthesized netlist is open on three scan
  exceptions under a 'tool:' row of `signoff/pending`.
* Setup timing after routing: -1.111 ns on the accumulator bank read-out,
  after one of the three closure rounds (`signoff/pending`). The
  derivative's closure takes the other two rounds and, if repair cannot
  close the four-bank select, a register stage in its own design
  description.
* A read-data register output carries 292 fF against the 300 fF limit at
  the slow corner (it loads both lanes' selects); it passes, with little
  margin.
* A run of `make -k -j2 signoff` in one command has not been made: the
  derivative's pass and route_8's rebuild of release 1.0 ran side by side as
  two commands, at the thread counts that command uses.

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
lock,design,bench,mutants` with the held testbench, its synthesis and
`signoff run --early` on its synthesized netlist. CI of `34cd21f` (clean
clone, empty HOME) took 18 min 32 s.

`make -k -j2 signoff` rebuilds every level from a clean checkout to GDS and
views, and runs for each the whole sign-off command and the project's
scripts: for the base the clock report, the scan shift simulation with its
fault run, the four-state simulation, the floorplan check and the view check,
each with its fault run; for the I/O revision its own check and view check;
for the derivative the same scripts as the base and the lane coverage
script. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. The base runs at
`THREADS=8` and the derivative at `LANES2_THREADS=7`, so the two chains fit
the machine's 15 cores side by side; the I/O revision follows the base in
its slot. That command has not yet been run in
one piece with the derivative in it. Its two chains ran side by side as
separate commands: route_8 (base and I/O revision, 2 h 54 min) and the
derivative's pass lanes2_route_1, about 2 h 40 min from synthesis to its
views (not counting a closure round lost to an out-of-memory kill) and about
an hour more for its sign-off and scripts. From those parts we estimate
about 4 hours for `make -k -j2 signoff`, bounded by the derivative. With
two sign-offs running beside the derivative's detailed route the machine's
47 GB ran out once (`runs/lanes2_route_1.rst`), which `-j2` avoids and `-j3`
would allow.

Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make congestion`, `make cts`, `make route`, `make closure`, `make finish`,
`make views`, `make eco`, `make eco-views`, `make clock-report`,
`make scan-shift`, `make fourstate`, `make pin-table`, `make image`
(placement by unit), `make layout-image` and `make eco-layout-image`
(routed), and `make lanes2-NAME` for any of them on the derivative.
`READ_LANES` is set in `rtl/ttdbf_pkg.sv` for release 1.0 and in
`designs/ttdbf_lanes2/ttdbf_pkg.sv` for the derivative.
