Design review
=============

The plan was reviewed before any RTL was written, from the requirements and
the plan alone. Each finding below came with a concrete failing case, and the
specification (``doc/plan.rst``, ``doc/interface.rst``) carries its fix. A
second reading of the plan later added the cases S1 to S5. The last column
names the test or run that covers each one; ``bench:NAME`` is a run of the
top-level testbench and ``model:NAME`` a unit test of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With one bank more than lanes, lanes that finish beams together wait
       about 58 cycles for a bank. The schedule has no slack, so two aligned
       lanes fall to about 263 cycles a sample, and three lanes drift onto one
       delay line and complete beams out of order.
     - blocker
     - 2 x ``READ_LANES`` banks bound in turn at hand-out, next steering entry
       prefetched so a lane never idles at a pair or job boundary, retirement
       in hand-out order, two synthesis result slots.
     - bench:workload prints ``sample_interval_cycles`` (512 / ``READ_LANES``
       expected)
   * - R2
     - A swap applied at a frame start releases table writes into the old
       page while the old frame's last beams still read it, so one beam mixes
       two tables.
     - major
     - Jobs in flight counted per page; the swap stays pending, and writes
       are rejected, until no job on the old page is left.
     - bench:swap
   * - R3
     - Software swaps with the element stream idle and then writes the table.
       The write waited for a frame boundary that never came, and the port
       hung.
     - major
     - A swap with nothing in flight completes at once, writes are never held,
       and a write to the page in use is acknowledged without effect and
       flagged.
     - bench:swap (idle swap, longest ``reg_ack`` wait)
   * - R4
     - Bins 8 to 15 lie below zero frequency, but the raw bin tag turned bin 15
       by 15 steps instead of -1, so elements with different fine delays
       mis-steer the upper half of the band.
     - minor
     - Signed subband index in the rotator and the model.
     - model:fine delay of half a sample against a delayed signal; bench
       compares with the model
   * - R5
     - A registered ``m_beam_tready`` is a cycle late, so the output stage loses
       a beat, repeats one or withdraws ``m_beam_tvalid``.
     - major
     - ``m_beam_tready`` drives the output load enable directly, and
       ``s_elem_tready`` comes from a register with a skid entry.
     - bench:backpressure (protocol assertions on both streams)
   * - R6
     - After a swap to page 1, a clk_dsp reset alone sent frames back to page
       0 with random entries, and a random coarse delay above 432 read samples
       being overwritten.
     - major
     - Requested page and run bit kept in the clk_reg register file, coarse
       delay clamped to 432 and flagged, sticky flag for a clk_dsp reset.
     - bench:reset_dsp, bench:extremes
   * - R7
     - The 450 um middle band would have held the lanes, FFT, rotator and
       accumulators at about 91% density while the other bands held little.
     - major
     - FFT, rotator, accumulators and synthesis moved to the north band.
     - first placement: density map and congestion (runs/)
   * - R8
     - Two macro columns, margins and a 450 um band need 1,901 um, while 56%
       utilization gives 1,845 to 1,916 um, so the band can shrink to 394 um.
     - major
     - Every macro and band position computed from the outline by the
       floorplan script, and the outline sized from the placed area after scan.
     - floorplan check script at each outline
   * - R9
     - SRAM input hold is about 1.06 ns slow and 0.40 ns fast at real slews, so
       a 0.3 ns clock offset alone leaves -0.47 ns and -0.15 ns.
     - minor
     - Offset stated at each corner and one delay cell at each driven SRAM
       input.
     - hold reports at both corners after the clock tree and after routing
   * - R10
     - One budget for every port hid that the beam stream leaves 4.93 ns (base)
       and 3.73 ns (revision), and that a port buffer sits on every port path.
     - minor
     - Port table lists the four budgets with the port buffer counted.
     - sign-off timing of both revisions
   * - S1
     - ``rst_dsp_n`` falls just after an edge on which the steering table is
       accessed and clears the registers at its pins inside the macro's hold
       window. An entry can be damaged and is never reloaded.
     - major
     - The steering table unit and the clk_dsp half of the bridge take a
       reset whose assertion is synchronized to ``clk_dsp``, so their
       registers change only just after an edge.
     - bench:reset_dsp (table read back after a reset in mid-traffic); the
       clear path is timed as a clocked path at sign-off
   * - S2
     - A frame-parity term in the rotator without a counterpart in the
       synthesis bank makes odd subbands cancel in the overlap-add.
     - major
     - No parity term. Both banks index their points from the window start.
     - model:odd-bin tone; bench compares with the model
   * - S3
     - With all banks full and a complete frame waiting to start, no frame
       is being read, so the write limit did not apply and samples still needed
       were overwritten.
     - major
     - The write limit counts from the oldest frame not completely read,
       frames waiting to start included.
     - bench:backpressure (long stall ending at a frame boundary)
   * - S4
     - After a stop and restart the fill count still marked old samples as
       valid, so beams summed samples from before and after the stop.
     - major
     - Sample-time count and history flags cleared once the datapath has
       stopped, and writing restarts at element 0.
     - bench:restart
   * - S5
     - A reset of one side of the register bridge cleared address, data or
       read-data registers that the other side was still using, so a write
       stored zeros or a read returned zero.
     - major
     - The bridge's held registers are never reset and are loaded only when
       an access starts or its read completes.
     - bench:reset_both (reset swept over the cycles of a table transfer)

