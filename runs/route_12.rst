Route 12: release 1.2's design, recorded
========================================

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``879715f`` (the clock tree sized to its loads and the new clock gates),
beside the limits' source, from 17:46 UTC on 2026-12-25, at the Makefile's
thread counts. It writes each level's figures to ``runs/signoff.csv``, which
a release run compares against and cannot write itself. Until 17:59 it ran
beside route_11, and until 19:11 beside the mutant proofs and a CI dry run,
itself at a lower priority (``nice 10``), so its stage times are not
representative.

Verdicts
--------

================================  =====================================================
configuration                     verdict (``--record``, whole run)
================================  =====================================================
``signoff/ttdbf.toml``            ``SIGNOFF PASS ttdbf: 29 passed; not applicable:
                                  frozen, rebuilt, levels, faults, record``
``signoff/ttdbf_eco.toml``        ``SIGNOFF PASS ttdbf_eco: 30 passed; not applicable:
                                  rebuilt, levels, faults, record``
``signoff/ttdbf_lanes2.toml``     not run: the derivative's route stage stopped
                                  on global-route overflow (below)
================================  =====================================================

Record is not applicable in a run that writes it. The base's and the I/O
revision's rows of ``runs/signoff.csv`` are this run's; the derivative's
rows are still lanes2_route_2's.

Base against release 1.1
------------------------

From ``report.json`` of each sign-off (route_10 for release 1.1). Power is at
the typical corner on the workload.

===============================  ===============  ===============
figure                           release 1.1      route_12
===============================  ===============  ===============
``power_mw`` (goal 64)           72.19            49.69
``clock_power_mw``               35.41            15.75
``sequential_power_mw``          23.48            20.54
``combinational_power_mw``       7.36             7.46
``macro_power_mw``               5.93             5.93
``leakage_power_mw``             0.108            0.110
setup, slow corner (ns)          +0.082           +0.125
hold, fast corner (ns)           +0.084           +0.055
hold, slow corner (ns)           +0.191           +0.249
clock-pin slew (ps)              79.2             74.7
port register skew (ns)          0.128            0.178
``clock_skew_ns``                0.392            0.898
mean clock arrival, slow (ns)    2.030            2.391
static IR drop                   0.19%, 2.28 mV   0.12%, 1.48 mV
placed cells                     72,458           70,344
cell area (um2)                  1,248,579        1,187,478
clock gates                      98               118
===============================  ===============  ===============

The base saves 22.5 mW, 31%. Route_11 measured the sized tree alone at
54.09 mW, so the tree gave 18.1 mW and the 20 new gates 4.4 mW more, close
to the 20.1 and 4.2 mW that ``runs/power_1.rst`` priced. The sequential
power falls by 2.9 mW because 674 more registers now sit behind gates
(4,658 against 3,984).

``scripts/power_table.py`` on this sign-off gives the clock network by role:

=====================  =========================  =======  ============
role                   cells                      mW       release 1.1
=====================  =========================  =======  ============
leaf                   673 buf_4, 33 buf_8,       6.32     17.80 (826
                       8 buf_16                            buf_16)
root and trunk         226 buf_16, 41 buf_8       7.16     12.87 (390)
delay                  42 buf_16                  0.97     0.43 (19)
dummy load             none                       0        2.71
SRAM tree              14 buf_16, 18 buf_8        0.62     0.54
split                  23 buf_4, 1 buf_8          0.15     0.41
clk_reg tree           47                         0.11     0.27
gated trees            1,416                      0.21     0.20
clock gates            118                        0.21     0.18
total                                             15.75    35.41
=====================  =========================  =======  ============

The leaves that run every cycle fell from 826 to 714, since more registers
are gated. The builder added 23 more delay buffers to balance the gated
branches against the free tree.

Clocks
------

``make clock-report`` on the final database, extracted wires:

