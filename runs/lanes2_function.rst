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
the ports in the README). Three are new at two lanes, all in lane 1:

* survivor 5: ``g_lane[1].u_lane.g_half[0].tags[0]`` stuck at 0
  (``rtl/ttdbf_lane.sv:365``);
* survivor 91: ``fetch_state == FETCH_IDLE`` inverted in the logic of
  ``g_lane[1].u_lane.table_address`` (``rtl/ttdbf_lane.sv:162``);
* survivor 104: ``g_lane[1].u_lane.sum_write`` stuck at 1 in the enable of a
  branch-sum register of lane 1 (``rtl/ttdbf_lane.sv:377``).

Added testbench for lane 1
--------------------------

The held testbench stays as it is, so the derivative has an added testbench
of the same top (``designs/ttdbf_lanes2/ttdbf_lanes2_tb.sv``, an
``[[extra_bench]]`` of ``signoff/ttdbf_lanes2.toml``), written from the
specification and the model and checking every output beat against the
model's vectors (``tests/cases``: swap, race, steady). It has two runs:

* ``swaps``: a stall on the beam stream puts lane 1 160 to 352 cycles behind
  lane 0, and a page swap is then asked for at a random point of input frame
  10 or 11. While the swap is pending, the page-0 entries that lane 1 fetches
  last (beam 7, elements 3, 2 and 1) are written, which must be rejected and
  must not change the output, and the first frame on page 1 must be one of
  the model's variants. A second phase runs the race case with about 80
  swaps at random points, table reads, and writes to the page in use, which
  must be rejected.
* ``skew``: 16 stalls restart lane 1 behind lane 0 by 8 to 488 cycles in
  steps of 32, with table reads racing the lanes' steering reads; STATUS is
  checked at the end.

Both runs together take about 2 s. The command runs an added testbench in
the coverage and mutants checks only, and ``signoff help function`` says
that it does not count at a release.

The added testbench fails on a bad input that the held one passes. In a
copy of the lane outside the repository, lane 1 loads its table address
with the job's page rather than the fetched job's page::

   -      table_address <= {fetch_page, fetch_beam, fetch_element};
   +      table_address <= {(LANE == 1) ? job_page : fetch_page, fetch_beam, fetch_element};

``swaps`` then ends on ``BENCH FAIL swaps: beam stream: beat 632 (frame 9,
beam 7, sample 0) is beam 7 00010009, model gives beam 7 00010008``, on
every seed from 1 to 16, while all 12 runs of the held testbench print BENCH
PASS. The held testbench misses it because its swap comes with the lanes in
step, when lane 1 has fetched all of beam 7 before beam 0 of the new page is
handed out.

Mutants with and without the added testbench, at ``a5f30fe`` (the same draw,
``--only mutants`` with the committed configuration and with a copy that
leaves the added testbench out):

================================  ==============  ==============  ===========
configuration                     all (bar 26)    control (14)    survivors
================================  ==============  ==============  ===========
held testbench only               28 of 30        17 of 20        5, 28, 90,
                                                                  91, 104
held and added testbench          28 of 30        17 of 20        the same
================================  ==============  ==============  ===========

The added testbench kills none of the three. Each depends on a state that
no input reaches after a reset, so no testbench at the ports can tell the
mutant from the design. This was argued from the specification and checked
with probes in a copy of the lane outside the repository, over all 14 runs of
both testbenches, and each mutant applied by hand passed them all:

* survivor 5 (the ``last`` flag of half 0): a job has exactly 8 pairs and
  the pair half resets to 1, so pairs 0, 2, 4 and 6 go to half 0 and pair 7,
  the last, to half 1. Half 0 never carries ``last`` = 1; stops finish whole
  jobs and a reset resets the half. The probes counted no load of ``last``
  into half 0. The case that would reach it is a job with an odd number of
  pairs, which the specification does not have.
* survivor 91 (the table address load): the steering table serves a lane
  only from its pending request, one cycle after the lane's table request,
  and by then the mutant has loaded the same address in the waiting state.
  The probes counted no waiting cycle with a different address.
* survivor 104 (an extra write enable of half 1, entry 2): ``sum_branch`` is
  2 with half 1 selected only while a pair fills half 1 and before that
  pair's own write of branch 2, and it rests at 15 between pairs, so the
  extra write always lands before the real one and never on an entry that
  waits for the FFT. The probes counted no extra write that changed waiting
  data.

The command's own analysis did not set them aside within its time, so its
mutant list still shows them as survivors. Each of the seven (these five and
the base's two) is now proven equal to the design at its unit's ports from
reset, by ``make mutant-proofs`` with a fault run that CI holds
(``runs/mutant_proofs.rst``).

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
