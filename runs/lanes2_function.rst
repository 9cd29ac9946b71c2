Two-lane derivative: function with the held testbench
======================================================

The derivative runs the testbench of release 1.0 unchanged (``tb/``,
``tests/``, both held byte-identical to the locked copies). Every figure
below is from the sign-off command on ``signoff/ttdbf_lanes2.toml`` at the
derivative's first commit (``63bc4d9``; the RTL is release 1.0's with the
derivative's package file), unless another run is named.

Bench and coverage
------------------

``signoff run signoff/ttdbf_lanes2.toml --only lock,design,bench,coverage``:

* lock, design, bench and coverage passed: all 12 runs print BENCH PASS.
* ``bench_sample_interval_cycles`` 256 and ``bench_read_lanes`` 2, so the
  locked goals (256 x 2 = 512 cycles at most, two lanes) hold.
* coverage: 99.5% of lines (947 of 952) and 98.5% of branches (392 of 398).
  Not reached: the lane's default fetch state (``rtl/ttdbf_lane.sv:147``),
  both arms of its clamp constant (``:342``), the scan-mode arm of the reset
  synchronizer's output and the rotator's two saturation arms, as at one
  lane.

Review finding D1: the lanes' meeting
-------------------------------------

Whether the two lanes meet on one delay line is decided inside the block, so
it is shown in two ways.

The planted fault ``lane_advances_without_grant``
(``designs/ttdbf_lanes2/faults/lane_advances_without_grant.patch``) makes a
lane fire, move to its next tap and take the delay line's read data whether
or not it holds the grant. ``signoff run signoff/ttdbf_lanes2.toml --only
faults`` passed: the clean copy passed the bench and the faulty copy failed
it in bench:lanes::

   caught by bench:run/test=lanes: BENCH FAIL lanes: beam stream: beat 712
   (frame 11, beam 1, sample 0) is beam 1 0005003e, model gives beam 1
   000a0042 (at 361481.0 ns)

``scripts/lane_coverage.py`` reads the coverage data of the same command's
coverage run and counts, per run, the arbiter's not-granted branch
(``grant[lane] = 1'b0``) and each lane's hold branch (the else of
``if (advance)``, taken only by a lane that requests and lost the grant)::

   LANE_COVERAGE run test=lanes not_granted 539 hold g_lane[0]=0 g_lane[1]=209
   LANE_COVERAGE run test=pressure,seed=2 not_granted 257 hold g_lane[0]=0 g_lane[1]=0
   LANE_COVERAGE total not_granted 804 hold 209 over 12 runs
   LANE_COVERAGE PASS

The whole sign-off of lanes2_route_1 ran the script on its own coverage run,
as ``make lanes2-signoff`` does, and printed the same totals (804 and 209)
and ``LANE_COVERAGE PASS``.

Lane 1 held its request in 209 clock cycles of bench:lanes, and lane 0, the
lowest lane, never lost the grant, as the plan says. The not-granted count is
of evaluations of the combinational conflict check, which include
evaluations between clock edges, so the hold count is the one that counts
cycles: the held cycles all come from bench:lanes. Of the other runs,
bench:pressure shows 257 evaluations and no held cycle, and the rest one
evaluation or none; why the conflict check evaluates true there without a
held cycle was not traced further.

The script fails on the one-lane base's coverage (``signoff run
signoff/ttdbf.toml --only coverage``; ``make lane-coverage-fault``), where no
lane can lose the grant::

   LANE_COVERAGE total not_granted 0 hold 0 over 12 runs
   LANE_COVERAGE FAIL the arbiter's not-granted branch is not reached

Mutants
-------

``signoff run signoff/ttdbf_lanes2.toml --only mutants`` passed both bars,
with five survivors. Two are the release's (the FFT's first-stage delay flag
without reset and the bridge request guard, both argued indistinguishable at
the ports in the README). Three are new at two lanes, and the held testbench
cannot be changed for this job, so they stay listed:

* survivor 5: ``g_lane[1].u_lane.g_half[0].tags[0]`` stuck at 0
  (``rtl/ttdbf_lane.sv:365``);
* survivor 91: ``fetch_state == FETCH_IDLE`` inverted in the logic of
  ``g_lane[1].u_lane.table_address`` (``rtl/ttdbf_lane.sv:162``);
* survivor 104: ``g_lane[1].u_lane.sum_write`` stuck at 1 in the enable of a
  branch-sum register of lane 1 (``rtl/ttdbf_lane.sv:377``).

All three are in lane 1. No analysis of them has been made beyond the
command's notes, which do not set them aside as proved equivalent.

Four-state simulation
---------------------

``make lanes2-fourstate`` (``scripts/fourstate.sh`` with the derivative's
design description) passed: the four-state Icarus simulation of the RTL at
two lanes ends on FOURSTATE PASS with no unknown control output after reset.

Early constraints on the synthesized netlist
--------------------------------------------

``make lanes2-early`` (``signoff run --early`` on
``build/ttdbf_lanes2/1_synth.v``): lock, constrained and sdc passed;
exceptions is open under a 'tool:' row of ``signoff/pending``. The three
exceptions that bound ``scan_in`` and ``scan_out`` in func match no path in
a netlist whose flops have no scan pins yet, although the command's help says
it leaves that judgement out while chains are unstitched. The same
exceptions match their paths in the base's early run on its placed database
in CI, and in the derivative's whole run on its routed database.
