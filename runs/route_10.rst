Route 10: release 1.1, all three levels in one run
==================================================

``make -k -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``d58a18b``, standing beside the limits' source so that the lock check could
run, with ``build`` an empty folder of the clone. The base and the I/O
revision ran at ``THREADS=8`` and the derivative at ``LANES2_THREADS=7``
(the Makefile's defaults). The run started at 11:20:19 and ended at
14:09:39 UTC on 2026-12-25, 2 h 49 min in all, and printed ``EXIT 0``.
Nothing was run by hand between its steps.

The sign-off command ran with ``--release`` inside the one command, so each
level's whole sign-off is also its release run: every check runs, nothing
may be open, record compares the run's figures with the committed
``runs/signoff.csv`` instead of writing them, the derivative's added
testbench does not count for the mutants, and the IHP extra DRC rules are
left out above 10,000 cells, as the command does at every release.

Verdicts
--------

================================  =====================================================
configuration                     verdict (``--release``)
================================  =====================================================
``signoff/ttdbf.toml``            ``SIGNOFF PASS ttdbf: 30 passed; not applicable:
                                  frozen, rebuilt, levels, faults``
``signoff/ttdbf_eco.toml``        ``SIGNOFF PASS ttdbf_eco: 31 passed; not applicable:
                                  rebuilt, levels, faults``
``signoff/ttdbf_lanes2.toml``     ``SIGNOFF PASS ttdbf_lanes2: 31 passed; not
                                  applicable: frozen, rebuilt, levels``
================================  =====================================================

Lock and record passed on all three (record: 19 figures for the base and
for the derivative, 20 for the I/O revision). The derivative's fault run (the lanes' meeting,
review finding D1) passed inside its sign-off. ``report.json`` of each
holds ``"release": true`` and an empty list of checks not run.

The derivative's early run is not part of a whole or release run, and its
'tool:' row in ``signoff/pending`` covers nothing there; the release passed
with that row in the file.

Project scripts
---------------

Every project script and fault run passed in the same command:

* base: clock report at three corners and its fault run, scan shift through
  the eight chains of the routed netlist (8,441 scan flops) and its fault
  run, four-state simulation, floorplan and scan check and its fault run,
  view check at three corners (largest model difference 0.013 ns, at most
  0.030) and its fault run (the five planted faults caught);
* I/O revision: its own check (``make check-eco``) and fault run, and its
  view check (largest difference 0.019 ns);
* derivative: the same scripts as the base on its own folder (scan shift
  through eight chains, 12,076 scan flops; view check largest difference
  0.011 ns, and its fault run with the five planted faults caught), and the
  lane coverage
  (lane 1 held in 209 cycles of run ``test=lanes``) with its fault run on
  the base.

Stage times
-----------

==================================  =================  =================
stage (end time, UTC)               base and I/O       derivative
==================================  =================  =================
synthesis and floorplan             11:21              11:21
placement                           11:32              11:42
clock tree                          11:36              11:48
global route                        11:53              12:12
detailed route                      12:16              12:50
closure (base: 3 rounds;            13:04              13:23
derivative: 1 round)
final database and views            13:05              13:25
sign-off with ``--release``         13:38              13:56
I/O revision: ECO, views            13:46
I/O revision sign-off               14:02
project scripts, last               14:09              14:09
==================================  =================  =================

The derivative's chain took 2 h 36 min to its sign-off's end and 2 h 49 min
to the end of its scripts, against about 3 h 30 min of stage time in
lanes2_route_2 (run stage by stage, leaving out a first closure attempt
that was replaced). Most of the difference is the sign-off: 58 minutes there
in a whole run, 30 minutes here with ``--release``. The longest check of each
sign-off with ``--release`` (DRC or routing) took 881 to 1,241 s.

Against the signed-off databases
--------------------------------

``scripts/compare_builds.sh /var/cache/d2-build build`` (route 8's build,
the release 1.0 databases) ended on ``COMPARE EQUAL``: both revisions' final
databases, netlists, LEF, SDC and Liberty models have the same MD5 sums
(base ``6_final.odb`` ``bbb8c252...``, I/O revision ``4a292324...``), the
SPEF files differ only in their date line, and KLayout finds both GDS files
equal. Release 1.0's two revisions are therefore rebuilt exactly by release
1.1's flow, which holds every flow change the derivative made (route_9 had
shown this for ``a5f30fe``; this run covers the later closure step of
``0fbdfe2``, which the base does not take).

``COMPARE_LEVELS=ttdbf_lanes2 scripts/compare_builds.sh`` against the main
checkout's build of lanes2_route_2 ended on ``COMPARE EQUAL`` as well: the
derivative's final database (``999cbd4d...``), netlist, views and SPEF are
those of the signed-off pass, and KLayout finds its GDS equal. Its
synthesized netlist, placement, clock tree, global and detailed route and
closure database were byte-identical to lanes2_route_2's at each stage. So
the run records of lanes2_route_2 and of route 6 to route 9 hold for
release 1.1 as built by one command.

What the tag holds
------------------

The tag ``v1.1`` is on the landing commit. It differs from ``d58a18b`` in
the README, the run records, the integration notes and four scripts that
neither the build nor the sign-off reads (``scripts/path_trace.tcl``,
``scripts/net_layers.py``, ``scripts/clock_paths.tcl``, and
``scripts/compare_builds.sh``, which gained ``COMPARE_LEVELS``).
