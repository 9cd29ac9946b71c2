Sizing of READ_LANES
====================

The plan sets ``READ_LANES`` once after the first synthesis, to bring the
placed cell count nearest the estimate of 32,000. We synthesized the full RTL
at two and at one lane with ``flow/synth.tcl`` (flat, slow-corner Liberty,
ABC with ``flow/abc.script``).

==========  ===========  ====================  ======  =================
lanes       all cells    without buffers       flops   rate per element
==========  ===========  ====================  ======  =================
2           127,650      61,900                11,541  449 kS/s
1           96,440       47,129                8,102   224.6 kS/s
==========  ===========  ====================  ======  =================

The buffers are ABC's own and are removed before placement, so the count
without buffers is the one to compare. One lane is the nearest to 32,000, and
``READ_LANES`` is 1 from here on. Both counts are far above the estimate. The
FFT (about 12,000 cells), rotator (10,000), synthesis bank (8,700) and one lane
(8,500) dominate, most of it in the two-stage multipliers. The placed count at
one lane is recorded with the first placement in the table of runs.

The testbench passes at both counts (``signoff run --only design,bench``),
with ``sample_interval_cycles`` 256 at two lanes and 512 at one, so the locked
goal of at most 512 cycles times lanes holds at both.
