Orrville-TTDBF integration notes
================================

The block is the receive beamformer of one sonar stave chip, hardened flat in
IHP SG13G2 as a 2,100 um square with ten SRAM macros. It is delivered in two
revisions with the same function, ports, outline and clock tree. The base
serves the current top floorplan. The I/O revision moves the beam stream's
pins from the east edge to the north edge and tightens the budgets of both
streams (interface specification, I/O revision). These notes give what the
chip needs to place, power, route, time and test the block.

Both revisions are signed off. In route_6 the base (commit ``5f76beb``)
gave SIGNOFF PASS with 28 checks passed, and the I/O revision (commit
``f3dc081``, ``signoff/ttdbf_eco.toml``) gave SIGNOFF PASS with 29. The
project's own scripts passed on the base, and the ECO check with its fault
run and the view check passed on the I/O revision. Route_7, one
uninterrupted ``make -k -j2 signoff`` from a clean checkout of release 1.0
(tag ``v1.0``, commit ``14bb122``), gave SIGNOFF PASS on both revisions with
every project script passing, and rebuilt both final databases byte for byte
equal to route_6's. Figures marked as
estimates rest on a model or on a scaled extraction rather than on a
measurement of the block.

Route_8 rebuilt both revisions after the Makefile and flow changes made for
the two-lane derivative and found their databases, netlists, views and GDS
equal to route_7's (``runs/route_8.rst``), so these notes still hold.

The two-lane derivative ``ttdbf_lanes2`` is signed off (run lanes2_route_2)
and released in release 1.1 (tag ``v1.1``) beside the two revisions. Route_10
built all three in one command with ``--release`` sign-offs and found each
equal to the run its notes come from: both revisions to route_8's build, the
derivative to lanes2_route_2's (``runs/route_10.rst``). Its views and what a
chip must change to take it are in the last section of these notes.

Release 1.2 (base and I/O revision)
-----------------------------------

Release 1.2 keeps the ports, outline, pins, budgets, macros and grid, and
changes the clock tree (sized to its loads) and the RTL (20 more clock
gates, and the mends of the register port and the stop detection, which
change ``STATUS`` after resets and the time of the stop as the interface
specification states them). Route_13 (``runs/route_13.rst``) gives the
base's figures below, from a whole sign-off of the mended RTL, and they
replace route_6's where the two differ. The derivative of release 1.2 is not
signed off yet; its section below is release 1.1's.

=====================================  ================  ================
figure (base)                          release 1.1       release 1.2
=====================================  ================  ================
power at the workload, typical (est.)  72.2 mW           49.4 mW
static IR drop left to the chip        2.28 mV (0.19%)   1.61 mV (0.13%)
setup, slow corner                     +0.082 ns         +0.052 ns
hold, fast corner                      +0.084 ns         +0.067 ns
port register skew                     0.128 ns          0.377 ns
=====================================  ================  ================

The chip's tree must allow for the block's own insertion delay, which the
models of route_13 give as clock tree paths from the clock pin (ns, rising
edge, every register and SRAM clock pin):

=========  ==============  ==============  ==============
clock      slow            typical         fast
=========  ==============  ==============  ==============
clk_dsp    1.631 to 2.640  1.056 to 1.672  0.742 to 1.126
clk_reg    0.766 to 0.950  0.497 to 0.611  0.348 to 0.416
=========  ==============  ==============  ==============

Each range runs from the rising ``min_clock_tree_path`` to the rising
``max_clock_tree_path`` of the clock pin in ``ttdbf_CORNER.lib``. The upper
ends are about 0.5 ns later at the slow corner than release 1.1's, since the
leaves are now buf_4 and the new gated branches end later. ``make
view-check`` found each model within 0.010 ns (slow), 0.006 ns (typical) and
0.003 ns (fast) of the routed database, against 0.030 ns allowed. The I/O
revision's figures are in ``runs/route_13.rst``.

