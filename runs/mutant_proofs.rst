Mutant survivors: proofs from reset
===================================

The sign-off mutation check leaves a few survivors in each draw. We prove each
one to give the same outputs as the original design at the ports of its unit,
from reset and for every input sequence that keeps the rules of the
specification and of the neighbouring units, or we show where it differs. Two
draws are covered: release 1.1's (``c5696d1``), with two survivors in the base
and five in the derivative, all proven, and the draw of the gated RTL
(``879715f``), with four survivors in the base and six in the derivative. Nine
of those ten are proven. Base mutant 109 is not equal to the design and stays
open. The held testbench is untouched.

Method
------

``scripts/mutant_proofs.sh`` copies the level's RTL to
``build/mutant_proofs``, patches the copy with the mutant
(``tests/mutant_proofs/mutate.py``, one source edit per mutant, written from
the change in ``mutants/mutants.csv``) and reads both copies of the unit with
Yosys (``read_slang``). ``tests/mutant_proofs/product.py`` then builds a
lockstep product of the two:

* Every register that the mutant leaves alone is shared, so both copies start
  from one arbitrary power-up state. In every cycle the product asserts that
  the mutant computes the same next value for each shared register and the
  same value at every output port of the unit.
* A register that the mutant changes is kept apart. A register without reset
  starts from the original's power-up value, and where the mutant may hold a
  different value for a while, the harness names the original's condition
  under which the two must be equal (the guard below).
* The SRAM macros of the steering table and the synthesis history are
  blackboxes. Their inputs are compared and their read data is free.
* Where a survivor is expected to differ, every register is kept apart and only
  the ports are compared. The original against itself under the same rules is
  then the control, and it must be proven.

SBY proves the product with ABC's PDR, which is unbounded and complete, or by
k-induction (Yices, base case and induction to depth 30) where PDR does not
close. Only a PASS counts as proven. A time-out (600 s per proof), an
induction that does not close or a counterexample leaves the survivor not
proven, and the script then exits non-zero.

