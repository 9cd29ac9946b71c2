Route 13: register port and stop mends, base and I/O revision again
===================================================================

Three faults broke rules of the interface specification at the ports of every
level, and the RTL was changed after freeze for them (commit ``3f3670b``).
The reason is the bench of commit ``1898f1e``, which fails on the RTL before
the mends and passes after them. The base was then laid out again from a
clean clone and signed off with its I/O revision.

Faults and mends
----------------

==========================  ==========================================  ==========================================
fault                       cause                                       mend
==========================  ==========================================  ==========================================
both resets, ``rst_dsp_n``  the clk_dsp reset's report was consumed     the report is sent only once the clk_reg
released first: STATUS      while the clk_reg reset copy still held     reset copy has let go of the toggle
reads 0x000, not 0x400      the event toggle                            (``toggles_live``)
``rst_reg_n`` alone: first  the synchronizer of the clk_dsp status      that synchronizer has no reset and keeps
STATUS read gives           levels was cleared by the clk_reg reset     sampling, since a reset lasts at least 3
DSP_IN_RESET 1, ACTIVE 0    and answered before it refilled             ``clk_reg`` cycles
stop declared with beats    the dispatcher's quiet condition took the   ``ttdbf_beam_out`` gives an idle level,
still in the beam output    synthesis queue, not the output register    which the quiet condition takes, in both
stage                       and skid entry                              tops
==========================  ==========================================  ==========================================

The crossing entries of ``signoff/ttdbf.common.toml`` now give the status
levels their path (a two-flop synchronizer on ``clk_reg`` without reset) and
call the bridge request and acknowledge levels.

Tests before and after
----------------------

``tb/ttdbf_reset_stop_tb.sv`` is an extra bench of all three configurations.
The sign-off command runs it under coverage and mutants. On the RTL before the
mends (``58d95bd``) every run fails on both levels, and on ``3f3670b`` every
run passes:

======================  ==================================================================  ======
run                     failure on ``58d95bd`` (base; the derivative alike)                 mended
======================  ==================================================================  ======
``reset_order``         13 of 32 release cases, all with ``rst_dsp_n`` first: ``STATUS      pass
                        reads 00000000 ... expected 00000400``
``reset_reg_flight``    ``STATUS read 1 after rst_reg_n alone gives 00000004,               pass
                        DSP_IN_RESET set``, and ACTIVE 0 with a frame partly sent
``stop_drain``          5 of 6 stops: ``2 beats taken after a STATUS read returned ACTIVE   pass
                        = 0, the first beat 190 (frame 2, beam 7, sample 6)``
``run_pulse``           ``beat 64 (frame 1, beam 0, sample 0) is ffffffff in a run fed      pass
                        only zeros``: a marker beat became sample time 0
======================  ==================================================================  ======

The base RTL with ``READ_LANES`` set to 3 in a copy of ``rtl/ttdbf_pkg.sv``,
built by hand with Verilator, gave the same picture: all four runs fail on
``58d95bd`` and pass on the mended RTL. That build is not part of the
project's targets.

Function on the mended RTL, from ``signoff run --only
lock,design,bench,coverage,mutants`` on the working trees of ``1898f1e``:
the held benches pass, coverage is 99.5% of lines and 98.4% of branches on
both levels, and mutants stand at 28 of 30 and 17 of 20 (base), 27 of 30
and 16 of 20 (derivative). The new survivor 16 is in
``runs/mutant_proofs.rst``. ``make fourstate`` passed (208 beam beats, 134
register acknowledges).

Layout and sign-off of the base
-------------------------------

A clean clone of ``3f3670b`` ran ``make -k finish views layout-image`` from
04:17 to 06:10 UTC on 2026-12-26 (1 h 53 min, ``THREADS=8``), beside the
function runs above and a CI dry run. The clone then took the bench and
document commits up to ``8185320``, none of them an input of the layout, and
``make -k -j2 signoff-base eco-signoff SIGNOFF_FLAGS=--record`` signed off
the base from 06:10 to 07:00 without building it again:

::

   SIGNOFF PASS ttdbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The I/O revision's ECO stopped in that run, and twice more (below).

The stages as before: clock tree synthesis at +0.048 ns setup, the route
stage without overflow, and one closure round that repaired 26 cells (29
added with 4 diodes, 1 resized) and took 40 min. Rounds 2 and 3 changed
nothing. Every SRAM clock offset lay inside 0.22 to 0.38 ns on the extracted
wires of round 1 (0.253 to 0.362 ns, synthesis bank 0.296 ns), so the new
trim in the closure did not run.