Hand-off views
--------------

``make views`` writes the base revision's views into ``$(BUILD_DIR)/views``,
and ``make eco-views`` writes the I/O revision's into ``$(ECO_DIR)/views``.
Both run the same scripts (``flow/views.tcl``, ``flow/timing_model.tcl``) on
the revision's final database and its functional SDC
(``constraints/ttdbf_func.sdc`` or ``constraints/ttdbf_eco_func.sdc``).

================  ===========================================================
file              contents
================  ===========================================================
ttdbf.gds         the layout that sign-off checked (a copy of 6_final.gds)
ttdbf.lef         abstract: signal pins, supply pins, obstructions, antenna
                  areas
ttdbf.v           netlist, without supply connections
ttdbf_slow.lib    timing model at 1.08 V and 125 C
ttdbf_typ.lib     timing model at 1.20 V and 25 C
ttdbf_fast.lib    timing model at 1.32 V and -40 C (SRAM views at -55 C,
                  the kit's nearest)
ttdbf_slow.spef   parasitics with max RC
ttdbf_typ.spef    parasitics with nominal RC
ttdbf_fast.spef   parasitics with min RC
ttdbf.sdc         functional constraints with the revision's port budgets
================  ===========================================================

* Each timing model is written in an OpenROAD session that holds only its own
  corner. With several corners loaded, the fast model gets the slow corner's
  clock-to-output and hides hold misses at the chip.
* The kit has nominal extraction rules only. We extract once and scale every
  capacitance by 1.12 for the slow view and 0.88 for the fast view, as
  sign-off does. Resistance is nominal in all three. The min and max views are
  therefore estimates.
* The SDC is the revision's own, with any project SDC that it sources taken
  in, and with the register that each port budget counts from written out
  as a ``-reference_pin``. It needs nothing outside the file. It loads none of
  the sign-off installation's procedures, and it sets ``::clock_tree_built``
  itself, so the clocks are propagated.
* The model writer leaves out the SDC's derates, uncertainty, port delays,
  output loads and driving cells. The chip applies its own. ``VDD`` and
  ``VSS`` are supply pins (``pg_pin``) and the cell's area is the outline's.
* ``make view-check`` (``make eco-view-check`` for the I/O revision) checks
  the views of each corner against the routed database and prints the tables
  of pins and budgets below. ``make view-check-fault`` shows that it fails on
  a LEF without a pin or without its TopMetal1 obstruction, on an SDC that
  loads the sign-off procedures and on the fast model handed over as the slow
  one.

Runs behind the views and figures
---------------------------------

Every table and figure below comes from route_6, a full run of both
revisions in a clean clone (``make -k -j2 signoff``). The base revision was
built and signed off at commit ``5f76beb``. In that run the I/O ECO stopped
in detailed routing (DRT-0106), which came from the ECO script's
legalization. Commit ``f3dc081`` fixed the script, and the revision was then
rebuilt in the same clone with ``make -k eco-signoff`` on the same base
database.

Route_7 built release 1.0 in one command from a clean checkout and repeated
route_6: the final databases, netlists, LEF abstracts, SDCs and Liberty
models of both revisions are byte-identical to route_6's, the SPEF files
differ only in their date line, and KLayout's layout comparison finds the GDS
files equal. The views handed over are therefore the same whichever of the
two runs made them.

======================================  ==============================================
figure                                  source in route_6
======================================  ==============================================
base: sign-off, IR drop, power          sign-off of ``signoff/ttdbf.toml``, ``5f76beb``
base: pins, budgets, model comparison   ``make view-check`` on the base's views
clock tree paths                        the base's timing models
SRAM clock offsets                      ``make clock-report`` on the base
fill and diode counts                   each revision's final DEF
scan chains                             the flow's scan log and ``make scan-shift``
I/O revision: sign-off, ECO counts,     sign-off of ``signoff/ttdbf_eco.toml``,
IR drop, power                          ``f3dc081``
I/O revision: pins, budgets, model      ``make eco-view-check`` on the revision's
comparison                              views
======================================  ==============================================

The I/O ECO changed the base's routed database as follows (sign-off figures
of the revision):

