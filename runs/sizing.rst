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

Two-lane derivative
-------------------

The derivative ``ttdbf_lanes2`` builds the frozen RTL at two lanes through
its own package file. Its first synthesis, with the same script as release
1.0 (commit ``63bc4d9``), against the release's own synthesis in route_7:

==========  ===========  ====================  ======  =================
lanes       all cells    without buffers       flops   rate per element
==========  ===========  ====================  ======  =================
2           154,522      75,992                11,779  449 kS/s
1           115,567      57,137                8,441   224.6 kS/s
==========  ===========  ====================  ======  =================

Both are above the two counts of the table before, which came from the RTL
before the path fixes of the freeze (registers added on the long paths,
adders kept as carry trees). Its first placement is in
``runs/lanes2_placement.rst``: 88,104 placed cells, 1.4335 mm^2.

The held testbench passes at two lanes (``signoff run
signoff/ttdbf_lanes2.toml --only lock,design,bench,coverage``), with
``sample_interval_cycles`` 256 and ``read_lanes`` 2.
