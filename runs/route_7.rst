Route 7: both revisions in one run from a clean checkout of release 1.0
=======================================================================

``make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``14bb122`` (tag ``v1.0``), standing beside the limits' source so that
the lock check could run, with ``build`` linked to an empty folder. The run
started at 16:58 and ended at 19:55 UTC on 2026-12-24, 2 h 57 min in all,
and printed ``EXIT 0``. Nothing was run by hand between its steps.

Verdicts
--------

============================  ======================================================
configuration                 verdict
============================  ======================================================
``signoff/ttdbf.toml``        ``SIGNOFF PASS ttdbf: 29 passed; not applicable:
                              frozen, rebuilt, levels, faults, record``
``signoff/ttdbf_eco.toml``    ``SIGNOFF PASS ttdbf_eco: 30 passed; not applicable:
                              rebuilt, levels, faults, record``
============================  ======================================================

Lock passed on both. Record was not applicable because ``--record`` writes
the figures rather than comparing them (17 figures for the base, 18 for the
I/O revision).

The project's scripts all passed in the same command, each with its fault
run, whose deliberate failures show in the log as ``CHECK ... FAIL`` lines
that the fault targets then look for: the clock report at three corners, the
scan shift simulation through the eight chains of the routed netlist (8,441
scan flops), the four-state simulation, the floorplan and scan check, the
view check of each revision, and the I/O revision's check (``make
check-eco``).

Against route 6
---------------

The run repeated route 6 exactly:

* the closure rounds printed the same figures (round 1 -0.391 ns after 53
  changes by repair and 117 rerouted nets, round 2 +0.082 ns, round 3
  nothing to repair), and the ECO script the same counts (72,419 cells
  locked, 0 added, 0 removed, 2 resized, 37 moved, 1,085 nets rerouted of
  which 80 were touched, 0 route violations);
* ``runs/signoff.csv`` was written again and came out byte-identical to the
  committed file of route 6, for both revisions;
* the final databases of both revisions (``6_final.odb``) are byte-identical
  to route 6's, as are the netlists, LEF abstracts, SDCs and the Liberty
  models of all three corners (compared by MD5);
* the SPEF files differ only in their ``*DATE`` line;
* the GDS files differ in bytes, and KLayout's layout comparison
  (``LayoutDiff.compare``) finds each revision's GDS equal to route 6's.

So every figure that the README and the integration notes give from route 6
holds for release 1.0 as built by one ``make -k -j2 signoff``.
