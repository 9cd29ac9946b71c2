Orrville-TTDBF block specification
===================================

The block is the receive beamformer of one sonar stave chip. It takes eight
element streams of complex samples, delays each element by a whole number of
samples in its own SRAM delay line, splits every beam-element pair into 16
subbands with a 2x-oversampled polyphase analysis bank, applies the fine delay
and the carrier term as a phase rotation per subband, sums the eight elements
of each beam and rebuilds eight beam streams with a synthesis bank. It is built
in IHP SG13G2 and runs on ``clk_dsp`` at 115 MHz (8.695 ns). The register port
runs on ``clk_reg`` at 25 MHz, asynchronous to ``clk_dsp``.

This note is the specification. The ports, registers and every rule that is
seen from outside are in the interface specification (``doc/interface.rst``).
The reference model in ``model/`` follows this note bit for bit.

Data flow
---------

* The channel decimators send element samples on ``s_elem_*``, element 0 to 7
  for each sample time. Each accepted sample is written into its element's
  delay line, a two-port 512 x 32 SRAM used as a circular buffer.
* The frame is 8 sample times, because the analysis bank decimates by 8. For
  every frame each of the 64 beam-element pairs reads a 64-sample window from
  its element's delay line. The window ends at the frame's newest sample minus
  the pair's coarse delay.
* A read lane reads one window sample per cycle, forms the 16 branch sums of
  the polyphase bank and sends them as one burst to the shared 16-point FFT.
* The rotator turns each forward bin by the pair's carrier phase plus the
  signed subband index times the pair's phase step.
* Per-beam accumulator banks sum the eight elements. A complete bank goes
  back through the shared FFT as an inverse transform.
* The synthesis bank windows each inverse result, overlaps and adds it into a
  64-word history for its beam, and sends 8 output samples per beam and frame
  on ``m_beam_*``.

Frame schedule and rate
-----------------------

One frame needs 64 pairs x 64 reads = 4,096 delay-line reads. With
``READ_LANES`` lanes reading one sample each per cycle a frame takes
4,096 / ``READ_LANES`` cycles, so the block accepts one sample per element
every 512 / ``READ_LANES`` cycles. ``READ_LANES`` is set in ``rtl/ttdbf_pkg.sv``
and may be 1, 2 or 3. It was planned at 2 (256 cycles per sample, 449 kS/s per
element at 115 MHz) and is set to 1, which gives 512 cycles per sample and
224.6 kS/s. The first synthesis gave 61,900 cells without buffers at two lanes
and 47,100 at one lane, against the plan's estimate of 32,000, so one lane is
the nearest (sizing record in ``runs/``). The RTL and the testbench work at any
of the three counts.

The schedule has no slack, so a lane reads in every cycle:

* A lane owns one beam at a time (a job) and reads its eight elements in
  turn, 64 cycles each. Lane n starts at element floor(8n / ``READ_LANES``) and
  goes on modulo 8 (with two lanes: lane 0 from element 0, lane 1 from
  element 4). Lanes that start jobs together therefore never read one delay
  line in the same cycle.
* A lane asks for its next job when it starts the last element of its current
  one, and fetches the next steering entry while it reads the current pair. It
  goes from one pair or one job to the next without a gap.
* Jobs are handed out in order of frame and beam (beam 0 to 7 of frame f,
  then frame f + 1). When several lanes ask in one cycle, the lowest-numbered
  lane gets the first job.
* A job needs a free accumulator bank. There are 2 x ``READ_LANES`` banks,
  used in turn, so a lane never waits for one in steady state.
* Two lanes can meet on one delay line after a stall (beam-stream back
  pressure). The lowest-numbered lane is granted, and the other holds its
  request for that cycle.
* Each lane reads the window in branch order, taps r, r + 16, r + 32 and
  r + 48 for branch r = 0 to 15, so one branch sum completes every four reads.

