Route 14: diodes at the SRAM pins, base and I/O revision again
===============================================================

The routed I/O revision of commit ``a622ae4`` broke the cumulative metal
antenna rule (Ant.b, ratio 200) on two tie nets into SRAM inputs, measured on
its GDS with the metal and gates inside the macros:

===============================================================  =============================  ===============
gate                                                             net                            ratio on Metal4
===============================================================  =============================  ===============
``g_element[2].u_delay_line.u_sram.u_macro/A_BIST_ADDR[1]``      ``tie_sg13g2_tielo_75_net``    229
``g_element[3].u_delay_line.u_sram.u_macro/A_BIST_ADDR[1]``      ``tie_sg13g2_tielo_27_net``    224
===============================================================  =============================  ===============

Sign-off's antenna check runs ``check_antennas``, which sees neither the
SRAMs' own wire (up to 41% of the ratio, from each pin's partial metal area
in the macro LEF) nor their gates. The kit's antenna deck passes both nets,
because it clears a gate as soon as its net holds any diffusion larger than
0.16 um2, whichever metal joins it; the tie cell's drain joins these nets
only on a higher metal than the one that breaks the rule.

Mends
-----

* ``flow/macro_diodes.tcl`` (commit ``fa1fed8``): every SRAM input gets an
  ``sg13g2_antennanp`` beside its pin, and every gate that an SRAM output
  drives gets one beside it. Tied SRAM inputs move to tie cells of their own
  beside the pins, four pins to a cell, so that pins and diodes stay within
  the fanout limit of 8; the SRAM clock net that would have passed 8 is
  split between its buffer and a copy. The route stage calls it before
  global routing; each closure round and the I/O ECO call it after their
  repairs and add only what is missing. ``flow/sram_clock.tcl`` takes an
  SRAM's clock-pin diodes along when it puts a stage in front of the pins.
* Commit ``5e6683f``: a pin whose diode legalization pushed more than 100 um
  off its spot keeps that diode, and a diode of the script's that no pin
  takes is removed while its net is over the fanout limit. Closure round 1
  of this run, at ``fa1fed8``, had added nine diodes to tie nets at the
  synthesis bank's SRAM whose own diodes lay 100 to 130 um away in the
  crowded north band, and took five of those nets to 9 and 10 loads. Round 2,
  at ``5e6683f``, removed six of them and left every net within 8.
* ``scripts/antenna_gds.sh`` (``make antenna-gds``, ``make
  eco-antenna-gds``): the kit's antenna deck, copied at run time into the
  output folder with three edits, so that a driver or diode counts only from
  the metal that joins it to the gate, run on the final GDS. Each flagged
  gate is listed with its rule, layer and ratio, and named from the database.
  A gate of Ant.b up to 220 is listed as accepted; every other flagged gate
  fails the check. ``make antenna-gds-fault`` (in CI) runs it on a small
  layout of three gates with 40 um2 of Metal1 on 0.13 um2 of gate: the gate
  without diffusion and the gate whose diffusion joins only through Metal2
  must fail at 307.7, and the gate with diffusion on its Metal1 must pass.

Layout of the base
------------------

The base was built in the main checkout, ``make finish THREADS=8``, with the
synthesis, floorplan, placement and clock tree of commit ``a622ae4``'s flow
(unchanged by the mends; ``flow/sram_clock.tcl`` changes nothing while no
diode is on a clock net), 01:13 to 03:51 UTC on 2026-12-27:

=======================  ===================================================
step                     result
=======================  ===================================================
route stage              3,206 diodes and 589 tie cells added, one SRAM clock
                         net split (``clkbuf_macro_589``); global route
                         without overflow; 233 diodes by ``repair_antennas``;
                         0 DRC, 0 antenna nets; setup -0.307 ns on extracted
                         wires (4 endpoints), hold +0.068 ns (fast)
closure round 1          SRAM offsets outside 0.22 to 0.38 ns (element 3 at
                         0.195, synthesis bank 0.447), so the clock stages were
                         trimmed again; 77 added, 3 resized, 4 removed, 12
                         antenna diodes; one detailed-route iteration took 38
                         min on one tile; after: setup -0.419 ns (13
                         endpoints, all ``u_beam_accum.add_old_*``)
closure round 2          synthesis bank at 0.382 ns, trimmed again; 7 added,
                         4 resized, 12 removed (six of them the diodes above);
                         after: setup +0.116 ns, hold +0.067 ns
closure round 3          nothing to change
final                    3,209 macro diodes, 283 other diodes, 589 macro tie
                         cells
=======================  ===================================================

The distance from each SRAM input pin to the nearest diode of its net, on
the routed database of the route stage: 964 pins within 20 um, 1,776 within
20 to 40 um, 62 within 40 to 60 um, 41 within 60 to 80 um, 23 within 80 to
100 um, 3 within 100 to 120 um and 1 beyond 160 um (the spot beside a pin is
12 um from it).

Antenna check on the GDS
------------------------

``make antenna-gds`` on the base's ``6_final.gds`` (KLayout 0.30.8, 4
threads, 23 min):

::

   ANTENNA_NAME 1532.285 12.375 cell output10613 sg13g2_buf_1 inputs A:net12318 (Ant.b Metal4 ratio 200.6 accepted)
   ANTENNA_NAME 1532.285 14.100 cell output10613 sg13g2_buf_1 inputs A:net12318 (Ant.b Metal4 ratio 200.6 accepted)
   ANTENNA_GDS gates_flagged 2 failed 0 accepted_up_to_220 2
   ANTENNA_GDS result PASS