===============================  ===============  ===============
figure (``report.json``)         route_12         route_13
===============================  ===============  ===============
``power_mw`` (goal 64)           49.69            49.36
``clock_power_mw``               15.75            15.56
``sequential_power_mw``          20.54            20.52
``combinational_power_mw``       7.46             7.35
``macro_power_mw``               5.93             5.93
``leakage_power_mw``             0.110            0.110
setup, slow corner (ns)          +0.125           +0.052
hold, fast corner (ns)           +0.055           +0.067
hold, slow corner (ns)           +0.249           +0.193
clock-pin slew (ps, limit 150)   74.7             97.6
port register skew (ns, 0.5)     0.178            0.377
``clock_skew_ns``                0.898            0.908
static IR drop                   0.12%, 1.48 mV   0.13%, 1.61 mV
placed cells                     70,344           70,420
cell area (um2)                  1,187,478        1,184,720
===============================  ===============  ===============

Setup is 73 ps lower and the clock-pin slew and port register skew higher,
each still inside its limit. We did not trace these shifts; the RTL change
adds a few gates at the beam output and the register port, and the layout
was placed and routed anew from them.

``make clock-report`` on the final database, extracted wires:

==========  ==========================  ===========  ==============================
corner      clk_dsp insertion (ns)      skew (ns)    SRAM offset (ns)
==========  ==========================  ===========  ==============================
slow        2.110 (1.874 to 2.719)      0.844        0.228 to 0.331
typical     1.400 (1.240 to 1.783)      0.544        0.166 to 0.233
fast        0.994 (0.882 to 1.238)      0.356        0.120 to 0.168
==========  ==========================  ===========  ==============================

Every SRAM offset is inside its window at both corners, so the clock report
passes, and its row leaves ``signoff/pending``. The synthesis bank's macro,
at 0.411 ns in route_12, is at 0.281 ns.

Project scripts on the base, all passed in the same make: the clock report
and its fault run, the scan shift simulation through the eight chains
(8,442 scan flops) and its fault run, the four-state simulation, the
floorplan and scan check and its fault run, the view check at three corners
(largest model difference 0.010 ns) and its fault run.

I/O revision
------------

The ECO script stopped twice on the new base before it ran through, in the
same clone, each time with ``make eco-signoff SIGNOFF_FLAGS=--record``:

* ``8185320``: ``[ERROR RSZ-0074] Failed to build tree from global routes for
  pin 'fanout11889/X' and net 'net11881' ... found route to 1 pins, expected
  4``. The resizer builds its trees from the global routes, and a net whose
  port buffers had moved to the north edge still had its old route. Commit
  ``63189b3`` closes the incremental global route after the moves and opens
  it again before the repair.
* ``63189b3``: ``[ERROR DPL-0036] Detailed placement failed`` on the four
  diodes of the first antenna round (``Use remove_fillers before detailed
  placement``). Earlier bases needed no antenna round in the ECO, so the
  loop had not run with the rows full of decap and fill. Commit ``035b7d4``
  takes the fill out around each round.
* ``035b7d4``, from 07:07 to 08:14 UTC:

::

   SIGNOFF PASS ttdbf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts 0 cells added (the four diodes are not counted), 0 removed,
8 resized and 39 moved, 0.067% of the placed cells. The ECO script's own
check counts 4 added, 8 resized and 37 moved, 0.070%, and passed, as did its
fault run and the view check (largest model difference 0.010 ns).

====================  ===============  ===============
figure                route_12         route_13
====================  ===============  ===============
``power_mw``          49.69            49.36
setup, slow (ns)      +0.143           +0.138
hold, fast (ns)       +0.055           +0.067
clock-pin slew (ps)   74.7             97.6
port skew (ns)        0.168            0.378
static IR drop        0.12%            0.13%
====================  ===============  ===============

``runs/signoff.csv`` takes the base's and the I/O revision's rows from this
run. The derivative's rows are still lanes2_route_2's.

Not run
-------

The derivative was not laid out with the mends; its function, synthesis and
early run pass in CI. No release run: ``--release`` compares with the rows
that this run wrote, and the derivative is not signed off. The shifts in
setup, clock-pin slew and port skew against route_12 are not traced.
