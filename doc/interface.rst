Orrville-TTDBF interface specification
=======================================

The block has two AXI4-Stream ports on ``clk_dsp``, a request/acknowledge
register port on ``clk_reg``, scan ports and two asynchronous resets. This
note gives what is seen at the ports and registers. The arithmetic and the
frame schedule are in the block specification (``doc/plan.rst``).

Ports
-----

=================  =====  ======  =========  ==================================================
port               dir    width   clock      function
=================  =====  ======  =========  ==================================================
clk_dsp            in     1                  datapath clock, 115 MHz
clk_reg            in     1                  register port clock, 25 MHz
rst_dsp_n          in     1       async      clk_dsp domain reset, active low
rst_reg_n          in     1       async      clk_reg domain reset, active low
s_elem_tdata       in     32      clk_dsp    element sample, I in 15:0, Q in 31:16
s_elem_tid         in     3       clk_dsp    element index
s_elem_tvalid      in     1       clk_dsp    sample valid
s_elem_tready      out    1       clk_dsp    sample accepted
m_beam_tdata       out    32      clk_dsp    beam sample, I in 15:0, Q in 31:16
m_beam_tid         out    3       clk_dsp    beam index
m_beam_tvalid      out    1       clk_dsp    beam sample valid
m_beam_tready      in     1       clk_dsp    beam sample taken
reg_req            in     1       clk_reg    access request
reg_write          in     1       clk_reg    1 for a write, 0 for a read
reg_addr           in     9       clk_reg    word address
reg_wdata          in     32      clk_reg    write data
reg_ack            out    1       clk_reg    access done, one cycle
reg_rdata          out    32      clk_reg    read data, valid while reg_ack is 1
scan_en            in     1                  scan shift enable, 0 in functional mode
scan_mode          in     1                  test mode, 0 in functional mode
scan_in            in     8                  chain inputs
scan_out           out    8                  chain outputs
=================  =====  ======  =========  ==================================================

Every input goes to a register and every output comes from a register, except
``m_beam_tready``, which loads the output registers directly, and
``s_elem_tvalid``, which enables the input registers.

Element stream
--------------

* A beat transfers on a rising ``clk_dsp`` edge with ``s_elem_tvalid`` and
  ``s_elem_tready`` both 1. ``s_elem_tready`` may fall or rise in any cycle,
  whatever ``s_elem_tvalid`` does, and no accepted beat is lost.
* Beats carry element 0 to 7 of one sample time, then element 0 of the next.
  A beat whose index is not the expected one is accepted and dropped, sets
  ``STATUS.ORDER``, and leaves the expected index unchanged.
* While the datapath is not running (``CTRL.RUN`` is 0, or the datapath has
  not yet stopped after ``CTRL.RUN`` fell) every beat is accepted and dropped.
  After the stop, with ``CTRL.RUN`` at 1, writing starts at the next beat with
  element index 0, which becomes sample time 0. No beat dropped before it sets
  ``STATUS.ORDER``.
* The block accepts the beat of sample time t only while t <= T(f_o) + 16,
  where f_o is the oldest frame whose reads are not all done, frames waiting to
  start included, and T(f) = 8f + 7. In steady state with ``s_elem_tvalid``
  held at 1 this gives one sample per element every 512 / ``READ_LANES``
  cycles (256 cycles with two lanes).
* ``s_elem_tready`` is 0 while ``rst_dsp_n`` is asserted and until its
  synchronizer has released it.

Beam stream
-----------

* A beat transfers on a rising ``clk_dsp`` edge with ``m_beam_tvalid`` and
  ``m_beam_tready`` both 1. Once ``m_beam_tvalid`` is 1 it stays 1, with
  ``m_beam_tdata`` and ``m_beam_tid`` unchanged, until the beat is taken.
  ``m_beam_tready`` may change in any cycle.
* Each frame gives beam 0 to 7 in order, 8 samples each, oldest first, with
  the beam on ``m_beam_tid``. The first frame after a start is frame 0.
* Back pressure stops the synthesis bank, then the inverse transforms, then
  the accumulator banks, the lanes and, through the write limit, the element
  stream. Nothing is lost or reordered.
* ``m_beam_tvalid`` is 0 while ``rst_dsp_n`` is asserted. A beat offered when
  the reset asserts is withdrawn.

Register port
-------------

An access starts when ``reg_req`` is 1 on a rising ``clk_reg`` edge. The host
holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it sees
``reg_ack`` at 1. ``reg_ack`` is 1 for exactly one cycle per access, and
``reg_rdata`` holds the read data in that cycle (it is 0 after a write). In the
next cycle the host either drops ``reg_req`` or presents its next access.
Cycles are counted in rising ``clk_reg`` edges, from the one at which
``reg_req`` is first 1 to the one at which ``reg_ack`` is 1.