==================  =====
change              count
==================  =====
cells added         0
cells removed       0
cells resized       2
cells moved         38
nets rerouted       559
==================  =====

The moved cells are the 37 port buffers of the beam stream and one logic
gate, which was also resized. That is 40 of the base's 72,458 placed cells
(0.055%), against the 2% that the specification allows. ``make check-eco``
counts a cell that is both resized and moved once, so it reports 39 changed
cells (0.054%).

Outline and pins
----------------

The die is 2,100 x 2,100 um with its origin at the south-west corner, and the
core is 10 um inside it on every side. Signal pins are 0.3 um wide and reach
0.6 um in from the die edge. Within each bus, bit 0 is nearest the origin
along its edge. Positions are pin centres along the edge, printed by
``make view-check`` from the LEF.

Base revision (route_6):

=================  ====  =====  =======  ====  =====================
group              dir   edge   layer    pins  along edge (um)
=================  ====  =====  =======  ====  =====================
s_elem_tdata       in    west   Metal3   32    690.90 to 757.68
s_elem_tid         in    west   Metal3   3     759.78 to 764.40
s_elem_tvalid      in    west   Metal3   1     766.50
s_elem_tready      out   west   Metal3   1     768.60
m_beam_tdata       out   east   Metal3   32    1,869.42 to 2,037.00
m_beam_tid         out   east   Metal3   3     2,042.04 to 2,052.96
m_beam_tvalid      out   east   Metal3   1     2,058.42
m_beam_tready      in    east   Metal3   1     2,063.88
reg_req            in    south  Metal2   1     155.52
reg_ack            out   south  Metal2   1     162.72
reg_write          in    south  Metal2   1     169.92
reg_addr           in    south  Metal2   9     177.12 to 235.20
reg_wdata          in    south  Metal2   32    242.40 to 466.56
reg_rdata          out   south  Metal2   32    473.76 to 697.92
clk_reg            in    south  Metal2   1     1,373.28
rst_reg_n          in    south  Metal2   1     1,383.36
clk_dsp            in    south  Metal2   1     1,393.44
rst_dsp_n          in    south  Metal2   1     1,403.04
scan_en            in    south  Metal2   1     1,431.36
scan_mode          in    south  Metal2   1     1,438.08
scan_in            in    south  Metal2   8     1,444.80 to 1,491.36
scan_out           out   south  Metal2   8     1,498.08 to 1,545.12
=================  ====  =====  =======  ====  =====================

In the I/O revision the 37 ``m_beam_*`` pins stand on the north edge on
Metal2, at its east end, each within one Metal2 track of its distance from
the north-east corner in the base, and every other pin is where the base has
it (route_6):

=================  ====  =====  =======  ====  =====================
group              dir   edge   layer    pins  along edge (um)
=================  ====  =====  =======  ====  =====================
m_beam_tdata       out   north  Metal2   32    1,869.60 to 2,037.12
m_beam_tid         out   north  Metal2   3     2,041.92 to 2,052.96
m_beam_tvalid      out   north  Metal2   1     2,058.24
m_beam_tready      in    north  Metal2   1     2,064.00
=================  ====  =====  =======  ====  =====================

The interface specification (I/O revision) lists each beam pin in both
revisions, from the table that ``make pin-table`` wrote from the two final
databases of route_6.

Supply pins and grid
--------------------

The block's supply pins are its TopMetal1 straps, and ``TopMetal2`` belongs
to the chip.

* The straps run north to south, 2.2 um wide, VDD and VSS alternating 37.8 um
  apart (75.6 um for each net), from y = 10.7 to 2,087.2 um. The first VSS
  strap is centred at x = 23.68 um and the first VDD strap at x = 61.48 um.
