Placement 3: timing repair at placement and the adder structure
================================================================

The placements of records 1 and 2 ran ``repair_design`` only, so their WNS
of about -10 ns said little about the RTL. We took the one-lane placement of
the path-fixed RTL (``abfcce7``, die 2,100 um, 68,857 cells) and ran
``repair_timing -setup`` on it, then legalized.

Repair on the placed database
-----------------------------

::

   BEFORE wns -13.884 tns -2005.662
   AFTER wns -1.547 tns -206.437
   [WARNING RSZ-0062] Unable to repair all setup violations.
   LEGAL wns -2.583 tns -262.359

Most of the -13.9 ns was weak drivers on long wires, which the resizer
fixes. What was left had three causes:

* Logic depth in the synthesis bank's overlap-add. The worst path ran from
  ``u_synthesis.step_written[2]`` through the history sum, the saturation and
  the output queue into ``out_data`` (-2.58 ns after legalization), and the
  same sum fed ``queue_data`` and ``sram_write_data``.
* Ripple carries. The accumulator sum (255 endpoints at -0.94 ns), the
  rounding of the inverse-transform input (-1.38 ns) and the FFT butterflies
  showed chains of 25 to 30 ``nand2``/``o21ai`` levels, in spite of the
  carry-select functions in the RTL and the Kogge-Stone map in synthesis.
* Repair itself. On the worst path ``repair_timing`` had strung 35
  ``rebuffer`` cells of ``sg13g2_buf_1`` in a row (3.7 ns), and legalization
  moved its buffers far enough to lose another 1 ns.

Fixes
-----

A 23-bit adder synthesized alone with the commands of ``flow/synth.tcl``
showed the cause of the ripples: the generic ABC pass inside ``synth`` maps any
carry tree back into a chain (26 gates against 12). Synthesis now runs that
stage with ``-noabc``, so adders keep the Brent-Kung tree of the generic map
through the Liberty mapping, and the RTL uses plain ``+`` everywhere. The four
copies of the carry-select function are gone.

In the RTL (``96a3545``) the overlap-add result is registered before the
queue and the SRAM write, the round-and-clamp of the inverse-transform input
compares the limits in parallel with the increment, the bank state and the
FFT's ready cross between the bands through registers, and the dispatcher
registers the binding. The bench and mutants pass, and the rate stays at 512
cycles per sample.

Placement now repairs timing itself, and its legalization keeps repaired cells
near their places (see the runs table for the flow's own figures).

=====================================  ==========  ===========
figure (slow corner, placement RC)     abfcce7     96a3545
=====================================  ==========  ===========
cells without buffers                  52,134      58,103
placed cells                           60,399      66,514
placed cell area (um2)                 997,486     1,073,742
WNS after repair and legalization      -0.163      -0.102
TNS after repair and legalization      -4.0        -0.2
=====================================  ==========  ===========

The right-hand columns come from a repair script run on the placement of the
floorplan under development at the time, not yet from the flow's own
``3_place.odb``, whose last legalization still moved cells up to 350 um and
ended at -4.69 ns. The closest paths after repair are wire-dominated: the
synthesis window multiplier tree (-0.10 ns), the 32:1 read of the result
slots into ``point_imag`` (-0.07 ns) and the ``m_beam_tready`` port path
(+0.14 ns).

Not checked here: hold, the clock tree and routing.