* An access to a register in the clk_reg file (``CTRL``, ``STATUS``, ``INFO``,
  an unused address, a high-word table write) is acknowledged 2 cycles after
  the request is first seen.
* A table read, or a low-word table write, crosses to ``clk_dsp``. It is
  acknowledged within 12 ``clk_reg`` cycles while ``clk_dsp`` runs at 115 MHz and
  is out of reset. While the clk_dsp domain is in reset it waits, with
  ``reg_ack`` at 0, and completes once that domain is out of reset.
* No access is acknowledged while ``rst_reg_n`` is asserted or until its
  synchronizer has released it.

Registers
---------

``reg_addr`` is a word address. Unused addresses read as 0 and ignore writes.

=========  ===========  ======  =====================================================================
address    name         access  fields
=========  ===========  ======  =====================================================================
0x000      CTRL         RW      bit 0 RUN, bit 1 PAGE (the requested table page)
0x001      STATUS       RO/W1C  see below
0x002      INFO         RO      bits 1:0 ``READ_LANES``, bits 15:8 version (0x01)
0x100      TABLE        RW      0x100 to 0x1FF, one entry in two words, see below
=========  ===========  ======  =====================================================================

Bits that a row does not name read as 0 and ignore writes. ``CTRL`` and
``STATUS`` are cleared only by ``rst_reg_n``.

=====  ===============  ======  ===================================================================
bit    STATUS field     access  meaning
=====  ===============  ======  ===================================================================
0      SWAP_PENDING     RO      1 from a write that changes ``CTRL.PAGE`` until the datapath has
                                taken the new page and no job on the other page is left; 0 while
                                the clk_dsp domain is in reset
1      ACTIVE           RO      1 while the datapath is running or still finishing frames
2      DSP_IN_RESET     RO      1 while the clk_dsp domain is in reset
8      CLAMP            W1C     a coarse delay above 432 was used as 432
9      REJECT           W1C     a table write was acknowledged without effect
10     DSP_RESET        W1C     the clk_dsp domain has been reset (also after power-up); set
                                while the clk_dsp domain is in reset and up to 8 ``clk_reg``
                                cycles after it ends, or after ``rst_reg_n`` ends if that is later
11     ORDER            W1C     an element beat arrived out of order and was dropped
=====  ===============  ======  ===================================================================

A status event and a write of 1 to its bit in the same cycle leave the bit
set. A clk_dsp reset by itself never sets ``CLAMP`` or ``ORDER``.

Table words
~~~~~~~~~~~

Address bits: 8 is 1, 7 is the page, 6:4 the beam, 3:1 the element and 0 the
word.

* Word 1 (odd address) holds entry bits 47:32 (the phase step) in its bits
  15:0. Writing it loads a 16-bit holding register in the clk_reg file and
  nothing else. Reading it returns entry bits 47:32 in bits 15:0, zero above.
  No reset clears the holding register, so after power-up or ``rst_reg_n``
  word 1 is written before word 0.
* Word 0 (even address) holds entry bits 31:0. Writing it writes the whole
  entry, {holding register, reg_wdata}, into the table. Reading it returns
  entry bits 31:0.
* Reads are allowed at any time and on either page.

Page swap and table writes
--------------------------

The page in use is ``CTRL.PAGE``. The dispatcher takes it at the start of each
frame, and every job of that frame reads that page.