* The LEF lists 35 VDD shapes (27 full straps and 8 short pieces near the east
  and west edges) and 32 VSS shapes (28 full straps and 4 short pieces).
* Inside, Metal1 follow-pins carry the rows and Metal5 straps run east to west
  over the SRAMs, crossing their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
  pins. ``VDDARRAY!`` is on VDD.
* The chip joins the block from TopMetal2 straps that run east to west across
  it, with TopVia2 at each crossing (a macro grid with only
  ``add_pdn_connect``). The block's drop below was computed with every
  TopMetal1 shape held at the supply, so the chip must feed each strap.

Keep-outs and antennas
----------------------

* The LEF blocks Metal1 to Metal5 and TopMetal1 over the whole outline. The
  chip places nothing inside the outline and routes over it on TopMetal2 only.
* Signal pins are reached from outside the edge, on their own layer.
* Each signal pin carries the antenna areas of the cells on its net inside the
  block, which are the port buffer's gate (0.11 to 0.21 um2, 1.45 um2 on
  ``clk_dsp`` and ``clk_reg``) or its drain (0.71 um2). The block's own wire from the pin to
  that cell is not in the LEF, and no input net has a diode inside. We
  recommend one ``sg13g2_antennanp`` at each block input on the chip's side,
  as the kit's own antenna deck passes nets that only a higher metal joins.
* Inside the block, each SRAM input has a diode beside its pin, and so has
  each gate that an SRAM output drives (``flow/macro_diodes.tcl``). The
  final GDS of each revision is checked with a copy of the kit's antenna
  deck that counts a driver or diode only from the metal that joins it
  (``make antenna-gds``, ``make eco-antenna-gds``); its result is in the
  README.

Clocks
------

=========  ============  ============  =========================================
clock      func period   shift period  relation
=========  ============  ============  =========================================
clk_dsp    8.695 ns      40 ns         datapath, 115 MHz
clk_reg    40 ns         40 ns         register port, 25 MHz, asynchronous to
                                       ``clk_dsp``
=========  ============  ============  =========================================

Every crossing between the two clocks is inside the block, through
two-flop synchronizers or a request/acknowledge handshake, so the chip needs
no phase relation between them. The chip's clock tree must allow for the
block's own insertion delay, which the models give as clock tree paths from
the clock pin to the block's registers and SRAMs (base, route_6, ns, rising
edge):

=========  ==============  ==============  ==============
clock      slow            typical         fast
=========  ==============  ==============  ==============
clk_dsp    1.502 to 2.105  0.967 to 1.375  0.676 to 0.979
clk_reg    0.537 to 0.709  0.347 to 0.458  0.241 to 0.318
=========  ==============  ==============  ==============

The range covers every register and SRAM clock pin. The SRAMs are clocked
ahead of the registers by design, by 0.21 to 0.36 ns at the slow corner and
0.10 to 0.19 ns at the fast corner (clock report, route_6). The I/O
revision's models give the same ranges within 2 ps, since it keeps the
base's clock tree.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each must be held low for at least
3 ``clk_reg`` cycles (120 ns) with both clocks running. Inside, the raw port
only needs to reach every first synchronizer stage within one ``clk_dsp``
period.

* ``rst_dsp_n`` alone clears the clk_dsp domain and the clk_dsp half of the
  register bridge. ``s_elem_tready`` and ``m_beam_tvalid`` are 0 during it and
  frames in flight are lost. The steering table and ``CTRL`` are kept, so with
  ``CTRL.RUN`` at 1 the datapath starts again by itself. A table access in
  flight waits (``reg_ack`` low) and completes after the reset.
* ``rst_reg_n`` alone clears ``CTRL``, ``STATUS`` and both halves of the
  bridge. ``CTRL.RUN`` falls, so the datapath finishes the frames in flight
  and stops.
* After either reset ends, an access or a beat in the first cycle waits until
  its port's synchronizer has released (2 cycles of its clock).