The shared FFT carries 64 forward and 8 inverse transforms a frame, 1,152
points. That is 28% of its cycles with one lane, 56% with two and 84% with
three. Inverse
transforms have priority at its input, and the lanes share the rest in turn.
A lane double-buffers its 16 branch sums, so each burst has 64 cycles to
start, and the worst wait is 17 cycles behind an inverse transform plus 16
cycles for each other lane.

Sample times, windows and the write limit
-----------------------------------------

The datapath starts when ``CTRL.RUN`` is 1, the datapath is stopped, and a
beat with element index 0 arrives. That beat is sample time 0. Frame f holds
sample times 8f to 8f + 7, and its newest sample is T(f) = 8f + 7. Frame f is
complete when sample T(f) of element 7 has been written. Only a complete
frame is started.

For pair (b, e) of frame f with coarse delay d, the window is

    w[k] = x_e[T(f) - d - 63 + k],   k = 0 ... 63   (k = 0 is the oldest),

where x_e[t] is the sample of element e at sample time t, and x_e[t] = 0 for
t < 0. Samples from before the start therefore read as zero.

A coarse delay above 432 is used as 432 and sets ``STATUS.CLAMP``. The window
then reaches back at most 495 samples from T(f).

The writer overwrites sample t - 512 when it writes sample t. It may write
sample t only while t <= T(f_o) + 16, where f_o is the oldest frame whose
reads are not all done. Frames that are complete but not yet started count,
so a long stall on the beam stream stops the element stream after sample
T(f_o) + 16 (the input then waits with ``s_elem_tready`` low). Because
t - 512 <= T(f_o) - 496 is older than any sample that frame f_o or a later
frame reads, no window ever sees a sample that the writer has replaced, and no
address is read and written in the same cycle.

Steering entries
----------------

The steering table holds two pages of 64 entries, one for each beam-element
pair, at SRAM address {page, beam, element} (7 bits, the upper half of the
256 words is not used). An entry is 48 bits:

=========  =================  =====================================================
bits       field              unit
=========  =================  =====================================================
8:0        coarse delay d     samples, 0 to 511 (used as at most 432)
15:9       reserved           stored and read back, not used
31:16      carrier phase      unsigned, 2^-16 turn
47:32      phase step         2^-16 turn per subband, taken modulo 2^16
=========  =================  =====================================================

Every job takes its page at the start of its frame. The dispatcher samples
the requested page (``CTRL.PAGE``) when it hands out beam 0 of a frame, and
every job of that frame reads that page. Each job carries its page and its
steering fields with it down the pipeline. The swap rules are in the interface
specification.

Number formats and arithmetic
-----------------------------

All values are two's complement integers. ``R(v, s)`` means
``(v + 2^(s-1)) >> s`` with an arithmetic shift (rounding half up), and
``SAT(v, n)`` clamps v to the n-bit signed range [-2^(n-1), 2^(n-1) - 1].
Real and imaginary parts are computed alike and separately unless a formula
mixes them.

Input
    I in ``s_elem_tdata[15:0]``, Q in ``s_elem_tdata[31:16]``, 16 bits each.
    The delay line stores the 32-bit word as received.

Analysis branch sums
    With the prototype h[k] (64 signed 16-bit integers, listed in
    ``rtl/ttdbf_tables_pkg.sv``):

        u[r] = SAT(R(sum over m = 0..3 of h[r + 16m] * w[r + 16m], 15), 18),   r = 0 ... 15

    The products are 32 bits and their sum 34 bits, so the sum is exact.

Forward FFT input
    a[r] = 4 * u[r], 20 bits (exact).