The unit harnesses (``tests/mutant_proofs/*_unit.sv``) hold the rules under
which the proofs are made:

* The reset is asserted at power-up. Every pulse of ``rst_dsp_n`` lasts at
  least 13 ``clk_dsp`` cycles and every pulse at the register port at least
  3 ``clk_reg`` cycles, from the specification's 120 ns. Each unit sees its
  reset through the top's own reset synchronizers.
* Functional mode: ``scan_en`` and ``scan_mode`` are 0 at every unit.
* The register port runs both clocks free at any ratio (multiclock model), and
  its host keeps the handshake of the interface specification: ``reg_req``,
  ``reg_write``, ``reg_addr`` and ``reg_wdata`` are held from the start of an
  access until the edge at which the host sees ``reg_ack``.
* Lane 1 is granted a job only in the cycle after one in which it requested
  and was not granted, and never in reset (``job_grant`` lemma, proven on
  ``ttdbf_dispatch``). Its ``fwd_ready`` rises only after two cycles low with
  ``fwd_valid`` high in the cycle before, and then stays high for exactly 16
  cycles (``fft_ready`` lemma, proven on ``ttdbf_fft16`` for both lanes).
* Each ``ttdbf_clock_gate`` and the flops on its gated clock are read as
  flops with the same enable on the free clock, in the lane, the FFT, the
  steering table, the register port, the synthesis bank and the element input.
  A gated flop with an asynchronous reset keeps its reset and takes the enable
  on its clocked branch only. The ``clock_gate`` lemma proves that a flop
  behind the gate, modelled from the kit cell's function (latch open while the
  clock is low, then AND), holds the same value as that flop in every cycle
  when its enable comes from flops on the same clock. Every enable in these
  units does, and the synthesis bank's point enables come from the FFT's
  output registers.

Every rule only restricts the inputs and can be met in every state, so no rule
can hide a difference by blocking a trace. All other inputs are free. Where a
survivor differs, the lanes are also held to report the reads of the jobs they
hold, in the order of their grants and with each job's page and frame parity
(``done_rule``). It only makes the counterexample one that real lanes can
give, so it is assumed without proof.

Release 1.1's draw
------------------

The RTL is release 1.1's (``c5696d1``; ``rtl/`` and ``designs/ttdbf_lanes2/``
are unchanged up to ``a3d692c``, where we ran the proofs).
``scripts/mutant_proofs.sh`` (Yosys 0.69, SBY 0.68, ABC 1.01, Yices 2.7.0)
passed in 37 s on that working tree, and ``make mutant-proofs
mutant-proofs-fault`` ran it with its fault run in about two minutes::

   MUTANT_LEMMA ttdbf_lanes2 clock_gate PROVEN 1 s
   MUTANT_LEMMA ttdbf_lanes2 job_grant PROVEN 1 s
   MUTANT_LEMMA ttdbf_lanes2 fft_ready PROVEN 2 s
   MUTANT_PROOF ttdbf 25 PROVEN equal at the FFT's ports from reset when every reset lasts at least 13 cycles (abc pdr), 5 s
   MUTANT_PROOF ttdbf 90 PROVEN equal at the register port's ports from reset under the host handshake (abc pdr), 3 s
   MUTANT_PROOF ttdbf_lanes2 5 PROVEN equal at lane 1's ports from reset, half 0 never holds the last tag when read (abc pdr), 4 s
   MUTANT_PROOF ttdbf_lanes2 28 PROVEN equal at the FFT's ports from reset when every reset lasts at least 13 cycles (abc pdr), 5 s
   MUTANT_PROOF ttdbf_lanes2 90 PROVEN equal at the register port's ports from reset under the host handshake (abc pdr), 3 s
   MUTANT_PROOF ttdbf_lanes2 91 PROVEN equal at the ports of lane 1 with the steering table from reset, the table reads the address only once loaded (abc pdr), 4 s
   MUTANT_PROOF ttdbf_lanes2 104 PROVEN equal at lane 1's ports from reset, the extra writes never hit an unread sum (k-induction, depth 30), 8 s
   MUTANT_PROOFS PASS 7 survivors proven or killed

======  ======  ========================  ========================================================  ======================  ===========================  ======  ====
level   mutant  place                     change                                                    unit                    method                       result  time
======  ======  ========================  ========================================================  ======================  ===========================  ======  ====
base    25      ``ttdbf_fft16.sv:273``    ``g_stage[1].delay_pending`` never reset                  FFT                     PDR                          proven  5 s
base    90      ``ttdbf_reg_port.sv:88``  ``!bridge_request`` stuck at 1 in ``access_start``        register port           PDR, two clocks              proven  3 s
lanes2  5       ``ttdbf_lane.sv:365``     lane 1, last tag of half 0 stuck at 0                     lane 1                  PDR, invariants              proven  4 s
lanes2  28      ``ttdbf_fft16.sv:273``    as base 25, at two lanes                                  FFT                     PDR                          proven  5 s
lanes2  90      ``ttdbf_reg_port.sv:88``  as base 90                                                register port           PDR, two clocks              proven  3 s
lanes2  91      ``ttdbf_lane.sv:162``     lane 1, idle test inverted in the ``table_address`` load  lane 1, steering table  PDR, register apart          proven  4 s
lanes2  104     ``ttdbf_lane.sv:377``     lane 1, ``sum_write`` stuck at 1 for half 1, entry 2      lane 1                  k-induction, register apart  proven  8 s
======  ======  ========================  ========================================================  ======================  ===========================  ======  ====

Why each survivor is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **25 and 28.** Without its reset, the stage-1 pending flags keep shifting
  during a reset. The stage input is cleared by the reset, so four reset cycles
  flush them, and the flags feed only ``out_valid`` and ``out_index``, which
  are held by the reset meanwhile. The proof holds from a reset of two
  ``rst_dsp_n`` cycles up. With one-cycle pulses the mutant shows at step 3
  (fault run below).
* **90.** Without the guard, a held request restarts the bridge access that is
  already open. The handshake keeps the host's fields and ``CTRL.PAGE``
  unchanged while the access is open, so the restart reloads the same values.
  Without the handshake, a register write lands in ``CTRL`` while the bridge
  access is open (fault run, step 15).
* **5.** A job has eight pairs and ``pair_half`` starts at 1, so the last pair
  always fills half 1, and half 0's tags are loaded by the first pair after
  every reset before half 0 can be read. The harness states this as six
  invariants on the fetch state, the pair count and its parity against
  ``pair_half``, the pending last tag and half 0's tag while the lane is busy,
  proven in the same run. The proof rests on the ``job_grant`` lemma. Without
  the reset at power-up, a power-up value of the tag reaches ``fwd_last``
  (fault run).
* **91.** The mutant loads ``table_address`` one cycle late, in the first wait
  cycle of each fetch, and then in every wait and setup cycle with the same
  value. At the lane's own ports it differs in that cycle (fault run, step 19),
  so the unit is lane 1 with the steering table, lane 0's request and the
  register port free. The table reads lane 1's address only while the request
  is pending there, one cycle after ``table_request``, and by then both copies
  hold the same address. The address register is kept apart and must equal the
  original's while the request is pending.
* **104.** The mutant also writes entry 2 of half 1 in every cycle in which
  ``sum_branch`` shows 2 while half 1 is being written. We track, in the
  original, whether that entry holds a real sum still to be read by the FFT
  (set by the real write of branch 2, cleared by the burst read or a reset of
  the lane), and prove that an extra write never lands while it does and that
  every read finds such a sum. Extra writes before the real one are then
  overwritten by it. The entry is kept apart and must equal the original's
  while its sum is unread. The proof needs the FFT to take a burst without a
  gap (``fft_ready`` lemma): the next fill of half 1 starts after point 0 is
  taken, and its first extra write comes at least 14 cycles later, while
  point 2 is read in the next cycle. Twelve invariants on the burst, the
  write half and the product pipeline close the induction.

Fault run
~~~~~~~~~

``scripts/mutant_proofs.sh --fault`` runs the same proofs on bad inputs, which
must all come out not proven. It exits non-zero (1 when every bad input failed,
3 if one were proven). It took 1 min 44 s:

======================  ==================================================  ================================
run                     bad input                                           result
======================  ==================================================  ================================
``fault-0``             mutant 0 (FFT ``tag_read``), caught by the bench    FAILED, ``tag_read`` at step 45
``fault-95``            mutant 95 (bridge ``acknowledge``), caught          FAILED, ``acknowledge``
``fault-27``            mutant 27 (lane 1 ``pair_half``), caught            FAILED, ``pair_half`` at step 20
``fault-27-table``      mutant 27 in the unit of survivor 91                FAILED, ``pair_half`` at step 24
``25-short-reset``      survivor 25 with one-cycle resets                   FAILED, ``out_index`` at step 3
``90-free-host``        survivor 90 without the host handshake              FAILED, ``ctrl_page`` at step 15
``5-no-reset``          survivor 5 without the reset at power-up            FAILED, ``fwd_last``
``91-shared``           survivor 91 with ``table_address`` shared           FAILED, ``table_address`` at step 18
``91-lane-alone``       survivor 91 at lane 1's own ports                   FAILED, outputs at step 19
``104-shared``          survivor 104 with the entry shared (BMC, 120)       FAILED, the entry at step 99
======================  ==================================================  ================================

The last two show that each split register really takes a different value in
some cycle, so the proofs of 91 and 104 are not empty.

Draw of the gated RTL
---------------------

Commit ``879715f`` puts clock gates on 20 more register groups in the base and
26 in the derivative, and the harness follows: ``scan_en`` is tied to 0 at
every unit and every gate is read as an enable flop. On this RTL the sign-off
command draws other mutants. We took the survivors from ``mutants.csv`` of its
function runs on exactly this RTL and checked each change against the new
line numbers:

* base: 25 and 90 as before, 91 (new) and 109 (new in the draw, while
  ``ttdbf_dispatch.sv`` is unchanged);
* derivative: 5, 28 and 90 as before, 92 and 102 (91 and 104 of release 1.1)
  and 91 (the base's 91).

The seven proofs of release 1.1 hold on the new RTL under their new numbers.
``make mutant-proofs`` took 46 s on the working tree of ``879715f`` and fails
on 109::

   MUTANT_LEMMA ttdbf_lanes2 clock_gate PROVEN 0 s
   MUTANT_LEMMA ttdbf_lanes2 job_grant PROVEN 1 s
   MUTANT_LEMMA ttdbf_lanes2 fft_ready PROVEN 2 s
   MUTANT_PROOF ttdbf 25 PROVEN equal at the FFT's ports from reset when every reset lasts at least 13 cycles (abc pdr), 3 s
   MUTANT_PROOF ttdbf 90 PROVEN equal at the register port's ports from reset under the host handshake (abc pdr), 2 s
   MUTANT_PROOF ttdbf 91 PROVEN equal at the beam stream from reset, data compared in every cycle with m_beam_tvalid at 1 (abc pdr), 4 s
   MUTANT_PROOF ttdbf 109 FAILED failed assertion product.\equal:outputs at step 36, 7 s
   MUTANT_PROOF ttdbf 109-original PROVEN the original against itself under the same rules, every register apart (abc pdr), 8 s
   MUTANT_WITNESS ttdbf 109 original: 4191 s_elem_tready rises, mutant: 4192 s_elem_tready rises (cycle, port, edge), 0 s
   MUTANT_PROOF ttdbf_lanes2 5 PROVEN equal at lane 1's ports from reset, half 0 never holds the last tag when read (abc pdr), 3 s
   MUTANT_PROOF ttdbf_lanes2 28 PROVEN equal at the FFT's ports from reset when every reset lasts at least 13 cycles (abc pdr), 2 s
   MUTANT_PROOF ttdbf_lanes2 90 PROVEN equal at the register port's ports from reset under the host handshake (abc pdr), 2 s
   MUTANT_PROOF ttdbf_lanes2 91 PROVEN equal at the beam stream from reset, data compared in every cycle with m_beam_tvalid at 1 (abc pdr), 5 s
   MUTANT_PROOF ttdbf_lanes2 92 PROVEN equal at the ports of lane 1 with the steering table from reset, the table reads the address only once loaded (abc pdr), 2 s
   MUTANT_PROOF ttdbf_lanes2 102 PROVEN equal at lane 1's ports from reset, the extra writes never hit an unread sum (k-induction, depth 30), 4 s
   MUTANT_PROOFS FAIL 1 of 10 survivors not proven or killed

======  ======  ==========================  ===================================================  ======================  ===========================  =======  ====
level   mutant  place                       change                                               unit                    method                       result   time
======  ======  ==========================  ===================================================  ======================  ===========================  =======  ====
base    25      ``ttdbf_fft16.sv:287``      ``g_stage[1].delay_pending`` never reset             FFT                     PDR                          proven   3 s
base    90      ``ttdbf_reg_port.sv:89``    ``!bridge_request`` stuck at 1 in ``access_start``   register port           PDR, two clocks              proven   2 s
base    91      ``ttdbf_synthesis.sv:277``  ``push`` stuck at 1 in ``take`` of ``g_entry[1]``    synthesis, beam output  PDR, entries apart           proven   4 s
base    109     ``ttdbf_dispatch.sv:189``   next value of ``oldest_parity`` inverted             dispatcher              BMC, every register apart    differs  7 s
lanes2  5       ``ttdbf_lane.sv:407``       lane 1, last tag of half 0 stuck at 0                lane 1                  PDR, invariants              proven   3 s
lanes2  28      ``ttdbf_fft16.sv:287``      as base 25, at two lanes                             FFT                     PDR                          proven   2 s
lanes2  90      ``ttdbf_reg_port.sv:89``    as base 90                                           register port           PDR, two clocks              proven   2 s
lanes2  91      ``ttdbf_synthesis.sv:277``  as base 91                                           synthesis, beam output  PDR, entries apart           proven   5 s
lanes2  92      ``ttdbf_lane.sv:155``       release 1.1's 91, ``table_address`` load             lane 1, steering table  PDR, register apart          proven   2 s
lanes2  102     ``ttdbf_lane.sv:419``       release 1.1's 104, ``sum_write`` of half 1, entry 2  lane 1                  k-induction, register apart  proven   4 s
======  ======  ==========================  ===================================================  ======================  ===========================  =======  ====

Survivor 91, output queue
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads entry 1 of the synthesis output queue with ``result_word`` in
every cycle in which ``push_position`` is 1, not only on a push. Without a push
the queue then holds one entry after the cycle, so the word lands beyond the
count, and a push or a shift overwrites it before it becomes valid. When the
count falls to zero, the last pop shifts it into entry 0. ``ttdbf_beam_out``
loads ``m_beam_tdata`` from ``out_data`` whenever ``m_beam_tready`` is 1 or no
beat is offered, so the word shows on ``m_beam_tdata`` while ``m_beam_tvalid``
is 0. ``m_beam_tid`` loads only with a beat and does not change.

The interface specification makes the beam stream an AXI4-Stream port, in
which a beat transfers only on an edge with ``m_beam_tvalid`` and
``m_beam_tready`` both 1 and ``m_beam_tdata`` carries the sample of that beat
(sections "Ports" and "Beam stream"). It gives ``m_beam_tdata`` no value or
meaning while ``m_beam_tvalid`` is 0. The unit is the synthesis bank with the
beam output, and its harness compares ``m_beam_tdata`` in every cycle with
``m_beam_tvalid`` at 1, taken or not, and every other output in every cycle.
Queue entries 0 and 1 and ``m_beam_tdata`` are kept apart, and each must equal
the original's while the entry is below the count or the beat is offered. PDR
proves this for both levels. With ``m_beam_tdata`` compared in every cycle the
proof fails, and so it does with the entries shared (fault run).

Survivor 109, oldest frame parity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command inverts the next value of ``oldest_parity`` after its
``if (oldest_done)`` (the mutated netlist XORs the output of that multiplexer),
so the mutant holds the parity in the cycle in which a frame is done and
toggles it in every other cycle. It compares each parity's read count with 8
only every other cycle and sees a frame done in the same cycle as the original
or one cycle later, never earlier, because one lane finishes its frames in
order. ``frame_read_done`` then comes one cycle late, and so does the decrement
of ``frames_ahead`` in the element input. While the source waits at the write
limit, ``s_elem_tready`` rises and falls one cycle later.

* At the dispatcher's ports, with lanes that report the reads of the jobs they
  hold in the order of their grants, with the page and frame parity of each
  (``done_rule``), BMC finds a difference at ``frame_read_done`` at step 36.
  The control, the original against itself with every register apart, is
  proven, so the difference comes from the mutant.
* ``intake_witness.sv`` simulates the element input and the dispatcher with a
  source that never waits and one lane that reads each job in 512 cycles, back
  to back. ``s_elem_tready`` rises at cycle 4191 in the original and at 4192
  in the mutant, and every later window opens and closes one cycle late. A
  frame takes 4,096 cycles, an even number, so a mutant out of phase stays
  out of phase.

The held testbench passes because the interface specification allows both
timings. The write limit (``t <= T(f_o) + 16``) only bounds acceptance,
``s_elem_tready`` may rise or fall in any cycle, and the rate of one sample
per element every 512 cycles is kept, because the lateness does not add up
from frame to frame. The bench checks the beam data and the measured sample
interval, and neither changes. No proof of equality exists, so 109 is reported
as not proven. It stands in ``signoff/pending`` under ``mutant_proofs``, and
the script then ends on ``MUTANT_PROOFS OPEN`` with exit status 0. A run
without that row fails (``make mutant-proofs-fault`` holds it). Only a check of the cycle in which
``s_elem_tready`` rises after a frame's reads are done can catch it, and the
held testbench makes none. It has no bad input in the fault run, because there
is no proof to show non-empty.

Fault run
~~~~~~~~~

The fault run keeps the ten bad inputs of release 1.1 under the new numbers
(mutants 0, 95 and 27 keep theirs) and adds three for survivor 91. It took
1 min 57 s::

   MUTANT_LEMMA ttdbf_lanes2 clock_gate PROVEN 0 s
   MUTANT_LEMMA ttdbf_lanes2 job_grant PROVEN 1 s
   MUTANT_LEMMA ttdbf_lanes2 fft_ready PROVEN 2 s
   MUTANT_PROOF ttdbf fault-0 FAILED bench-caught mutant 0: failed assertion product.\equal:next_driver_u_fft.tag_read at step 61, 10 s
   MUTANT_PROOF ttdbf fault-95 FAILED bench-caught mutant 95: failed assertion product.\equal:next_driver_u_reg_port.acknowledge, 2 s
   MUTANT_PROOF ttdbf_lanes2 fault-27 FAILED bench-caught mutant 27: failed assertion product.\equal:next_driver_u_lane.pair_half at step 20, 4 s
   MUTANT_PROOF ttdbf_lanes2 fault-27-table FAILED bench-caught mutant 27: failed assertion product.\equal:next_driver_u_lane.pair_half at step 24, 4 s
   MUTANT_PROOF ttdbf 25-short-reset FAILED one-cycle resets: failed assertion product.\equal:next_driver_u_fft.g_stage[1].out_index at step 3, 4 s
   MUTANT_PROOF ttdbf 90-free-host FAILED no host handshake: failed assertion product.\equal:next_driver_u_reg_port.ctrl_page at step 15, 1 s
   MUTANT_PROOF ttdbf 91-data-always FAILED data compared in every cycle: failed assertion product.\equal:outputs at step 38, 18 s
   MUTANT_PROOF ttdbf 91-shared FAILED queue entries shared: failed assertion product.\equal:next_driver_u_synthesis.g_entry[1].beam at step 25, 7 s
   MUTANT_PROOF ttdbf_lanes2 91-data-always FAILED data compared in every cycle: failed assertion product.\equal:outputs at step 38, 11 s
   MUTANT_PROOF ttdbf_lanes2 5-no-reset FAILED no reset at power-up: failed assertion product.\equal:next_driver_u_lane.fwd_last, 2 s
   MUTANT_PROOF ttdbf_lanes2 92-shared FAILED address register shared: failed assertion product.\equal:next_driver_u_lane.table_address at step 18, 4 s
   MUTANT_PROOF ttdbf_lanes2 92-lane-alone FAILED lane without the steering table: failed assertion product.\equal:outputs at step 18, 4 s
   MUTANT_PROOF ttdbf_lanes2 102-shared FAILED entry register shared: failed assertion product.\equal:next_driver_u_lane.g_half[1].g_entry[2].value at step 99, 46 s
   MUTANT_PROOFS FAIL fault run: all 13 bad inputs came out not proven, as they must

==================  =================================================  ========================================
run                 bad input                                          result
==================  =================================================  ========================================
``fault-0``         mutant 0 (FFT ``tag_read``), caught by the bench   FAILED, ``tag_read`` at step 61
``fault-95``        mutant 95 (bridge ``acknowledge``), caught         FAILED, ``acknowledge``
``fault-27``        mutant 27 (lane 1 ``pair_half``), caught           FAILED, ``pair_half`` at step 20
``fault-27-table``  mutant 27 in the unit of survivor 92               FAILED, ``pair_half`` at step 24
``25-short-reset``  survivor 25 with one-cycle resets                  FAILED, ``out_index`` at step 3
``90-free-host``    survivor 90 without the host handshake             FAILED, ``ctrl_page`` at step 15
``91-data-always``  survivor 91 with ``m_beam_tdata`` compared always  FAILED, outputs at step 38 (both levels)
``91-shared``       survivor 91 with the entries shared (BMC, 120)     FAILED, entry 1 at step 25
``5-no-reset``      survivor 5 without the reset at power-up           FAILED, ``fwd_last``
``92-shared``       survivor 92 with ``table_address`` shared          FAILED, ``table_address`` at step 18
``92-lane-alone``   survivor 92 at lane 1's own ports                  FAILED, outputs at step 18
``102-shared``      survivor 102 with the entry shared (BMC, 120)      FAILED, the entry at step 99
==================  =================================================  ========================================

Draw of the mended RTL
----------------------

Commit ``3f3670b`` mends the register port and the stop detection, and commit
``1898f1e`` adds the bench of the resets and the stop as an extra bench of
every level. The sign-off command's draw on this RTL, with the new bench, has
the survivors of the gated RTL under the same numbers and one more in both
levels, 16. The extra bench kills none of them. Mutants stand at 28 of 30 and
17 of 20 in the base, 27 of 30 and 16 of 20 in the derivative.

Mutant 16 takes the reset off the first stage of ``u_event_sync``, which
carries the status event toggles into ``clk_reg``. That stage then keeps
sampling through a ``clk_reg`` reset. A toggle that flips in the two
``clk_reg`` cycles in which the reset synchronizer still holds the port, as
the ``clk_dsp`` reset's report does when ``rst_dsp_n`` is released first,
reaches ``STATUS`` one cycle earlier. ``tests/mutant_proofs/status_witness.sv``
runs the register port at 115 and 25 MHz through that release, with
``STATUS`` read back to back and the first read delayed by 0, 1 and 2 cycles.
With the 2-cycle delay the read acknowledged 5 cycles after the release gives
``0x000`` on the original and ``0x400`` on the mutant. Both report the reset
within the 8 ``clk_reg`` cycles that the interface specification allows
(STATUS table, ``DSP_RESET``), so no bench written from it can catch the
mutant. It stands in ``signoff/pending`` under ``mutant_proofs`` beside 109,
for both levels.

``scripts/mutant_proofs.sh`` on a clean tree of ``64291b0``, 1 min 23 s::

   MUTANT_LEMMA ttdbf_lanes2 clock_gate PROVEN 1 s
   MUTANT_LEMMA ttdbf_lanes2 job_grant PROVEN 1 s
   MUTANT_LEMMA ttdbf_lanes2 fft_ready PROVEN 3 s
   MUTANT_PROOF ttdbf 25 PROVEN equal at the FFT's ports from reset when every reset lasts at least 13 cycles (abc pdr), 7 s
   MUTANT_PROOF ttdbf 90 PROVEN equal at the register port's ports from reset under the host handshake (abc pdr), 7 s
   MUTANT_PROOF ttdbf 91 PROVEN equal at the beam stream from reset, data compared in every cycle with m_beam_tvalid at 1 (abc pdr), 16 s
   MUTANT_PROOF ttdbf 109 FAILED failed assertion product.\equal:outputs at step 36, 15 s
   MUTANT_PROOF ttdbf 109-original PROVEN the original against itself under the same rules, every register apart (abc pdr), 7 s
   MUTANT_WITNESS ttdbf 109 original: 4191 s_elem_tready rises, mutant: 4192 s_elem_tready rises (cycle, port, edge), 1 s
   MUTANT_WITNESS ttdbf 16 original: 2 5 STATUS 000, mutant: 2 5 STATUS 400 (cycle, port, edge), 0 s
   MUTANT_WITNESS ttdbf_lanes2 16 original: 2 5 STATUS 000, mutant: 2 5 STATUS 400 (cycle, port, edge), 1 s
   MUTANT_PROOF ttdbf_lanes2 5 PROVEN equal at lane 1's ports from reset, half 0 never holds the last tag when read (abc pdr), 3 s
   MUTANT_PROOF ttdbf_lanes2 28 PROVEN equal at the FFT's ports from reset when every reset lasts at least 13 cycles (abc pdr), 4 s
   MUTANT_PROOF ttdbf_lanes2 90 PROVEN equal at the register port's ports from reset under the host handshake (abc pdr), 3 s
   MUTANT_PROOF ttdbf_lanes2 91 PROVEN equal at the beam stream from reset, data compared in every cycle with m_beam_tvalid at 1 (abc pdr), 5 s
   MUTANT_PROOF ttdbf_lanes2 92 PROVEN equal at the ports of lane 1 with the steering table from reset, the table reads the address only once loaded (abc pdr), 4 s
   MUTANT_PROOF ttdbf_lanes2 102 PROVEN equal at lane 1's ports from reset, the extra writes never hit an unread sum (k-induction, depth 30), 5 s
   MUTANT_PROOFS listed ttdbf 109 in /work/main/signoff/pending
   MUTANT_PROOFS listed ttdbf 16 in /work/main/signoff/pending
   MUTANT_PROOFS listed ttdbf_lanes2 16 in /work/main/signoff/pending
   MUTANT_PROOFS OPEN 3 of 12 survivors not proven, each listed as pending

``make mutant-proofs-fault`` passed on the working tree of ``64291b0`` before its commit: the 13 bad inputs came out
not proven, and a run without the pending list failed with ``not listed``.

What was not checked
--------------------

* The proofs are made at the unit, not at the top. Each rule that a unit
  assumes from a neighbour is proven on that neighbour's RTL, and the rules
  from the specification (reset length, host handshake, functional mode) are
  taken as stated there.
* Scan shift is outside the proofs: with ``scan_en`` at 1 the gated registers
  load in every cycle. The sign-off command sets such mutants aside as well.
* Survivor 16 differs and stays open as a listed survivor. Its difference
  rests on the register port's simulation, not on a proof at the top.
* Survivor 109 differs and stays open as a listed survivor. Its difference at ``s_elem_tready`` rests on the simulation
  with a lane model (four cycles of fetch, 512 cycles of reads a job), not on
  a proof at the top. A BMC of the element input and the dispatcher together
  reached 155 of the about 210 cycles that three frames need in 15 minutes,
  and we stopped it.
* Survivor 91 is proven under the reading of the beam stream above. If
  ``m_beam_tdata`` had to hold a defined value while no beat is offered, it
  would differ (``91-data-always``).
* The sign-off command's own verdicts are unchanged. Its ``mutants.csv`` lists
  every survivor above as survived, because its own analysis did not decide
  them within its time, and both bars are met with them in both draws (29 of
  30 and 17 of 20 in the base, 28 of 30 and 16 of 20 in the derivative on the
  gated RTL).
* The clock gate lemma covers an enable that comes from flops on the gate's
  clock. The synthesis bank's point enables come from the FFT's output
  registers, which the unit takes as stated, not as proven.