The interface specification gives the full rules.

Port budgets
------------

A budget is the largest delay outside the block, for inputs and outputs
alike, counted from the mean clock arrival at the block's registers. The least
is 0 ns. The hand-off SDC holds these values, and ``make view-check`` and
``make eco-view-check`` printed them back from it in route_6.

==============================  =========  =============
interface                       base (ns)  I/O revision
==============================  =========  =============
element stream (``s_elem_*``)   3.1        3.9
beam stream (``m_beam_*``)      3.5        4.7
register port (``reg_*``)       16         16
==============================  =========  =============

Scan ports have no budget in functional operation. ``scan_in`` and the
resets are bounded inside by one ``clk_dsp`` period and ``scan_out`` likewise.
In shift mode every port has 16 ns (``constraints/ttdbf_shift.sdc``).

Timing models against the routed block
--------------------------------------

``flow/view_check.tcl`` finds each arc of the model on the routed database in
a session of its own corner, with that corner's SPEF and the hand-off SDC,
the way the writer finds it. An input's arc is the data delay from the port,
less the capture clock latency, plus the register's setup or hold. An
output's arc is the delay from the clock edge to the output port at the SDC's
20 fF load. Each row is the worst bit and edge of its bus. A positive setup
value means the data must arrive that long before the clock edge at the
block's clock pin, and a positive hold value that long after it.

* model: the Liberty model's value.
* routed: the routed database, without derates and with ideal input slews, as
  the model is written.
* OCV: the routed database with the SDC's 5% derates and driving cells, as
  sign-off times the block.

Base revision, route_6, ns:

===============  ======  =======  =======  =======  =======  =======  =======  =======
port             arc     slow     slow     slow     typical  typical  fast     fast
                         model    routed   OCV      model    routed   model    routed
===============  ======  =======  =======  =======  =======  =======  =======  =======
s_elem_tdata     setup   -0.015   -0.015   0.041    -0.168   -0.168   -0.245   -0.245
s_elem_tdata     hold    0.923    0.923    1.197    0.662    0.662    0.523    0.523
s_elem_tvalid    setup   0.780    0.780    0.857    0.371    0.371    0.107    0.107
s_elem_tready    output  3.841    3.848    4.201    2.378    2.382    1.557    1.560
m_beam_tready    setup   0.764    0.764    0.846    0.349    0.349    0.120    0.120
m_beam_tready    hold    0.678    0.678    0.961    0.505    0.505    0.428    0.428
m_beam_tdata     output  2.835    2.841    3.144    1.800    1.803    1.226    1.228
m_beam_tvalid    output  2.809    2.817    3.118    1.785    1.790    1.221    1.224
reg_wdata        setup   0.661    0.661    0.583    0.375    0.375    0.223    0.223
reg_rdata        output  1.672    1.679    1.946    1.055    1.059    0.714    0.716
reg_ack          output  1.472    1.478    1.735    0.914    0.917    0.601    0.603
===============  ======  =======  =======  =======  =======  =======  =======  =======

* Setup and hold agree exactly. ``m_beam_tready`` covers the load enables of
  the 36 output registers and the skid-buffer select.
* Clock-to-output reads up to 13 ps early in the model (``reg_rdata`` at the
  slow corner), because the writer builds each output table from the port
  buffer's own load table and leaves out the wire between buffer and pin. The
  check allows 30 ps.
* The OCV column shows what the models leave to the chip, up to 0.35 ns on
  clock-to-output at the slow corner (``s_elem_tready``). It comes from the
  5% derate and from the SDC's driving cell on the clock pin, which the chip
  replaces with its own driver.
* The writer keeps one clock-to-output value per edge, the latest. The chip
  should judge hold on the block's outputs with the fast model.
* The models rest on the kit's SRAM views, and the slow and fast columns on
  the scaled extraction above, so those two columns are estimates.

I/O revision, route_6, ns:

