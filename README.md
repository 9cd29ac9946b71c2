# Orrville-TTDBF

The receive beamformer of a sonar stave chip: eight hydrophone element
streams in, eight beam streams out. Each element is delayed by whole samples
in its own SRAM delay line, split into 16 subbands by a 2x-oversampled
polyphase bank, turned by the fine delay and carrier phase per subband, summed
over the elements of each beam and rebuilt by a synthesis bank. The block is
built in IHP SG13G2 at 115 MHz (`clk_dsp`) with a 25 MHz register port
(`clk_reg`), ten SRAM macros and one read lane.

![placed block](doc/images/ttdbf_placed.png)

The picture is the first placement (two lanes, 1,900 um die), the state of the
work: the design is placed, not routed, and not signed off.

## Targets and results

Figures come from commit `df6ce56` unless a row names another run. Rows marked
"not yet" have no measurement.

| target | specification | measured | source |
|---|---|---|---|
| clock | 115 MHz, setup slow corner, 5% OCV, 0.261 ns uncertainty | placed WNS -10.3 ns (two lanes, before timing repair) | runs/placement_1.rst |
| hold | slow and fast corners, 50 ps uncertainty | not yet | |
| element stream budget | 3.1 ns in and out | not yet (constraints pass `signoff --early`) | |
| beam stream budget | 3.5 ns in and out | not yet | |
| register port budget | 16 ns in and out | not yet | |
| rate | one sample per element every 512 / lanes cycles | 512 cycles at one lane (goal: cycles x lanes <= 512) | bench:workload |
| longest reg_ack wait | 12 clk_reg cycles (interface specification) | 6 cycles | bench:swap |
| cells | about 32,000 placed | 47,129 synthesized without buffers at one lane | runs/sizing.rst |
| utilization | 56% | 56% at the 1,900 um first floorplan (two lanes) | runs/placement_1.rst |
| static IR drop | 3% per rail | not yet | |
| layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by scripts/check_floorplan.tcl | |

## What is closed and open

Closed:

* Specification with exact arithmetic (`doc/plan.rst`), interface
  specification (`doc/interface.rst`) and review table with R1-R10 and the
  cases S1-S5 (`doc/design_review.rst`).
* Bit-exact reference model with 23 unit tests (`model/`).
* Full RTL of every unit, sized at one lane (`runs/sizing.rst`).
* Top-level testbench of 12 runs written from the specification, passing on
  the RTL, with `sample_interval_cycles` 512 at one lane and the protocol,
  reset, swap, order, conflict and restart checks.
* Coverage (lines and branches) and mutants pass at two lanes (five
  survivors, listed in runs/).
* Constraints for both modes pass `signoff run --early`.

Open:

* Placed timing: -10.3 ns at two lanes before timing repair. The worst path
  runs from the FFT twiddle product through the stage-3 butterfly.
* Placement at one lane, clock tree, routing, GDS and the full sign-off run.
* RTL freeze and the outline at 56% from the placed area after scan.
* The I/O ECO revision.

Open items of the sign-off command stand in `signoff/pending`.

## Using the repository

Tools needed: `signoff` (the project's sign-off command), OpenROAD, Yosys with
read_slang, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME/platforms/ihp-sg13g2`.

Test command (what CI runs): `make ci`

It runs the model's unit tests, `signoff run signoff/ttdbf.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database and the floorplan check.

Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make finish`, `make signoff`, `make image`.
`READ_LANES` is set in `rtl/ttdbf_pkg.sv`.
