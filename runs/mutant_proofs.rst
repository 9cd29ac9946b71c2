Mutant survivors: proofs from reset
===================================

The sign-off mutation check of release 1.1 left two survivors in the base and
five in the derivative. Each of the seven is now proven to give the same
outputs as the original design at the ports of its unit, from reset and for
every input sequence that keeps the rules of the specification and of the
neighbouring units. No survivor needed a new test, and none is left open. The
RTL is release 1.1's (``c5696d1``; ``rtl/`` and ``designs/ttdbf_lanes2/`` are
unchanged up to ``a3d692c``, where we ran the proofs), and the held testbench
is untouched.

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
* The SRAM macro of the steering table is a blackbox. Its inputs are compared
  and its read data is free.

SBY proves the product with ABC's PDR, which is unbounded and complete, or by
k-induction (Yices, base case and induction to depth 30) where PDR does not
close. Only a PASS counts as proven. A time-out (600 s per proof) or an
induction that does not close is reported as UNDECIDED, and the script then
exits non-zero.

The unit harnesses (``tests/mutant_proofs/*_unit.sv``) hold the rules under
which the proofs are made:

* The reset is asserted at power-up. Every pulse of ``rst_dsp_n`` lasts at
  least 13 ``clk_dsp`` cycles and every pulse at the register port at least
  3 ``clk_reg`` cycles, from the specification's 120 ns. Each unit sees its
  reset through the top's own reset synchronizers.
* Functional mode: ``scan_en`` and ``scan_mode`` are 0.
* The register port runs both clocks free at any ratio (multiclock model), and
  its host keeps the handshake of the interface specification: ``reg_req``,
  ``reg_write``, ``reg_addr`` and ``reg_wdata`` are held from the start of an
  access until the edge at which the host sees ``reg_ack``.
* Lane 1 is granted a job only in the cycle after one in which it requested
  and was not granted, and never in reset (``job_grant`` lemma, proven on
  ``ttdbf_dispatch``). Its ``fwd_ready`` rises only after two cycles low with
  ``fwd_valid`` high in the cycle before, and then stays high for exactly 16
  cycles (``fft_ready`` lemma, proven on ``ttdbf_fft16`` for both lanes).
* In the lane, each ``ttdbf_clock_gate`` and the flops on its gated clock are
  read as flops with the same enable on ``clk_dsp``. The ``clock_gate`` lemma
  proves that a flop behind the gate, modelled from the kit cell's function
  (latch open while the clock is low, then AND), holds the same value as that
  flop in every cycle when its enable comes from ``clk_dsp`` flops.

Every rule only restricts the inputs and can be met in every state, so no rule
can hide a difference by blocking a trace. All other inputs are free.

Results
-------

``scripts/mutant_proofs.sh`` (Yosys 0.69, SBY 0.68, ABC 1.01, Yices 2.7.0)
passed in 37 s on the working tree of ``a3d692c``, and ``make mutant-proofs
mutant-proofs-fault`` runs it with its fault run in about two minutes. CI runs
both::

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
---------------------------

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
---------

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

What was not checked
--------------------

* The proofs are made at the unit, not at the top. Each rule that a unit
  assumes from a neighbour is proven on that neighbour's RTL, and the rules
  from the specification (reset length, host handshake, functional mode) are
  taken as stated there.
* Scan shift is outside the proofs: with ``scan_en`` at 1 the gated registers
  load in every cycle. The sign-off command sets such mutants aside as well.
* The sign-off command's own verdicts are unchanged. ``mutants.csv`` still
  lists the seven as survived, because its own analysis did not decide them
  within its time, and both bars are met with them.
* The lane lemma for the clock gate covers an enable that comes from
  ``clk_dsp`` flops, as every enable in the lane does.