===============  ======  =======  =======  =======  =======  =======  =======  =======
port             arc     slow     slow     slow     typical  typical  fast     fast
                         model    routed   OCV      model    routed   model    routed
===============  ======  =======  =======  =======  =======  =======  =======  =======
s_elem_tdata     setup   -0.015   -0.015   0.041    -0.168   -0.168   -0.245   -0.245
s_elem_tdata     hold    0.923    0.923    1.197    0.662    0.662    0.523    0.523
s_elem_tvalid    setup   0.780    0.780    0.857    0.371    0.371    0.107    0.107
s_elem_tready    output  3.841    3.848    4.201    2.378    2.382    1.557    1.560
m_beam_tready    setup   0.752    0.752    0.835    0.344    0.344    0.118    0.118
m_beam_tready    hold    0.709    0.709    0.990    0.544    0.544    0.452    0.452
m_beam_tdata     output  2.906    2.913    3.220    1.842    1.846    1.251    1.253
m_beam_tvalid    output  2.783    2.792    3.093    1.771    1.777    1.214    1.217
reg_wdata        setup   0.661    0.661    0.583    0.375    0.375    0.223    0.223
reg_rdata        output  1.672    1.679    1.946    1.055    1.059    0.714    0.716
reg_ack          output  1.472    1.478    1.735    0.914    0.917    0.601    0.603
===============  ======  =======  =======  =======  =======  =======  =======  =======

The revision keeps every flop and the clock tree, so its arcs equal the
base's except on the beam stream, whose port buffers the ECO moved.
``m_beam_tdata`` is 0.07 ns later at the slow corner and ``m_beam_tvalid``
0.03 ns earlier. The beam budget leaves 1.2 ns less inside the block, and
sign-off's setup slack of the revision is +0.210 ns at the slow corner
(+0.082 ns in the base). The model reads up to 19 ps early here
(``m_beam_tdata`` at the slow corner), within the check's 30 ps.

Static IR drop
--------------

The specification allows 3% of each rail from the pads to the cells, divided
between the chip and the block, because their drops add.

Sign-off gave the same static drop for both revisions in route_6:

=====  ===============  ===============  ===========================
rail   base             I/O revision     left to the chip, at the
                                         block's TopMetal1 pins
=====  ===============  ===============  ===========================
VDD    0.19% (2.28 mV)  0.19% (2.28 mV)  2.81%
VSS    0.11% (1.37 mV)  0.11% (1.37 mV)  2.89%
=====  ===============  ===============  ===========================

The block's figure is static, at sign-off's power of the workload, with every
TopMetal1 pin shape held at the supply, so it is an estimate of the drop
under the chip's real grid. A chip grid that feeds fewer points
per strap raises the block's share, so the chip's own analysis should include
the block's grid. Sign-off puts the block's power at 72.2 mW at the typical
corner for the workload, in both revisions (route_6).

Fill and density
----------------

* The block's fill is standard cells only. The base carries 119,633 decap
  cells (``sg13g2_decap_4`` and ``sg13g2_decap_8``) and 38,909 fill cells
  (``sg13g2_fill_1`` and ``sg13g2_fill_2``), beside 3,492 antenna diodes,
  3,209 of them at the SRAMs (route_14). The I/O revision has 119,632 decap
  cells, 38,931 fill cells and 3,494 diodes. The block has no metal fill and
  no Activ or GatPoly fill.
* The chip's fill must bring Activ, GatPoly, Metal1 to Metal5 and TopMetal1
  to the kit's density rules over the block's area.
* The block's DRC passed without the density rules (route_6: density not
  checked). The SRAMs are the kit's layouts and were not checked inside.

SRAM test pins
--------------

No SRAM test pin reaches the block's ports. The wrappers
(``rtl/ttdbf_sram_*.sv``) tie them as follows:

