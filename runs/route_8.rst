Route 8: release 1.0 rebuilt after the derivative's flow changes
================================================================

Review finding D2 asks that the Makefile and flow changes made for the
two-lane derivative leave the base and its I/O revision building to release
1.0's netlists, databases, views and GDS. Those changes, at commit
``63bc4d9``, are:

* the derivative's make targets (``lanes2-NAME``, ``lanes2-signoff``,
  ``level-signoff``), which the base's targets do not call;
* a hook in ``flow/floorplan.tcl`` (after the module guides) and one in
  ``flow/place.tcl`` (after the electrical repair) that source a level's own
  script named by ``FLOORPLAN_EXTRA`` or ``PLACE_EXTRA``; both are empty for
  the base, and the two stage rules depend on them;
* ``scripts/fourstate.sh`` reading the design description named by
  ``DESIGN_JSON`` (``design.json`` for the base).

No RTL, constraint or testbench file of release 1.0 changed.

The run
-------

``make -k -j2 signoff-base eco-signoff THREADS=8`` in a clean clone of
``63bc4d9`` beside the limits' source, with ``build`` linked to an empty
folder, from 00:05 UTC on 2026-12-25, side by side with the derivative's
flow at 7 threads. The base's final database was written at 01:49 (1 h
44 min), the I/O revision's at 02:11.

Comparison with route 7
-----------------------

``scripts/compare_builds.sh`` compares two build folders: final databases,
netlists, LEF, SDC and the Liberty models of three corners by MD5, the SPEF
of three corners by MD5 without the ``*DATE`` line, and the GDS by KLayout's
``LayoutDiff``. Against route 7's build of ``v1.0`` it printed, for both
revisions, ``same`` on every file and ``equal layouts`` on both GDS, and
ended on ``COMPARE EQUAL``:

================================  ================================
file                              MD5 (route 7 and route 8)
================================  ================================
base ``6_final.odb``              ``bbb8c252b9b88e7ba240fd103c36c322``
base ``ttdbf.v``                  ``6be5dc313f0eb79dcb20037f0586bafa``
base ``ttdbf.lef``                ``369e2deebfbbe65674feded9f32861da``
base ``ttdbf_slow.lib``           ``ca194d71a0435a4cc8b84cc9406748ac``
I/O revision ``6_final.odb``      ``4a2923243c3546a08fac29e0037de6d1``
I/O revision ``ttdbf.v``          ``35fb4d4fa45a5fb7ca3da8d4f96a5747``
I/O revision ``ttdbf.lef``        ``6f57361d14396f38825714047177fc34``
I/O revision ``ttdbf_slow.lib``   ``4188189c1b72281afa79ae6010f1b3dd``
================================  ================================

Every intermediate database of the base (floorplan, placement, clock tree,
route, each closure round) was byte-identical to route 7's as well.

The comparison script fails on a bad input: against a build folder whose
base LEF had one pin renamed and whose base GDS was the I/O revision's, it
printed ``differs`` on exactly those two files and ended on
``COMPARE DIFFERENT`` with exit status 1.

Verdicts
--------

The base's sign-off in the same run: ``SIGNOFF PASS ttdbf: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` (lock and record included).
The I/O revision's: ``SIGNOFF PASS ttdbf_eco: 31 passed; not applicable:
rebuilt, levels, faults``. The project's scripts all passed in the same
command, each with its fault run (clock report, scan shift, four-state,
floorplan and scan check, view checks, the I/O revision's check), and the run
ended at 02:59 UTC with ``EXIT 0``, 2 h 54 min in all. The floorplan check of
that commit had seven planted faults; the two added later (outline and lane
position) do not change any build.

So release 1.0's databases, netlists, views and GDS stand unchanged after the
derivative's changes to the Makefile and flow scripts. Later commits change
the derivative's own files, the project's check scripts, CI and the
documents. One later change touches the base's stage rules in form only: the
second and third closure rounds are written under ``CLOSURE_ROUNDS``, whose
default of 3 gives the base the same rules and commands as before, while the
derivative's first pass sets it to 1 (commit ``34cd21f``).
``flow/floorplan.tcl``, ``flow/place.tcl`` and every other flow script the
base runs are unchanged since this run.