FFT
    The shared FFT is a 16-point radix-2^2 decimation-in-frequency transform on
    20-bit complex values. Every butterfly output is rounded by one bit, so the
    result is the DFT divided by 16. The flow graph, which the pipeline must
    reproduce exactly, is:

    1. Stage 1, for m = 0 ... 7:
       s1[m] = R(a[m] + a[m+8], 1) and s1[m+8] = R(a[m] - a[m+8], 1).
    2. Stage 2, for k1 in {0, 1} and n = 0 ... 3, with base = 8 k1:
       p = s1[base+n] and q = s1[base+n+4], and for k1 = 1, q is replaced by
       -j q = (Im q, SAT(-Re q, 20)). Then
       s2[base+n] = R(p + q, 1) and s2[base+4+n] = R(p - q, 1).
    3. Twiddle: element base + 4 k2 + n of s2 is multiplied by W^e with
       W = exp(-j 2 pi / 16) and e = n (k1 + 2 k2). With c = C[e] and
       s = S[e], where C[e] = round(16384 cos(2 pi e / 16)) and
       S[e] = round(16384 sin(2 pi e / 16)) (half away from zero):
       Re t = SAT(R(Re z * c + Im z * s, 14), 20) and
       Im t = SAT(R(Im z * c - Re z * s, 14), 20).
       e is 0 to 9, and e = 0 returns z unchanged.
    4. Stage 3, within each group of four (fixed k1, k2; n = 2 m1 + m2):
       for m2 in {0, 1}: g0[m2] = R(t[m2] + t[m2+2], 1) and
       g1[m2] = R(t[m2] - t[m2+2], 1).
    5. Stage 4: X(k3 = 0) = R(g0[0] + g0[1], 1),
       X(k3 = 2) = R(g0[0] - g0[1], 1), and with v = -j g1[1] (negation
       saturated as in stage 2), X(k3 = 1) = R(g1[0] + v, 1) and
       X(k3 = 3) = R(g1[0] - v, 1).

    The output of group (k1, k2) at k3 is bin k = k1 + 2 k2 + 4 k3. Every
    butterfly output is also clamped, SAT(R(., 1), 20), because a difference
    of two full-scale values of opposite sign rounds to 2^19 (p = 2^19 - 1,
    q = -2^19). Inverse inputs at the limits reach that case. The saturated
    negation of -j never acts, because the value it turns is always a rounded
    difference and never -2^19, but it stays in the flow graph.

Rotator
    For bin k of pair (b, e), the signed subband index is s = k for k < 8 and
    s = k - 16 for k >= 8. The phase is

        theta = (carrier + s * step) mod 2^16

    in units of 2^-16 turn. The sine and cosine come from a table of 1,024
    points: i = R(theta, 6) mod 1024, q = i >> 8 (quadrant), j = i mod 256,
    and with Q[j] = round(32767 sin(2 pi j / 1024)) for j = 0 ... 256:

    ==========  ============  ============
    quadrant    sine          cosine
    ==========  ============  ============
    0           Q[j]          Q[256 - j]
    1           Q[256 - j]    -Q[j]
    2           -Q[j]         -Q[256 - j]
    3           -Q[256 - j]   Q[j]
    ==========  ============  ============

    The rotated bin is X times exp(+j 2 pi theta / 2^16):

        Re Z = SAT(R(Re X * cos - Im X * sin, 15), 20)
        Im Z = SAT(R(Re X * sin + Im X * cos, 15), 20)

    Bins 8 to 15 lie below zero frequency, which is why the index is signed.
    Both banks index their 16 points from the window start, so no term for the
    frame number appears here.

Accumulator
    A[b][k] is the exact sum of Z over the eight elements of beam b (23 bits,
    no overflow is possible). The inverse transform input is
    Y[k] = SAT(R(A[b][k], 1), 20). A shift of 3 (the mean) would leave the
    coherent beam gain at 0.34, because 16-bit tables can not make up the
    two bits.

Inverse FFT
    The same FFT with real and imaginary parts swapped at its input and at its
    output: v = swap(FFT(swap(Y))), which is the inverse DFT divided by 16.
    v[n], n = 0 ... 15, is indexed from the window start.

Synthesis
    Each beam has a 64-word history H_b (16-bit I and Q, packed as the output
    word) and a base pointer p_b, a multiple of 8. For each frame of beam b
    and n = 0 ... 63, in order of n:

        c    = R(g[n] * v[n mod 16], 15)                      (each part)
        y    = SAT(H_b[(p_b + n) mod 64] + c, 16)            (each part)

    For n < 8, y is output sample n of the frame (oldest first) and zero is
    stored. For n >= 8, y is stored. Then p_b = (p_b + 8) mod 64. g[n] is the
    synthesis window, 64 signed 16-bit integers in ``rtl/ttdbf_tables_pkg.sv``.
    Until beam b's history has been written once after a clk_dsp reset or a
    stop, every H_b read counts as zero.