=========================================  ===============================
pins                                       tied to
=========================================  ===============================
``A_DLY``, ``B_DLY``                       1
``A_BIST_*``, ``B_BIST_*`` (all inputs)    0
``A_BM``, ``B_BM`` (bit masks)             all 1
delay line port A (write only)             ``A_WEN`` 1, ``A_REN`` 0
delay line port B (read only)              ``B_WEN`` 0, ``B_REN`` 1,
                                           ``B_DIN`` 0
=========================================  ===============================

The SRAMs are not in the scan chains, and the block offers no memory test.

Scan
----

In shift mode (``scan_en`` and ``scan_mode`` at 1, both clocks at 40 ns)
chain i shifts from ``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` also
bypasses the reset synchronizers. In functional operation the chip must hold
``scan_en`` and ``scan_mode`` at 0. The chains never mix the two clocks.

=======  =========  ======
chain    clock      flops
=======  =========  ======
0 to 5   clk_dsp    1,183 each
6        clk_dsp    1,179
7        clk_reg    164
=======  =========  ======

The lengths are from the flow's scan log of route_6 (8,441 scan flops).
``make scan-shift`` simulates a shift through every chain of the routed
netlist, and it passed on the base in route_6. It was not run on the I/O
revision, which keeps every flop and clock gate in place (``make
check-eco``) with no change of logic (sign-off's frozen check), so its
chains are the base's. Sign-off's hold slack in shift mode at the fast
corner is +0.084 ns in the base and +0.083 ns in the I/O revision.

Two-lane derivative
-------------------

The derivative ``ttdbf_lanes2`` has the base's function, ports, pin sides,
layers, clocks, resets, modes, register map and port budgets, and reads the
delay lines with two lanes: it accepts one sample per element every 256
``clk_dsp`` cycles (449 kS/s per element) against 512. ``INFO`` reads
``READ_LANES`` = 2 and version 0x01. Its cell is named ``ttdbf`` like the
release's, so a chip takes it in place of the base, not beside it.

``make lanes2-views`` writes its views into ``build/ttdbf_lanes2/views``
with the base's scripts (one session for each Liberty corner), and ``make
lanes2-view-check`` checked them in lanes2_route_2: ports, LEF pins and
obstructions, the SDC, and each model against the routed database (largest
difference 0.011 ns, at most 0.030). Every figure below is from that run,
whose sign-off gave SIGNOFF PASS (``runs/lanes2_route_2.rst``).

What the chip must change from the base revision:

* Outline: 2,250 x 2,250 um (2,100 in the base), origin at the south-west
  corner, core 10 um inside.
* Pins: the same names, sides and layers, at new positions along the edges
  (table below). The west edge's pins are where the base has them, the east
  edge's moved north by 151.20 um and the south edge's east by 74.88 um.
* Supply straps: TopMetal1, 2.2 um wide, VDD and VSS alternating 37.8 um
  apart as in the base (first VSS at x = 23.68 um, first VDD at x =
  61.48 um), from y = 10.7 to 2,238.4 um; the LEF lists 37 VDD and 34 VSS
  shapes. The chip's TopMetal2 straps must cross the wider outline.
* Power: 100.0 mW at the workload at the typical corner (72.2 mW in the
  base). The block's own static drop is 0.11% (1.34 mV) on each rail with
  every TopMetal1 shape held at the supply, so nearly all of the 3% budget is
  left to the chip's grid.
* Clock insertion is longer: the timing models and the clock report give
  the values below, and the chip's tree must allow for them.
* Scan: eight chains as in the base, 12,076 scan flops (0 to 5 with 1,700
  to 1,702 flops each, 6 with 1,700, 7 on ``clk_reg`` with 164); ``make
  lanes2-scan-shift`` shifted through every chain of the routed netlist.

=================  ====  =====  =======  ====  =====================
group              dir   edge   layer    pins  along edge (um)
=================  ====  =====  =======  ====  =====================
s_elem_tdata       in    west   Metal3   32    690.90 to 757.68
s_elem_tid         in    west   Metal3   3     759.78 to 764.40
s_elem_tvalid      in    west   Metal3   1     766.50
s_elem_tready      out   west   Metal3   1     768.60
m_beam_tdata       out   east   Metal3   32    2,020.62 to 2,188.20
m_beam_tid         out   east   Metal3   3     2,193.24 to 2,204.16
m_beam_tvalid      out   east   Metal3   1     2,209.62
m_beam_tready      in    east   Metal3   1     2,215.08
reg_req            in    south  Metal2   1     230.40
reg_ack            out   south  Metal2   1     237.60
reg_write          in    south  Metal2   1     244.80
reg_addr           in    south  Metal2   9     252.00 to 310.08
reg_wdata          in    south  Metal2   32    317.28 to 541.44
reg_rdata          out   south  Metal2   32    548.64 to 773.28
clk_reg            in    south  Metal2   1     1,448.16
rst_reg_n          in    south  Metal2   1     1,458.24
clk_dsp            in    south  Metal2   1     1,468.32
rst_dsp_n          in    south  Metal2   1     1,478.40
scan_en            in    south  Metal2   1     1,506.72
scan_mode          in    south  Metal2   1     1,513.44
scan_in            in    south  Metal2   8     1,519.68 to 1,566.72
scan_out           out   south  Metal2   8     1,573.44 to 1,620.00
=================  ====  =====  =======  ====  =====================

Clock insertion at the registers, from ``make lanes2-clock-report`` on the
routed database (ns, mean and range):

=========  ======================  ======================  ======================
clock      slow                    typical                 fast
=========  ======================  ======================  ======================
clk_dsp    2.311 (2.099 to 2.613)  1.545 (1.401 to 1.808)  1.108 (1.009 to 1.350)
clk_reg    0.770 (0.753 to 0.926)  0.503 (0.490 to 0.608)  0.348 (0.338 to 0.425)
=========  ======================  ======================  ======================

The SRAMs are clocked 0.268 to 0.370 ns ahead of the registers at the slow
corner and 0.149 to 0.193 ns at the fast corner.

Timing models against the routed derivative, worst bit and edge of each bus
(ns; model, routed database without derates, and with the SDC's 5% derates
and driving cells as sign-off times it):

===============  ======  =======  =======  =======  =======  =======  =======  =======
port             arc     slow     slow     slow     typical  typical  fast     fast
                         model    routed   OCV      model    routed   model    routed
===============  ======  =======  =======  =======  =======  =======  =======  =======
s_elem_tdata     setup   -0.254   -0.254   -0.249   -0.317   -0.317   -0.342   -0.342
s_elem_tdata     hold    1.237    1.237    1.581    0.866    0.866    0.656    0.656
s_elem_tvalid    setup   0.463    0.463    0.505    0.166    0.166    -0.032   -0.032
s_elem_tready    output  4.094    4.102    4.528    2.580    2.584    1.721    1.723
m_beam_tready    setup   1.638    1.638    1.731    0.843    0.843    0.402    0.402
m_beam_tready    hold    0.426    0.426    0.785    0.426    0.426    0.394    0.394
m_beam_tdata     output  3.182    3.188    3.569    2.026    2.029    1.380    1.382
m_beam_tvalid    output  2.662    2.669    3.024    1.736    1.740    1.220    1.223
reg_wdata        setup   0.653    0.653    0.510    0.363    0.363    0.210    0.210
reg_rdata        output  1.655    1.660    1.997    1.053    1.056    0.719    0.720
reg_ack          output  1.466    1.473    1.800    0.916    0.920    0.606    0.608
===============  ======  =======  =======  =======  =======  =======  =======  =======

Setup and hold agree exactly, and clock-to-output reads up to 11 ps early in
the model (``reg_rdata``, slow corner), as in the base. The port budgets of
the hand-off SDC are the base's (3.1, 3.5 and 16 ns).
