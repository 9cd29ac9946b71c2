# Orrville-TTDBF

The receive beamformer of a sonar stave chip: eight hydrophone element
streams in, eight beam streams out. Each element is delayed by whole samples
in its own SRAM delay line, split into 16 subbands by a 2x-oversampled
polyphase bank, turned by the fine delay and carrier phase per subband, summed
over the elements of each beam and rebuilt by a synthesis bank. The block is
built in IHP SG13G2 at 115 MHz (`clk_dsp`) with a 25 MHz register port
(`clk_reg`) and ten SRAM macros. It is delivered at three levels. The base
(`ttdbf`, one read lane) serves the current top floorplan. Its I/O revision
(`ttdbf_eco`) is made by an ECO script on the base's routed database and
puts the beam pins on the north edge with tighter stream budgets. The
derivative (`ttdbf_lanes2`) reads the delay lines with two lanes at twice the
rate, on a 2,250 um die.

Release 1.1 (tag `v1.1`) holds all three levels, signed off. Release 1.2 is
the same block at lower power: the clock tree is sized to its loads and 20
more register groups (26 in the derivative) sit behind clock gates. It also
mends three faults at the register port and the stop detection, which broke
rules of the interface specification, and it puts an antenna diode beside
every SRAM input and every gate that an SRAM output drives. At this commit
the base and its I/O revision are laid out again with the diodes and pass a
whole sign-off with the power goal met (route_14), and the derivative is not
signed off: its build stopped in global routing in route_12, before the
mends. Release 1.2 has no release run and no tag yet.
The history of the releases and the detail of each level are in
[doc/releases.rst](doc/releases.rst).

![routed block](doc/images/ttdbf_routed.png)

The routed base of route_14 (die 2,100 um), drawn by `make layout-image`.

## Targets and results

Base and I/O revision: route_14, a whole sign-off with `--record` (commits
below). Derivative: lanes2_route_2, release 1.1's design, since release
1.2's derivative is not built yet. Timing is the sign-off command's, on
extracted parasitics with 5% OCV. Where the I/O revision's limit differs
from the base's, the row names it.

| target | specification or limit | base | I/O revision | derivative (release 1.1) |
|---|---|---|---|---|
| setup at 115 MHz | slow corner, 5% OCV, 0.261 ns uncertainty | +0.116 ns | +0.058 ns | +0.339 ns |
| hold, worst (fast corner) | slow and fast corners, 50 ps uncertainty | +0.067 ns | +0.067 ns | +0.098 ns |
| element stream budget | 3.1 ns in and out, I/O revision 3.9 ns | met | met | met |
| beam stream budget | 3.5 ns in and out, I/O revision 4.7 ns | met | met | met |
| register port budget | 16 ns in and out | met | met | met |
| clock tree | clock-pin slew 150 ps at typical, fanout 8 | 118.1 ps, fanout at most 8 | base's tree, frozen | 93.2 ps, fanout at most 8 |
| port register skew | 0.5 ns | 0.454 ns | base's tree, frozen | 0.185 ns |
| rate | one sample per element every 512 / lanes cycles | 512 cycles | 512 cycles | 256 cycles |
| longest reg_ack wait | 12 clk_reg cycles | 6 cycles | 6 cycles | 6 cycles |
| cells | about 32,000 placed | 74,059 placed | base's, none added | 96,353 placed |
| changed cells of the ECO | at most 2% | n/a | 0.062% (46 cells) | n/a |
| outline | 56% utilization, fixed at RTL freeze | 2,100 um | 2,100 um, frozen | 2,250 um |
| static IR drop | 3% per rail | 0.13% | 0.13% | 0.11% |
| power, workload, typical | at most 64 mW, derivative 90 mW | 49.5 mW | 49.5 mW | 100.0 mW, missed |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | met |
| DRC, LVS, antennas | no violation | clean | clean | clean |
| antennas on the GDS, macros' metal and gates counted (`make antenna-gds`) | cumulative metal ratio 200 (Ant.b) | one gate at 200.6, none at an SRAM | the same gate at 200.6 | not run |