Output
    I in ``m_beam_tdata[15:0]``, Q in ``m_beam_tdata[31:16]``, beam index in
    ``m_beam_tid``. Every frame gives beam 0 to beam 7 in order, 8 consecutive
    samples each, oldest first.

The prototype and the synthesis window are designed together in
``model/tables.py``:

* h is a 64-tap Kaiser-windowed sinc (cutoff 0.035 cycle per sample,
  beta 6) with its two centre taps at 32767. Its stopband starts at 1/16
  cycle per sample, 46 dB down.
* g is solved by least squares against the rounded h, weighing the
  reconstruction conditions of the overlap-add against the energy of g above
  1/16 cycle per sample. It is symmetric, with its stopband 41 dB down. The
  rounded pair reconstructs with 0.08% ripple and 0.09% aliasing.
* A steered beam of eight coherent elements comes out at sum(h g) / 2^33 =
  0.9 times the elements' amplitude, delayed by 56 samples plus the steering
  delay. We stay below 1 because the partial sums of the overlap-add
  overshoot the final value by up to 7.6% (g has negative lobes), and the
  16-bit history would saturate on full-scale tones. At 0.9 the inverse
  transform input peaks at 93% of its range.

The model's unit tests check the bank's reconstruction, the signed subband
index with a half-sample fine delay against a directly delayed signal, and the
odd-bin tone case described under Design notes. A fine delay is exact only at
bin centres, because each subband gets one phase. Between centres the phase
error reaches about 5% of the amplitude for half a sample, and
no test bounds it.

Steering arithmetic for software
--------------------------------