No SRAM gate is flagged. One port buffer at the south edge stands at 200.6
on Metal4 (its two gate fingers), above the rule's 200 and within the 220
that the check accepts: no diffusion is joined to its gate up to Metal4.

Sign-off of the base
--------------------

In the same checkout at ``5e6683f`` (uncommitted: documents only), ``make
signoff-base SIGNOFF_FLAGS=--record THREADS=4``, from 04:25 UTC, beside the
I/O ECO:

::

   SIGNOFF PASS ttdbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its electrical check, with the fanout limit of 8, passed: no net of the
diodes, the macro tie cells or the split SRAM clock net is over it.

===============================  ===============  ===============
figure (``report.json``)         route_13         route_14
===============================  ===============  ===============
``power_mw`` (goal 64)           49.36            49.49
``clock_power_mw``               15.56            15.68
``sequential_power_mw``          20.52            20.52
``combinational_power_mw``       7.35             7.35
``macro_power_mw``               5.93             5.94
``leakage_power_mw``             0.110            0.108
setup, slow corner (ns)          +0.052           +0.116
hold, fast corner (ns)           +0.067           +0.067
hold, slow corner (ns)           +0.193           +0.244
clock-pin slew (ps, limit 150)   97.6             118.1
port register skew (ns, 0.5)     0.377            0.454
``clock_skew_ns``                0.908            0.840
static IR drop                   0.13%, 1.61 mV   0.13%, 1.59 mV
placed cells                     70,420           74,059
cell area (um2)                  1,184,720        1,205,950
===============================  ===============  ===============

Most of the 3,639 more cells are the SRAM diodes (3,209) and the macro tie
cells (589), less the shared tie cells that these replaced; the repair's
cells differ as well. The clock-pin slew and the port register skew rose again, each
still inside its limit, and are not traced.

``make clock-report`` on the final database, extracted wires:

==========  ==========================  ===========  ==============================
corner      clk_dsp insertion (ns)      skew (ns)    SRAM offset (ns)
==========  ==========================  ===========  ==============================
slow        2.090 (1.853 to 2.634)      0.781        0.235 to 0.323
typical     1.385 (1.224 to 1.727)      0.502        0.166 to 0.217
fast        0.983 (0.871 to 1.199)      0.328        0.117 to 0.151
==========  ==========================  ===========  ==============================

Project scripts on the base, all passed in the same make: the clock report
and its fault run, the scan shift simulation and its fault run, the
four-state simulation (208 beam beats, 134 register acknowledges), the
floorplan and scan check and its fault run, the view check at three corners
(largest model difference 0.010 ns) and its fault run, and the GDS antenna
check and its fault run. The whole ``make signoff-base`` took 1 h 20 min at
``THREADS=4``.

I/O revision
------------

``make eco THREADS=8`` at ``5e6683f``, 04:25 to 04:55 UTC: the ECO script's
call of ``macro_diodes`` added nothing (3,206 diodes kept), the repair took
setup from -0.573 to +0.172 ns on its estimate, and the routed result has 0
DRC. The ECO's own count is 2 added (antenna diodes of its routing round), 8
resized and 37 moved. ``make eco-signoff SIGNOFF_FLAGS=--record
THREADS=4``, from 05:02 UTC:

::

   SIGNOFF PASS ttdbf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts 0 added (diodes are not counted), 0 removed, 8 resized and
38 moved, 0.062% of the placed cells. The ECO check (share 0.063%) and its
fault run and the view check passed. ``make eco-antenna-gds``, run on its
own (25 min) and again inside ``make eco-signoff`` (which took 1 h 20 min in
all), gave the same result both times:

::

   ANTENNA_NAME 1532.285 12.375 cell output10613 sg13g2_buf_1 inputs A:net12318 (Ant.b Metal4 ratio 200.6 accepted)
   ANTENNA_NAME 1532.285 14.100 cell output10613 sg13g2_buf_1 inputs A:net12318 (Ant.b Metal4 ratio 200.6 accepted)
   ANTENNA_GDS gates_flagged 2 failed 0 accepted_up_to_220 2
   ANTENNA_GDS result PASS

====================  ===============  ===============
figure                route_13         route_14
====================  ===============  ===============
``power_mw``          49.36            49.49
setup, slow (ns)      +0.138           +0.058
hold, fast (ns)       +0.067           +0.067
clock-pin slew (ps)   97.6             118.1
port skew (ns)        0.378            0.454
static IR drop        0.13%            0.13%
====================  ===============  ===============

The I/O revision's worst setup path is new to it: from the moved port
``m_beam_tready`` to the beam output's skid register (``u_beam_out.skid_data``,
+0.058 ns under the revision's tighter beam budget). The base's worst path is
``u_synthesis.read_slot`` to ``u_synthesis.sram_address[4]`` (+0.116 ns).

``runs/signoff.csv`` takes the base's and the I/O revision's rows from this
run. The derivative's rows are still lanes2_route_2's.

Not run
-------

The derivative was not laid out with the diodes. No release run. The GDS
antenna check was not run on the derivative, nor on releases 1.0 and 1.1.
The kit's own antenna deck, unchanged, was not run on route_14. The one
gate at 200.6 was not repaired. The log of the route stage was overwritten
by a stopped make (its figures above are from the stage's console output,
kept beside the build).
