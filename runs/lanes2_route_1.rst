Two-lane derivative, route 1: first full pass
==============================================

The derivative's first pass from placement 2 (``runs/lanes2_placement.rst``)
through clock tree, routing, closure, GDS, views and the whole sign-off, with
``make -k lanes2-signoff SIGNOFF_FLAGS=--record`` at 7 threads in the main
checkout (flow of ``63bc4d9``, closure rule of ``34cd21f``), beside route_8's
rebuild of release 1.0 at 8 threads.

Stages
------

===================  ===============  ==============================================================
stage                time (UTC)       figures (flow's own, slow corner, 5% OCV)
===================  ===============  ==============================================================
clock tree           00:19 to 00:25   setup WNS +0.034 ns, hold +0.020 ns slow, +0.037 ns fast;
                                      518 SRAM input delay cells; 71 clock nets split
                                      (145 buffers); no gated tree rebuilt (no net below a gate
                                      spanned the limit); 93,641 cells
route                00:25 to 01:40   global route overflow 0, detailed route 0 violations;
                                      setup WNS -1.385 ns, TNS -10.13 ns (47 endpoints, the
                                      request paths to delay line 6's address pins); hold +0.067 ns;
                                      97,605 cells
closure round 1      01:40 to 02:20   killed by the kernel's out-of-memory handler in its detailed
(first attempt)                       route: route_8's two sign-off runs (several KLayout DRC
                                      processes) ran beside it on the 47 GB machine
closure round 1      02:52 to 03:48   repair: 97 cells added, 35 resized, 43 antenna diodes,
                                      131,706 decap cells, 195 nets rerouted; estimated setup
                                      +0.065 ns after repair, -1.111 ns once the new wires were
                                      extracted (22 endpoints); hold +0.066 ns fast
finish, GDS, views   03:48 to 03:52
sign-off             03:52 to 04:51
===================  ===============  ==============================================================

Each closure round of the derivative re-routes in detail for about an hour,
so this first pass takes one round (``LANES2_CLOSURE_ROUNDS=1`` in the
Makefile; the base keeps three). The second and third rounds, which closed
the base's last paths, belong to the derivative's closure.

The route stage's failing paths ran from the lanes' request registers through
the address select to delay line 6. The closure round repaired them: the
worst of them is no longer among the failing endpoints at sign-off.

Sign-off
--------

``signoff run signoff/ttdbf_lanes2.toml --record`` in both modes at every
corner:

::

   SIGNOFF FAIL ttdbf_lanes2 (not signed off): 29 passed; failed: slack;
   not applicable: frozen, rebuilt, levels, record

Every check but slack passed: lock, design, bench, coverage, mutants,
gatesim, size (75,965 cells without buffers and ties, bar 96,000), equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained,
exceptions, goals and faults (the D1 fault caught by bench:lanes). Record
was not applicable because ``--record`` wrote the derivative's 17 figures to
``runs/signoff.csv`` (the base's and I/O revision's rows are unchanged).
Figures from ``report.json``:

=================================  ==========================================
figure                             derivative, lanes2_route_1
=================================  ==========================================
setup slack, slow corner           -1.111 ns, 22 of 24,243 endpoints, -12.13 ns
hold slack                         +0.066 ns, met in both modes
clock-pin slew, typical corner     67.5 ps (at most 150)
port register skew, clk_dsp        0.041 ns slow, 0.032 ns typical
cell area                          1.688 mm2 (die 5.0625 mm2)
power at the workload              98.2 mW (typical corner)
static IR drop                     0.17% VDD, 0.16% VSS
worst capacitance                  292 fF of 300, a read-data register's
                                   output, which loads both lanes' selects
=================================  ==========================================

The slack row of ``signoff/pending`` was added after this run; the same
command with ``--only slack`` on the same databases then gives OPEN for
slack (see the README).

The one failing group is the accumulator bank read-out:
``u_beam_accum.retire_bank[2]`` through the bank and bin select to
``u_beam_accum.read_real[10]`` (-1.111 ns), and 21 more endpoints of
``read_real``, ``read_imag``, ``read_beam``, ``reading``, ``bound`` and
``complete``, 12.13 ns in all. At two lanes there are four accumulator banks
(two at one lane), so the select that the retiring bank drives spreads over
twice the registers: on the worst path a ``nor2`` drives a tree of seven
fanout buffers, most of them ``sg13g2_buf_1``, and a ``nand3_1`` drives
136 fF with a 1.85 ns slew (1.63 ns). The base, with two banks, met setup on every path. This
is the first item of the derivative's closure (stronger drivers and a
duplicated select per bank pair in repair, or a register stage in the
derivative's own design description if repair cannot close it).

Project scripts
---------------

Run on the final database with ``make -k -j3 lanes2-clock-report
lanes2-clock-report-fault lanes2-scan-shift lanes2-scan-shift-fault
lanes2-fourstate lanes2-check-floorplan lanes2-check-floorplan-fault
lanes2-view-check lanes2-view-check-fault`` (``CLOCK_DB`` and ``SCAN_DB`` the
final database) while the sign-off ran; all passed, 4 min 9 s, exit status 0:

* clock report at three corners: all checks passed; clk_dsp at the slow
  corner 11,615 register pins, insertion 2.046 to 2.550 ns (skew 0.504 ns),
  at the typical corner 1.371 to 1.696 ns (0.325 ns); SRAM clock offsets
  0.17 to 0.25 ns at the typical corner; its fault run caught both planted
  faults;
* scan shift simulation of the routed netlist: all eight chains shift
  (seven of 1,655 to 1,660 flops, chain 7 the 164 clk_reg flops, 11,779 in
  all); the fault run caught every broken chain and passed the untouched
  one;
* four-state simulation of the derivative's RTL: passed;
* floorplan and scan check on the placement: all passed; fault run caught
  all nine planted faults;
* view check at three corners: all passed; fault run caught all five.

``make -k lanes2-signoff`` then ran the same scripts itself after the
sign-off, and the lane coverage script on the sign-off's coverage run
(``LANE_COVERAGE PASS``, 804 and 209) with its fault run
(``make lane-coverage-fault``); all passed. The command ended at 05:02 with
exit status 2, from the sign-off's FAIL on slack alone; from the restarted
closure round it took 72 min, sign-off and scripts included.

Hand-off views in ``build/ttdbf_lanes2/views`` (``make lanes2-views``): GDS,
LEF, Liberty at three corners, netlist, SPEF at three corners and SDC.
