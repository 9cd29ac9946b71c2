# Orrville-TTDBF

The receive beamformer of a sonar stave chip: eight hydrophone element
streams in, eight beam streams out. Each element is delayed by whole samples
in its own SRAM delay line, split into 16 subbands by a 2x-oversampled
polyphase bank, turned by the fine delay and carrier phase per subband, summed
over the elements of each beam and rebuilt by a synthesis bank. The block is
built in IHP SG13G2 at 115 MHz (`clk_dsp`) with a 25 MHz register port
(`clk_reg`), ten SRAM macros and one read lane.

![placed block](doc/images/ttdbf_placed.png)

The picture is the placement at one lane on a 2,060 um die (runs/placement_2.rst).
The design is placed, not routed, and not signed off.

## Targets and results

Each row names the run its figure comes from; the runs are listed in
`runs/README.rst` with their commits. "not yet" means no measurement.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz, setup at the slow corner, 5% OCV, 0.261 ns uncertainty | placed WNS -9.68 ns, TNS -1,775 ns (ideal clocks, RTL before the path fixes of 2e34740) | place_1lane |
| hold | slow and fast corners, 50 ps uncertainty | not yet | |
| element stream budget | 3.1 ns in and out | not yet; constraints pass `signoff run --early` | |
| beam stream budget | 3.5 ns in and out | not yet | |
| register port budget | 16 ns in and out | 21.5 ns slack at placement (ideal clocks) | place_2lanes |
| rate | one sample per element every 512 / lanes cycles | 512 cycles at one lane, goal cycles x lanes <= 512 met | bench:workload at 2e34740 |
| longest reg_ack wait | 12 clk_reg cycles | 6 cycles | bench:swap at 2e34740 |
| cells | about 32,000 placed | 63,517 placed, 47,097 without buffers | place_1lane |
| utilization | 56% | 57.2% at 2,060 um | place_1lane |
| static IR drop | 3% per rail | not yet | |
| layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `scripts/check_floorplan.tcl` | place_1lane |

## What is closed and open

Closed:

* Specification with exact arithmetic (`doc/plan.rst`), interface
  specification (`doc/interface.rst`) and review table with R1-R10 and the
  cases S1-S5 (`doc/design_review.rst`).
* Bit-exact reference model with 23 unit tests (`model/`).
* Full RTL of every unit, sized at one lane (`runs/sizing.rst`).
* Top-level testbench of 12 runs written from the specification, passing on
  the RTL: workload at 512 cycles per sample, protocol, resets, swap, order,
  lane conflict and restart.
* Mutants pass (4 survivors at 2e34740: an FFT delay flag without reset, the
  bridge request guard, the page of a partly handed-out frame and the oldest
  frame parity; each still needs a better test). Coverage passed at two lanes.
* Constraints for both modes pass `signoff run --early`; the floorplan check
  passes on the one-lane placement.

Open:

* Timing: placed WNS -9.68 ns. The RTL path fixes of 2e34740 reach 8.7 ns of
  logic without wires and have not been placed yet. The FFT butterfly feedback
  loops, the synthesis overlap-add and the multiplier final adds need more.
* Congestion: the one-lane placement ends in global-route congestion, with the
  middle band's logic gathered at its centre.
* Clock tree, routing, GDS and the full sign-off run; RTL freeze and the
  outline; the I/O ECO revision.
* Duplicated carry-select adder function in four RTL files.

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