For a pair with a total delay of D samples at a carrier of f_c cycles per
sample (after the decimators' mixing), software writes the coarse delay
d = floor(D), the fine remainder tau = D - d, and

* carrier phase = round(-2^16 f_c D) mod 2^16,
* phase step = round(-2^16 tau / 16) mod 2^16,

because subband s has its centre at s / 16 cycles per sample. The block does
not check these values.

Units
-----

=====================  ====================================================================
module                 contents
=====================  ====================================================================
ttdbf                  top: port registers, unit wiring, reset synchronizers, scan ports
ttdbf_elem_in          element stream slave, order check, sample-time count, write limit,
                       delay-line write pipeline
ttdbf_delay_line       one two-port 512 x 32 SRAM and its read-data register (x 8)
ttdbf_dispatch         frame start, page per frame, job hand-out, bank turn, jobs per page,
                       oldest frame still read, stop detection
ttdbf_lane             job control, steering prefetch, request register, window address,
                       fill check, lane select, multiplier input register, branch sums,
                       branch-sum double buffer (x ``READ_LANES``)
ttdbf_lane_arbiter     conflict check and address select for each delay line's read port
ttdbf_steer_table      single-port 256 x 48 SRAM, lane reads against register-port accesses
ttdbf_fft16            input arbiter and radix-2^2 single-path delay feedback pipeline
ttdbf_rotator          phase, sine and cosine table, complex multiply
ttdbf_beam_accum       2 x ``READ_LANES`` accumulator banks, retirement in turn
ttdbf_synthesis        single-port 512 x 32 history SRAM, window, overlap-add
ttdbf_beam_out         beam stream master with a two-entry skid buffer
ttdbf_reg_port         clk_reg register file, request/acknowledge port, bridge to clk_dsp
ttdbf_mult             two-stage signed multiplier (partial products, then final adder)
wrappers               ttdbf_sram_2p512x32, ttdbf_sram_1p256x48, ttdbf_sram_1p512x32,
                       ttdbf_clock_gate (sg13g2_slgcp_1), ttdbf_sync, ttdbf_reset_sync
=====================  ====================================================================

Pipeline timing
~~~~~~~~~~~~~~~

Two paths are one cycle by construction and cross the macro field:

* a lane's request register, through the conflict check and address select,
  to the B port of any delay-line macro;
* the registered read data of all eight delay lines, through the lane select,
  to the lane's multiplier input register.

A lane's read therefore takes: request register (cycle 0), macro read
(cycle 1, captured by the read-data register at the macro pins), lane select
into the multiplier input register (cycle 2), partial products (cycle 3),
final adder (cycle 4), branch accumulation (cycle 5). A lane that is not
granted holds its request register, and a bubble goes down the pipeline.

Every multiplier is two stages, and no adder wider than 24 bits shares a stage
with a multiplier. Every SRAM's read data is captured by a register placed at
its pins, with nothing else on the read-data net, because clock to read data
is 6.56 ns (2P), 5.26 ns (256 x 48) and 6.38 ns (1P 512 x 32) at the slow
corner.

Unit interfaces
~~~~~~~~~~~~~~~

The units meet on a few valid/ready streams. A burst is 16 points on
consecutive cycles. The FFT grants a source by holding its ready high for
exactly 16 cycles and takes a point in the cycle after each of them, so the
sender keeps valid high until its 16th point is taken. The sender registers
ready before using it, because the lanes and the FFT sit in different bands.

* Lane to FFT (forward burst): branch sums u[0] to u[15] in order (18-bit I
  and Q), with the job's bank, beam, carrier phase, phase step and two flags,
  first (the lane's first element of the job) and last (its eighth).
* Accumulator to FFT (inverse burst): Y[0] to Y[15] in order (20-bit I and Q)
  with the beam. The accumulator starts an inverse burst only when the
  synthesis bank has a free result slot, so the FFT never stalls.
* FFT to rotator and synthesis: one point per cycle with its bin (or time
  index) and the tags of its burst. Forward points go to the rotator and on to
  the accumulator, inverse points to the synthesis bank.
* Synthesis to beam output: one beat per transfer (32-bit sample, 3-bit beam).
* Dispatcher to accumulator: banks are bound in turn (0, 1, ..., 2L - 1, 0,
  ...). The dispatcher hands out a job only when its next bank is free, and
  the accumulator retires complete banks in the same turn. Hand-out order is
  frame and beam order, so retirement order is output order. The binding and
  the bank state each cross between the bands through a register, so a freed
  bank is seen two cycles late. A bank comes round again only after
  2 x ``READ_LANES`` hand-outs, and a lane asks for its next job only when
  it starts the last element of its current one, so that is hundreds of
  cycles later.

Clocks, resets and modes
------------------------

* func: ``clk_dsp`` at 8.695 ns and ``clk_reg`` at 40 ns, unrelated.
  ``scan_en`` and ``scan_mode`` are 0.
* shift: ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 40 ns.
  Chains 0 to 6 hold the ``clk_dsp`` flops and chain 7 the ``clk_reg`` flops.
* Every crossing goes through a two-flop synchronizer (``ttdbf_sync``), a
  request/acknowledge handshake whose held registers are loaded only when an
  access starts or its read completes, or a toggle carried by a synchronizer.
* Each reset is asserted asynchronously and released through a two-flop
  synchronizer in its own domain (``ttdbf_reset_sync``). ``scan_mode``
  bypasses the synchronizers.
* The steering table unit and the clk_dsp half of the register bridge take a
  reset whose assertion is also synchronized to ``clk_dsp``. The registers
  behind ``u_steer_table``'s pins then change only just after a clock edge,
  never inside the macro's hold window, so a reset can not corrupt a table
  entry. The same copy carries ``rst_reg_n`` into the clk_dsp half of the
  bridge.
* The other SRAMs need no such care: the delay lines and the history are
  treated as empty after every clk_dsp reset.
* Clock gates are instantiated through ``ttdbf_clock_gate``, with ``scan_en``
  on the test enable. The accumulator banks, the synthesis result slots and
  the lanes' branch-sum buffers are gated.

The reset rules seen from outside, with minimum lengths, are in the interface
specification.

Memories
--------

================  ================================  ==========================================
instance          macro                             use
================  ================================  ==========================================
delay line 0..7   RM_IHPSG13_2P_512x32_c2_bm_bist   port A writes, port B reads for the lanes
u_steer_table     RM_IHPSG13_1P_256x48_c2_bm_bist   two pages of 64 entries
u_synthesis       RM_IHPSG13_1P_512x32_c2_bm_bist   64-word history for each of 8 beams
================  ================================  ==========================================

``A_DLY`` and ``B_DLY`` are tied to 1, the BIST inputs to 0 and the bit masks
high. The SRAMs are never cleared. Macros are placed R0, MX, MY or R180.

Input hold at the macro pins is about 0.91 ns on address and 1.01 to 1.06 ns
on data at the slow corner with a 0.15 ns clock slew, and about 0.40 ns at the
fast corner. We clock the macros about 0.3 ns ahead of the register sinks at
the slow corner (about 0.16 ns at the fast corner, because the offset is buffer
delay) and put one ``sg13g2_dlygate4sd3_1`` at each driven SRAM input. That
leaves about 0.1 ns of hold slack at both corners and costs only the address
and write paths, which have more than 4 ns to spare.

Floorplan
---------

The macros take 1.356 mm^2. At 32,000 placed cells we expect 0.55 to
0.70 mm^2 of standard cells, so 56% utilization (cells and macros over the
core) gives a core of 3.4 to 3.7 mm^2, a square of 1,845 to 1,916 um. The first
floorplan is a 1,900 um square. The outline is fixed at RTL freeze from the
placed cell area after scan insertion, and the floorplan script computes every
macro and band position from the outline.

* Two columns of four delay lines (685.49 um wide), 40 um in from the west and
  east edges. In each column the macros face each other in pairs across a
  70 um pin channel, and the pairs stand back to back across a 40 um gap. The
  middle band is what remains: 450 um at a 1,900 um die and 394 um at
  1,845 um.
* Metal1 to Metal4 are blocked over the macros, so nothing crosses a column
  north to south. The channels and the gap open into the middle band, where
  the lanes sit level with the gap.
* The read-data registers line the channels under the macro pins. The
  farthest read bit is about 1.2 mm from its lane.
* The middle band holds the lanes, the arbiter, the dispatcher and the delay
  lines' write pipeline, which feeds both columns (about 0.2 mm^2). The gaps
  between back-to-back pairs are held to 30% density, so the element
  registers find room there without filling them. The FFT, rotator, accumulators, synthesis bank and beam output
  (about 0.3 mm^2) go in the north band, with the history SRAM on the core's
  north edge, pins down. The steering table sits on the south edge, pins up,
  with the register port pins west of it and the clock, reset and scan pins
  east of it.
* Element pins are on the west edge level with the gap, beam pins at the north
  end of the east edge, and the register port, scan, clocks and resets on the
  south edge.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``96a3545``. Later RTL changes need a reason from
a report, a review or a failing test.

The outline follows from the placed cell area of that RTL after scan
insertion, tie sharing and timing repair, 1.0755 mm^2 in the placement of
commit ``781db18`` (66,583 cells). With the macros:

* macros: 8 x 685.49 x 219.77 + 596.48 x 118.78 + 416.64 x 191.34 um^2
  = 1.3558 mm^2
* core at 56%: (1.0755 + 1.3558) / 0.56 = 4.342 mm^2, a square of 2,084 um
* die: core plus a 10 um margin on each side, 2,104 um

We fix the die at 2,100 um (core 2,080 um), which gives 56.2%. The middle
band between the columns is then 649 um wide. Clock tree, hold and repair cells come on top of
this figure and are not counted in the outline.

Two-lane derivative
~~~~~~~~~~~~~~~~~~~

The derivative ``ttdbf_lanes2`` is the same RTL at ``READ_LANES = 2``, the
lane count that the specification planned. It accepts one sample per element
every 256 cycles (449 kS/s per element at 115 MHz) and changes no function,
port, pin side, clock, mode, macro or budget. The lane count reaches the RTL
through its own package file (``designs/ttdbf_lanes2/ttdbf_pkg.sv``) in its
own design description (``designs/ttdbf_lanes2.json``), so no file of
release 1.0 changes, and every stage runs the base's scripts in its own
folder (``make lanes2-NAME``).

Size. The specification's estimate of about 32,000 placed cells, given at
two lanes, stands as written. The limits hold the derivative, like the base,
to a cell bar of 64,000: twice the estimate, a ceiling that allows for what
synthesis settings alone move in a count, not a second estimate. The
derivative is larger than either. Its first synthesis gave 75,992 cells
without buffers (57,137 at one lane), and we plan about 88,000 placed cells
and 1.43 mm^2 of standard cells after scan, tie sharing and timing repair,
with clock tree, hold and repair cells on top (``runs/lanes2_placement.rst``).

Outline. As for the base, from the derivative's own first placement after
scan insertion, tie sharing and timing repair (a trial at a 2,260 um die,
88,104 cells, 1.4335 mm^2):

* cells and macros: 1.4335 + 1.3558 = 2.7893 mm^2
* core at 56%: 2.7893 / 0.56 = 4.981 mm^2, a square of 2,232 um
* die: core plus a 10 um margin on each side, 2,252 um

We fix the die at 2,250 um (core 2,230 um), which gives 56.1%. The columns
stay 40 um in from the edges, so the middle band is 799 um wide (649 um in
the base).

Floorplan. The floorplan script computes every position from the outline, as
for the base. Lane 0 starts its beams in the west column and lane 1 in the
east, and both read both columns, so both lanes sit in the middle band at the
height of the back-to-back gap, with the arbiter between them. The
conflict check and address select end at the delay lines' pins rather than at
a register, so the derivative's floorplan addition
(``flow/lanes2_floorplan.tcl``) joins the logic in front of every delay
line's inputs to the middle band; left to itself the placer put it in the
south band and along the east edge, and the request path of lane 1 ran
3.5 mm. The north band takes the FFT (56% busy), the rotator, four
accumulator banks and the synthesis bank, and the beam output registers stay
in the north-east corner.

Timing. The request path (a lane's request register, the conflict check, the
address select, a delay line's address or enable pins) and the read path (a
read-data register, the lane select, the multiplier input register) are
one-cycle paths and close without a multicycle.

RTL. Three modules of the derivative have their own copies in
``designs/ttdbf_lanes2/``, because its first full pass
(``runs/lanes2_route_1.rst``) showed two loads that double at two lanes. Both
changes copy registers and keep every cycle of the function:

* The accumulator keeps the retiring bank as a one-hot register with a copy
  for each half of the read-out (real and imaginary), and a copy of the read
  index for each bank and half. At one lane a single bank number and index
  drive two banks; at two lanes they drove four, through a tree of weak
  buffers, and missed setup by 1.111 ns.
* Each delay line has a read-data register for each lane at its macro pins,
  so a register loads one lane's select rather than both. The shared
  register carried 292 fF of its 300 fF limit.

The one-lane RTL of release 1.0 is unchanged.

Power grid
----------

Metal1 follow-pins, Metal5 straps east to west and TopMetal1 straps north to
south, with the block's supply pins on TopMetal1. TopMetal2 belongs to the
chip. Over each SRAM, Metal5 straps cross its Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins, and at least two thirds of the Metal5 tracks over the macros stay
free for signals. Static drop is held to 3% of each rail.

Design notes
------------

* The analysis bank and the synthesis bank both index their 16 points from the
  window start. Frames advance by 8 samples, so an odd bin alternates in sign
  from frame to frame in both banks, and the overlap-add undoes it. A rotator
  term for the frame parity would make odd subbands cancel in the overlap-add.
  The model has a test of a tone at the centre of bin 1.
* The write limit counts complete frames that wait to start, so a stall of any
  length on the beam stream loses no sample that a frame still needs.
* A stop (``CTRL.RUN`` = 0) lets the frames in flight finish. Once nothing is in
  flight, the sample-time count and the history flags are cleared, so a
  restart never mixes samples from before and after the stop.