* A swap is requested by writing the other value to ``CTRL.PAGE``. It is pending
  while any job handed out on the old page has not finished its reads, or a
  frame started on the old page still has beams to hand out. With
  nothing in flight it completes at once (``SWAP_PENDING`` falls within 8
  ``clk_reg`` cycles of the write's acknowledge).
* A low-word table write takes effect only if its page is not ``CTRL.PAGE``
  and no swap is pending. Otherwise it is acknowledged without effect and sets
  ``STATUS.REJECT`` by the cycle in which ``reg_ack`` is 1. ``reg_ack`` never
  waits for the datapath.
* Writing ``CTRL.PAGE`` while a swap is pending starts a new swap from the
  pages in flight. Frames already started keep their page, and the swap is
  pending until no job on any page other than the new ``CTRL.PAGE`` is left.
* A lane's steering read and a register-port access to the table in the same
  cycle: the lane goes first, and the port access waits (at most
  ``READ_LANES`` cycles). A write and a lane read of the same entry never meet,
  because a write to the page in use is rejected.

Start, stop and run
-------------------

* Setting ``CTRL.RUN`` starts the datapath as described under Element stream.
* Clearing ``CTRL.RUN`` stops the hand-out of frames. Frames whose beam 0 has
  been handed out are finished and sent on the beam stream. After that the
  datapath is stopped (``STATUS.ACTIVE`` = 0): the sample-time count and the
  history flags are cleared, so samples from before the stop read as zero
  after the next start, and the synthesis history counts as zero.
* The datapath stops at most 120 ``clk_dsp`` cycles after the later of the
  run's last beat being taken and the fall of ``CTRL.RUN``.
* A sample time whose frame was not started when ``CTRL.RUN`` fell is dropped.

Shared resources
----------------

=====================================  ==========================================================
case                                   outcome
=====================================  ==========================================================
two lanes request one delay line       the lower-numbered lane is granted, the other holds its
                                       request for the cycle; no read is lost or repeated
table write against a lane read        the lane goes first, the port access waits
write to the page in use               acknowledged, no effect, ``STATUS.REJECT``
write to any page, swap pending        acknowledged, no effect, ``STATUS.REJECT``
swap requested while one is pending    the last written ``CTRL.PAGE`` wins at the next frame start
element index out of order             beat dropped, ``STATUS.ORDER``, expected index unchanged
back pressure on the beam stream       all stages wait, the element stream waits through the
                                       write limit; no sample lost, repeated or reordered
inverse and forward bursts at the FFT  inverse first, lanes in turn
=====================================  ==========================================================

Resets
------

Both resets are asserted asynchronously and released synchronously. Each must
be held low for at least 3 ``clk_reg`` cycles (120 ns), with both clocks
running. That covers the two-flop synchronizers of both domains and the
steering table's synchronized reset (3 ``clk_dsp`` cycles).

``rst_dsp_n`` alone
    Clears the whole clk_dsp domain and the clk_dsp half of the register
    bridge. ``s_elem_tready`` and ``m_beam_tvalid`` are 0 during it. Frames in
    flight are lost, the delay lines and the history count as empty, and
    ``STATUS.DSP_RESET`` is set. The steering table keeps its contents. ``CTRL``
    is kept, so with ``CTRL.RUN`` at 1 the datapath starts again as after a
    stop, taking ``CTRL.PAGE`` at its first frame. A table access in flight
    waits and completes after the reset, with the correct read data or a
    single effective write.

``rst_reg_n`` alone
    Clears ``CTRL``, ``STATUS`` and the clk_reg half of the bridge, and through
    a synchronized copy the clk_dsp half. ``CTRL.RUN`` and ``CTRL.PAGE`` fall to
    0, so the datapath finishes the frames in flight and stops. A fall of
    ``CTRL.PAGE`` is a swap, pending as after a write. ``STATUS`` reads the
    clk_dsp domain's state from the first access after the reset. A table write
    in flight either takes effect whole or not at all; the order is free. The
    table and the datapath state are otherwise kept.

Both together
    The steering table and the word-1 holding register keep their contents,
    and every other register returns to its reset value. ``STATUS.DSP_RESET``
    reads 1 afterwards, whichever reset is released first.

After either reset ends, an access or a beat in the first cycle waits until
the port's own synchronizer has released (2 cycles of its clock), and then
completes normally.

Scan
----

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 40 ns and
each chain i shifts from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the
clk_reg flops, chains 0 to 6 the clk_dsp flops. ``scan_mode`` bypasses the
reset synchronizers. In functional mode both scan inputs are 0 and
``scan_out`` is driven low by the RTL; the chains are stitched after
placement.

I/O revision
------------

The block is delivered in two revisions. The base serves the current top
floorplan. In the I/O revision the top level's beam packetizer moves north, so
the 37 beam pins leave the north end of the east edge for the east end of the
north edge, and the port budgets of both streams tighten. The ports, their
function and every other pin are the same in both.

* Each beam pin keeps its distance from the north-east corner, to within one
  Metal2 track (0.48 um). The order seen from the corner is therefore the same
  in both revisions: ``m_beam_tready``, ``m_beam_tvalid``, ``m_beam_tid[2]`` to
  ``m_beam_tid[0]`` and ``m_beam_tdata[31]`` to ``m_beam_tdata[0]``. We chose
  this mapping because the beam port registers sit in the north-east corner,
  so each pin stays about as far from its register as in the base.
* On the north edge the pins stand upright on Metal2, as on the south edge.
  The base has them on Metal3.

=================  ========================  ========================
stream             base outside delay (ns)   I/O revision delay (ns)
=================  ========================  ========================
element stream     3.1                       3.9
beam stream        3.5                       4.7
=================  ========================  ========================

Both figures are the largest delay outside the block, for inputs and outputs
alike, counted from the mean ``clk_dsp`` arrival at the registers. The least
is 0 ns in both revisions. The positions below are pin centres, with the die's
south-west corner at (0, 0). The last column is the base pin's distance from
the north-east corner along its edge.

.. include:: beam_pins.rst