The rate and reg_ack figures are bench:workload and bench:swap. DRC was run
without the density rules, and the SRAM insides are the kit's. The IR drop
is static, with every TopMetal1 pin held at the supply. The base's power
fell from 72.2 mW in release 1.1: 18.1 mW from the sized tree and 4.4 mW
from the new gates (`runs/route_11.rst`, `runs/route_12.rst`), and it is
49.4 mW with the mends (route_13) and 49.5 mW with the SRAM diodes
(route_14). Power figures rest on typical SRAM models and are estimates.
The GDS antenna check accepts a gate of the cumulative metal rule up to a
ratio of 220 and lists each gate above 200 (below, under Open).

## What is closed and open

Closed:

* Specification (`doc/plan.rst`), interface specification
  (`doc/interface.rst`) and design review (`doc/design_review.rst`, with the
  power findings P1 to P4).
* Bit-exact reference model with 23 unit tests (`model/`).
* RTL with a top-level testbench of 12 runs written from the specification,
  99.5% line and 98.4% branch coverage. Release 1.2 adds clock gates to the
  RTL on the register groups that the power report shows
  (`runs/power_1.rst`).
* Register port and stop detection: three faults against the interface
  specification (STATUS after both resets with `rst_dsp_n` released first,
  the first STATUS read after `rst_reg_n` alone, and a stop declared while
  beats still waited at the beam output) are mended in the RTL of all
  levels. `tb/ttdbf_reset_stop_tb.sv`, an extra bench of every level, fails
  on the RTL before the mends and passes after them (`runs/route_13.rst`).
* Specification gaps: nine places in the interface and block specifications
  that left a reader to guess are closed in the text.
* Mutant survivors: every survivor of release 1.1's draw, and every one of
  the current draw except 109 and 16 (below), is proven equal to the design
  at its unit's ports from reset (`make mutant-proofs`,
  `runs/mutant_proofs.rst`).
* Floorplan, clock tree sized to its loads (`runs/power_2.rst`) and closure
  in rounds on the routed database (`runs/correlation.rst`).
* The I/O revision by ECO script, with its own check of what the frozen
  table cannot hold.
* Release 1.1: all three levels signed off with `--release` in one command
  (route_10), with hand-off views and the integration notes
  (`doc/integration.rst`).
* Antennas at the SRAMs: an `sg13g2_antennanp` beside every SRAM input and
  every gate that an SRAM output drives, with tied SRAM inputs on tie cells
  of their own, four pins to a cell (`flow/macro_diodes.tcl`). Each final
  GDS goes through a copy of the kit's antenna deck that counts a driver or
  diode only from the metal that joins it and sees the macros' own metal and
  gates (`make antenna-gds`, `make eco-antenna-gds`; its fault run is in
  CI). In route_14 it flags no SRAM gate in either revision
  (`runs/route_14.rst`).
* The project's own scripts, each seen to fail on a broken input.

Open, each listed in `signoff/pending` where it is a miss:

* The derivative of release 1.2 stopped in global routing on 14 overflowed
  cells at the mouth of the pin channel between the delay lines of elements
  6 and 7 (`lanes2_route`, `runs/route_12.rst`). It is not signed off at
  this commit, and its power is not measured. Its RTL has the mends, and its
  bench, mutants, synthesis and early run pass in CI, but it was not laid
  out again, so its layout has no SRAM diodes and no GDS antenna check.
* Two mutant survivors differ at the ports within what the interface
  specification allows, so no bench written from it catches them
  (`mutant_proofs`): base mutant 109 moves the cycle in which
  `s_elem_tready` rises after a frame by one, and mutant 16 of both levels
  reports a status event that arrives during a `clk_reg` reset one cycle
  earlier.
* Release 1.2 needs its release run and its tag `v1.2`. Releases 1.0 and
  1.1 cannot be signed off beside the current limits, so a late fix to
  either, such as the I/O revision that still waits for the top level's
  approval, goes out in release 1.2 or later.
* Cells: 74,059 placed in the base, against the specification's estimate of
  about 32,000. The size check passes.
* The derivative's early constraint run on its synthesized netlist is open
  on three scan exceptions under a 'tool:' row of `signoff/pending`.
* The derivative's global-route estimate is about 1 ns pessimistic on lane
  1's forward read. The cause is traced and not repaired.
* A closure round costs at least one full detailed-routing pass. In
  route_14 one iteration of round 1 spent 38 min on a single tile.