Two-lane derivative
-------------------

The plan for the two-lane derivative ``ttdbf_lanes2`` was reviewed in the
same way. The testbench of release 1.0 is held unchanged for the derivative,
so D1 is covered by a planted fault and by the coverage of the held bench,
not by a new test.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - At two lanes the lanes meet on one delay line only when a stall shifts
       them 192 to 320 cycles apart, and how far a stall shifts them is
       decided inside the block. A correct hold changes no output, so a lanes
       run that never forces the meeting passes like one that does, and a
       lane that moved to its next tap after losing the grant (taking the
       other lane's sample from another beam) could pass every check.
     - major
     - The meeting is shown, not assumed: a planted fault in which a lane
       moves to its next tap and takes the read data in a cycle where it lost
       the grant must make the bench fail, and the coverage of the held bench
       at two lanes must reach the arbiter's not-granted branch and a lane's
       hold branch.
     - fault ``lane_advances_without_grant`` in
       ``signoff/ttdbf_lanes2.toml`` (patch
       ``designs/ttdbf_lanes2/faults/``), which the bench fails on;
       ``scripts/lane_coverage.py`` on the derivative's coverage run
       (bench:lanes holds lane 1 in 209 cycles); see
       ``runs/lanes2_function.rst``
   * - D2
     - Letting the lane count reach the RTL by an edit to the release's
       files, proved only by netlist equivalence, leaves the delivered GDS of
       both revisions (and the ECO's counts) resting on a database that make
       may no longer rebuild exactly; equivalence says nothing of placement
       and routing.
     - minor
     - No RTL or constraint file of the release changes: the derivative has
       its own package file in its own design description. Makefile and
       script changes (the derivative's targets, the floorplan and placement
       hooks, which the base leaves unset) stand only because the base and
       its I/O revision rebuild to release 1.0's netlists, databases, views
       and GDS.
     - the rebuild of both revisions after those changes, compared with
       release 1.0 by MD5 and KLayout's layout comparison
       (``runs/route_8.rst``)

Power recovery
--------------

The plan for release 1.2, the same three levels at lower power, was reviewed
against release 1.1's sign-off power and its instance power table. The
findings P1 to P4 and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - Goals of 60 and 82 mW priced every leaf as toggling each cycle.
       About 3,900 of the base's 8,441 registers (6,528 of the derivative's
       12,076) already sit behind clock gates that open rarely, so resizing
       the other leaves from buf_16 to buf_2 saves about 10.6 mW, which
       leaves 61.6 mW in the base and about 87 mW in the derivative.
     - blocker
     - The goals follow the count of leaves that run every cycle: at most
       64 mW for the base and its I/O revision and 90 mW for the derivative.
       The saving of each step is computed from release 1.1's instance power
       table before it is built.
     - ``runs/power_1.rst``; sign-off power of each level
   * - P2
     - The gating rule admits the synthesis bank's point and window
       registers (56 bits, loaded a quarter of the frame). A gate and three
       leaves below it move their launch clock 0.35 to 0.43 ns later at the
       slow corner, while the capture registers stay ungated, so a path
       launched there within that margin of the worst slack fails.
     - major
     - No group whose registers launch a path within 0.5 ns of the worst
       setup slack is gated. Each candidate is recorded with its worst
       launching slack. Release 1.1's worst base path runs from
       ``u_beam_accum.read_index[3]`` (+0.082 ns); the point registers'
       worst launch is +0.293 ns and the window's +0.512 ns, so both stay
       ungated by the rule.
     - candidate table in ``runs/power_1.rst``; setup at clock tree
       synthesis and at sign-off
   * - P3
     - Sized to the 150 ps typical limit alone, a buf_2 leaf on 40 fF gives
       a 141 ps edge at the slow corner. Clock-to-Q of sdfrbpq_1 rises by
       about 50 ps and setup falls by only 20 ps, so the base's worst path
       loses its margin, more so when captured on a partly filled leaf (a
       buf_2 leaf moves from 153 to 212 ps between 15 and 40 fF).
     - major
     - Leaves are sized for about 90 ps at the slow corner (buf_4 at a full
       leaf), never buf_2, and registers on paths within 0.15 ns of the
       worst slack keep buf_8 leaves. Trunk buffers are held to 50 ps, so
       that the ungated tree keeps its insertion delay against the gated
       branches.
     - ``flow/cts.tcl`` (clock buffer sizes); clock report at the slow
       corner; worst paths at clock tree synthesis, global route and
       sign-off
   * - P4
     - Once the power goal is in the limits, a sign-off of a release 1.0 or
       1.1 checkout fails the lock and the goal, so a late fix to those
       releases, such as the I/O revision that still waits for approval,
       cannot be signed off from its tag.
     - minor
     - The tags stay buildable, and any late fix goes out in release 1.2 or
       later.
     - README and ``doc/releases.rst``