==========  ==========================  ===========  ==============================
corner      clk_dsp insertion (ns)      skew (ns)    SRAM offset (ns)
==========  ==========================  ===========  ==============================
slow        2.315 (1.952 to 2.809)      0.857        0.235 to 0.411
typical     1.513 (1.306 to 1.828)      0.522        0.161 to 0.273
fast        1.062 (0.933 to 1.271)      0.339        0.108 to 0.186
==========  ==========================  ===========  ==============================

Route_10's final tree read 0.39 ns of skew at the slow corner. Both ends of
the spread are now registers behind new gates: ``u_synthesis.history_base``
arrives earliest and the lane's ``next_tags`` latest, at every corner. Timing
closed with it (setup +0.125 ns, hold +0.055 ns), and the new gates were
chosen for launching slack above 0.5 ns. The SRAM clock offset of
the synthesis bank's macro (``u_synthesis.u_sram.u_macro/A_CLK``) is
0.411 ns at the slow corner, 11 ps outside the plan's window of 0.20 to
0.40 ns, so the clock report fails on it (``CHECK sram_offset_slow FAIL``).
Sign-off's setup and hold at that macro pass at both corners. The offset is
trimmed at clock tree synthesis and again on the global route, and the
closure rounds moved the register tree's mean arrival after the last trim.
It is listed in ``signoff/pending`` under ``clock_report``.

I/O revision
------------

The ECO script ran on this base's routed database, and the I/O revision's
sign-off passed with its frozen table (ports, logic, clock tree, outline)
against it. Sign-off counts 0 cells added, 0 removed, 3 resized and 39
moved, 0.060% of the placed cells (release 1.1: 2 resized, 38 moved,
0.055%); the ECO script's own count is 37 moved, the beam stream's port
buffers. Its own check (flops, pins, beam pins, budgets, share) and view
check passed.

====================  ===============  ===============
figure                release 1.1      route_12
====================  ===============  ===============
``power_mw``          72.18            49.69
setup, slow (ns)      +0.210           +0.143
hold, fast (ns)       +0.083           +0.055
clock-pin slew (ps)   79.2             74.7
port skew (ns)        0.128            0.168
static IR drop        0.19%            0.12%
====================  ===============  ===============

Derivative
----------

The derivative's route stage stopped on global-route overflow:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   ROUTE incremental route failed, routing again: GRT-0232
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   ROUTE overflow_total 14

All 14 overflowed cells lie within x 1,519 to 1,548 um and y 410 to 497 um,
the west mouth of the pin channel between the delay-line macros of elements
6 and 7. Several have no horizontal capacity, since they lie over a macro's
edge, and they carry clock leaf nets (``clknet_8_173__leaf``,
``clknet_8_174__leaf``), the SRAM clock and tie nets to the macros' pins.
The first global route of the stage had no overflow. The trim of the SRAM
clock stages and the legalization after it came first, and the incremental
route then failed, as did the full route with 50 congestion iterations.
The derivative's clock tree synthesis had passed (setup +0.081 ns, hold
+0.037 ns at the fast corner). Release 1.1's derivative and route_11's,
on the same floorplan, routed without overflow. The cause is not found yet,
and the derivative is not signed off at this commit; it is listed in
``signoff/pending`` under ``lanes2_route``.

Project scripts
---------------

On the base: the scan shift simulation through the eight chains (8,441
scan flops) and its fault run, the four-state simulation, the floorplan and
scan check and its fault run, the view check at three corners (largest
model difference 0.009 ns) and its fault run, and the clock report's fault
run passed. The clock report itself failed at the slow corner on the
synthesis bank's SRAM offset, as above, and passed at the typical and fast
corners. On the I/O revision: its own check and fault run and its view
check passed. ``make`` ended with exit status 2, from the clock report and
the derivative.

Not run
-------

No release run: ``--release`` compares the figures with ``runs/signoff.csv``,
which this run wrote. The derivative has no sign-off, views or scripts.