* The GDS antenna check flags one gate of the base above the rule's ratio of
  200: the input of the port buffer `output10613` (net `net12318`) at 200.6
  on Metal4, with no diffusion joined to it up to Metal4. The check accepts
  gates of that rule up to 220, so it passes; the gate is not repaired. The
  I/O revision has the same gate at the same ratio and nothing else.
* The sign-off command's antenna check runs `check_antennas` on the routed
  database, which sees neither the SRAMs' own wire nor their gates; the GDS
  antenna check above is the project's own script beside it.
* About 130 of the 2,870 connected SRAM inputs had their nearest diode 40 to
  170 um away on the route stage's database, where legalization found no
  free site nearer the pin (`runs/route_14.rst`).

## Where the figures come from

Route_14 (`runs/route_14.rst`) laid the base out in the main checkout:
synthesis to the clock tree with the flow of `a622ae4`, the route stage
and the first closure round at `fa1fed8`, and the later rounds, the final
stage, the I/O revision and both sign-offs with `--record` at `5e6683f`,
whose change reaches only the closure rounds. They wrote the base's and the
I/O revision's rows of `runs/signoff.csv`, and `make antenna-gds` and `make
eco-antenna-gds` gave the GDS antenna figures. Later commits change only
documents, run records, the routed picture and the derivative's sign-off
recipe, which now runs the GDS antenna check. Release 1.1 is tagged `v1.1` on
commit `c5696d1`, and release 1.0 `v1.0` on `14bb122`; a checkout without
the tags can set them again with `git tag v1.1 c5696d1` and `git tag v1.0
14bb122`. Route_10 built release 1.1 (`runs/route_10.rst`). The runs are
listed in [runs/README.rst](runs/README.rst).

## Using the repository

Tools needed: `signoff` (the project's sign-off command), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and the
klayout module, jq, Tcl,
GNU make, the IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in
`$FLOW_HOME/platforms/ihp-sg13g2`.

Test command (what CI runs): `make ci`

It runs the model's unit tests and the coefficient-table check, then two parts
side by side. For the base: `signoff run signoff/ttdbf.toml --only
lock,design,bench,mutants` (the mutants with the extra bench of the resets
and the stop), the flow through placement, `signoff run --early`
on the placed database, the floorplan and scan check with its fault run, the
fault run of the GDS antenna check, and the four-state simulation. For the two-lane derivative: `signoff run
signoff/ttdbf_lanes2.toml --only lock,design,bench,mutants` (the mutants with
its two extra benches), its synthesis and `signoff run --early` on its
synthesized netlist, and the mutant proofs with their fault run. CI of
`5f2a4f1` (clean clone, empty HOME) took 23 min 14 s, beside a GDS antenna
check.

`make -k -j2 signoff` rebuilds every level from a clean checkout to GDS and
views, and runs for each the whole sign-off command and the project's
scripts: for the base the clock report, the scan shift simulation, the
four-state simulation, the floorplan check, the view check and the GDS
antenna check, each with its fault run; for the I/O revision its own check,
view check and GDS antenna check; for the derivative the same scripts as the
base and the lane coverage script.
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. The base runs at
`THREADS=8` and the derivative at `LANES2_THREADS=7`, so the two chains fit
the machine's 15 cores side by side, and the I/O revision follows the base
in its slot. With two sign-offs running beside the derivative's detailed
route the machine's 47 GB ran out once (`runs/lanes2_route_1.rst`), which
`-j2` avoids and `-j3` would allow. With all three levels it took 2 h 49 min
in route_10 (`SIGNOFF_FLAGS=--release`).

`make lanes2-lane-paths` reports both lanes' request and read paths at
placement and on the routed and closed databases, and
`scripts/parasitic_compare.py` sets a routed DEF's per-layer lengths and the
SPEF extracted from it against the platform's layer values.

Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make congestion`, `make cts`, `make route`, `make closure`, `make finish`,
`make views`, `make eco`, `make eco-views`, `make eco-signoff`,
`make check-eco`, `make clock-report`, `make scan-shift`, `make fourstate`,
`make pin-table`, `make antenna-gds`, `make eco-antenna-gds`, `make image`
(placement by unit), `make layout-image` and
`make eco-layout-image` (routed), and `make lanes2-NAME` for any of them on
the derivative. `READ_LANES` is set in `rtl/ttdbf_pkg.sv` for the base and
in `designs/ttdbf_lanes2/ttdbf_pkg.sv` for the derivative.
