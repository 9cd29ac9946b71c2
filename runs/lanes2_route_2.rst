Two-lane derivative, route 2: closure
=====================================

The derivative's second full pass, from synthesis to sign-off, at 7 threads in
the main checkout, by ``make lanes2-NAME`` stage by stage: RTL and flow of
``a5f30fe`` through the route stage, the added testbench of ``52635ac``, and
the closure rule of ``0fbdfe2`` (whose first attempt with the rule of
``a5f30fe`` is described below), then ``make -k lanes2-signoff
SIGNOFF_FLAGS=--record`` on ``0fbdfe2``. Route 9 rebuilt release 1.0 beside
it (``runs/route_9.rst``). It takes the four classes that the first pass
(``runs/lanes2_route_1.rst``) left open at their causes: the accumulator's
bank read-out, the estimates that missed, the read-data registers'
capacitance and the time of a closure round.

Stages
------

===================  ===============  ==============================================================
stage                time (UTC)       figures (flow's own, slow corner, 5% OCV)
===================  ===============  ==============================================================
synthesis            05:49 to 05:52   153,206 cells, 75,131 without buffers
placement            05:53 to 06:13   87,270 cells, 1.4468 mm2; setup WNS +0.138 ns, TNS 0
clock tree           06:14 to 06:19   setup WNS +0.139 ns; hold +0.015 ns slow, +0.040 ns fast;
                                      518 SRAM input delay cells; 92,608 cells
route                06:20 to 07:24   global route overflow 0; at global route after repair
                                      -0.62 ns (estimate); detailed route 0 violations, one
                                      antenna round; extracted setup WNS +0.341 ns, TNS 0; hold
                                      +0.097 ns fast; 96,344 cells
closure round 1      08:53 to 09:27   8 diode nets over the fanout limit split at their near loads
                                      (8 buffers), one antenna round (1 diode), 17 nets rerouted,
                                      two routing passes; setup WNS +0.339 ns, hold +0.098 ns fast
(first attempt)      07:24 to 08:29   resizer's fanout split: four routing passes, one antenna net
                                      left, setup -1.562 ns (reset recovery); replaced, see below
finish, GDS, views   09:25 to 09:27
sign-off             09:27 to 10:25   SIGNOFF PASS
project scripts      10:25 to 10:35   all passed with their fault runs
===================  ===============  ==============================================================

Accumulator bank read-out
-------------------------

At two lanes the accumulator has four banks of 16 words of 46 bits. In the
first pass one bank number (``retire_bank``, three bits) and one read index
selected the retiring word from all four banks, so each of their bits drove
the whole read-out through a decoder and a tree of weak buffers. The worst
path at sign-off:

::

   u_beam_accum.retire_bank[2]$_DFFE_PN0P_/Q   sdfrbpq_1   2.857
   _203228_/Y (nor2_1) -> fanout16679 (buf_2, 212 fF) -> _203230_ (inv_1)
   -> _203241_ (nor2_1) -> fanout15687 (buf_2) -> fanout28530 (buf_1, 148 fF)
   -> fanout28529 (buf_1) -> fanout15686 (buf_1) -> fanout15683 (buf_2)
   -> _203244_ (inv_1) -> fanout15363 (buf_1) -> _207214_ (a21o_1)
   -> _207217_ (nand4_1)
   _207282_/Y (nand3_1)   136 fF   slew 1.849 ns   delay 1.634   11.170
   u_beam_accum.read_real[10]$_DFFE_PP_/D                          11.535
   slack -1.111 (VIOLATED)

The select had 5.5 ns of buffering between its register and the word
multiplexers, and the closure round's repair made it worse by adding two
``buf_1`` stages. Replication of the register that drives a high fanout, as
in "Open-source FPGA 02: timing closure in practice with NextPnR", section
7.2, removes the tree at its source. The derivative now has its own copy of
the accumulator (``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``) in which the
retiring bank is a one-hot register rotated at each retirement, with one copy
for the real half of the read-out, one for the imaginary half and one for
the bank state, and the read index has a copy for each bank and half. The
three-bit bank number is gone. The function is the same cycle for cycle: the
held testbench and the added one pass, and the RTL comparison of sign-off
matches the new registers.

==========================================  ==================  ==================
accumulator read-out, slow corner           lanes2_route_1      lanes2_route_2
==========================================  ==================  ==================
worst setup slack at sign-off               -1.111 ns           +0.626 ns
failing endpoints                           22 (-12.13 ns)      0
start of the worst path                     retire_bank[2]      read_index_real[14]
worst data transition on the path           1.849 ns (nand3_1)  1.407 ns (nor4_1)
==========================================  ==================  ==================

The worst read-out path now starts at a copy of the read index and crosses
three fanout buffers before the word multiplexer, against ten stages of
decoder and buffers before. Its largest transition is the four-bank OR at
the end, a ``nor4_1`` that drives 53 fF of wire to the read register.

The estimates that missed
-------------------------

Two estimates missed in the first pass: the route stage's repair judged the
lane request paths met on global-route parasitics (+0.002 ns) and detailed
routing then read -1.385 ns, and the closure round estimated +0.065 ns after
its repair and sign-off found -1.111 ns.

``scripts/parasitic_compare.py`` sets each routed net's extracted
capacitance beside what the platform's layer values give for the same routed
lengths, which is what the global-route estimate uses, and fits a
capacitance per micron for each layer over the nets of 300 um or more. On
the first pass's routed database (``5_route.def`` written from
``5_route.odb``, with its slow SPEF; figures nominal):

::

   PARASITICS layer   platform  fitted  routed_mm
   PARASITICS Metal2     0.1691  0.1172       149
   PARASITICS Metal3     0.1828  0.1546       556
   PARASITICS Metal4     0.1665  0.1567       577
   PARASITICS Metal5     0.0857  0.1686       896
   PARASITICS Metal5   nets   1578 cap  1.52 res  1.19 detour  1.05
   PARASITICS _071001_     2   664   664   163.2    81.9   115.0 0/5/303/356
   PARASITICS _070988_     4   551   547   138.5    49.4    94.6 10/8/6/527

Metal2 to Metal4 read within about 10% of the platform's values, but
Metal5, which carries the long nets across the macro field where Metal1 to
Metal4 are blocked, reads twice its value: 0.17 fF/um at the median of the
Metal5 nets and 0.20 at the third quartile (0.10 to 0.23 from the tenth to
the ninetieth percentile), against 0.086. The nets run side by side there,
and coupling to their neighbours is most of their capacitance. The two nets
of the worst request path above (driven by a ``nand4_1`` and an
``o21ai_1``) carried 163 fF and 139 fF where their routed lengths at the
platform's values give 82 fF and 49 fF. Detours count too: nets from the
repair's wire buffers to the SRAM address delay cells ran 3.5 to 3.8 times
their pin-to-pin length around the delay lines' macros (net20867: 964 um
for 254 um), which a Steiner estimate from the placement cannot see and a
global route can.

The closure round's estimate missed for the same reasons. Its repair reads
the extracted wires, but every net it changes is estimated from the
placement's Steiner tree at the platform's wire value until the next
extraction, so the new buffers' nets across the banks carried their detours
and their Metal5 coupling unseen. Estimating the changed nets from an
incremental global route instead was tried on the first pass's closed
database and stopped at ``RSZ-0074`` (the routes rebuilt from the stored
guides reach one pin of eight), so the round keeps the placement estimate
and the derivative enters it with margin instead.

The fix is the layer value, for the derivative alone:
``flow/lanes2_layer_rc.tcl`` sets Metal5 to 0.20 fF/um (the third
quartile, so that repair at global route sees the parallel runs that bind),
and ``flow/parasitics.tcl`` reads it after the platform's values
(``LAYER_RC``), scaled by corner alike. The route stage reports both lanes'
paths on the repaired global route (``ROUTE_EXTRA``), and ``make
lanes2-lane-paths`` reports them at placement and on the extracted routed and
closed databases.

=========================  ============  ============  ============  ============
lane path, slow corner     placement     global route  detailed      sign-off
                                         (repaired)    route
=========================  ============  ============  ============  ============
route 1, lane 0 request    +2.370        not recorded  -0.594        +1.663
route 1, lane 1 request    +1.751        not recorded  -1.385        +0.872
route 1, lane 0 read       +5.069        not recorded  +4.829        +4.823
route 1, lane 1 read       +5.008        not recorded  +4.413        +4.416
route 2, lane 0 request    +2.524        +0.761        +1.502        +1.502
route 2, lane 1 request    +2.035        +0.169        +0.915        +0.915
route 2, lane 0 read       +4.402        +2.947        +2.698        +2.698
route 2, lane 1 read       +4.658        +3.997        +3.964        +3.964
=========================  ============  ============  ============  ============

Route 1's sign-off column is after its closure round, which rebuffered the
request paths; the global-route figures of route 1 were not reported then.
In route 2 the request paths enter detailed routing 0.6 to 0.75 ns below
what extraction later finds, and the whole block -0.62 ns at global route
against +0.341 ns extracted. The worst path at global route, lane 1's
forward word read from its branch-sum buffer (``out_index`` through two
``buf_1`` fanout trees to ``fwd_real``), was itself +0.341 ns once routed,
so the estimate reads about 1 ns pessimistic there. That is the side we
want the estimate to err on, since repair after detailed routing costs a
whole routing pass. The trace below, made after the pass, finds where.

Trace of the global-route estimate on lane 1's forward read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route column is the route stage's own report of the path
(``5_route.log``, written by ``flow/lanes2_route.tcl`` after the repair at
global route). The extracted column is the same path through the same
cells on the routed database: ``scripts/path_trace.tcl`` with
``TRACE_DB=build/ttdbf_lanes2/5_route.odb``,
``TRACE_SPEF=build/ttdbf_lanes2/5_route_slow.spef``, from
``g_lane[1].u_lane.out_index[1]$_DFFE_PN0P_/CLK`` to
``fwd_real[31]$_DFFE_PP_/D`` through the nine fanout and gate outputs of the
reported path, and ``scripts/net_layers.py`` for each net's routed length by
layer (both run in the main checkout on 2026-12-25, on this pass's
databases). Slow corner, capacitance with pins. The table lists the stages
whose delay differs by 0.045 ns or more; each of the other 13 differs by
less.

================  =========  ==========  ==============  ===============  =======
driver, net       global     extracted   routed um       stage delay      gap
                  route fF   fF          (Metal4/5)      (grt / ext) ns   ns
================  =========  ==========  ==============  ===============  =======
``fanout16442``   77         54          326 (159/152)   0.485 / 0.365    +0.120
``fanout15895``   97         85          407 (224/73)    0.530 / 0.478    +0.052
``fanout15853``   88         79          403 (289/14)    0.591 / 0.542    +0.049
``fanout15829``   78         66          278 (126/66)    0.473 / 0.418    +0.055
``_214055_``      20         15          70 (0/0)        0.292 / 0.242    +0.050
``_214106_``      68         34          309 (152/154)   0.657 / 0.391    +0.266
``_214104_``      17         15          69 (0/0)        0.263 / 0.214    +0.049
``_214109_``      8          5           13 (0/0)        0.232 / 0.152    +0.080
``_214110_``      9          5           15 (0/0)        0.163 / 0.110    +0.053
all 22 stages     932        797                         8.641 / 7.607    +1.034
================  =========  ==========  ==============  ===============  =======

The launch and capture clocks both arrive 0.21 ns later at global route than
extracted, so the clock adds 0.001 ns to the gap and the data path carries
all of it (8.641 ns against 7.607 ns from clock pin to data pin).

* Two nets carry half of it. ``_214106_``'s net (a ``nand2_1`` driving
  309 um in the middle band, half on Metal5) is estimated at 68 fF and
  extracted at 34 fF. With the slower edge this gives to the next two
  stages, it accounts for 0.40 ns. ``fanout16442``'s net (326 um, 152 um on
  Metal5) is estimated at 77 fF and extracted at 54 fF, which is 0.12 ns.
  Both nets have about 150 um of Metal5. The estimate takes Metal5 at
  0.20 fF/um (0.224 fF/um at the slow corner), the third quartile of the
  long nets over the macro field (``flow/lanes2_layer_rc.tcl``). These two
  nets run in the middle band, with few neighbours, and extract at about
  0.10 fF/um over all their layers. At the platform's Metal5 value the two
  estimates would be about 20 fF lower each, which is most of their gap.
* The other 20 stages carry the rest, up to 6 fF more capacitance each
  (8 fF on ``fanout16411``'s net) and 0.02 to 0.05 ns a stage, partly from
  the slower edges ahead of them. Nets without Metal5 show this as well, so it is
  not the derivative's value. It is the general pessimism of the platform's
  layer values and the guides' lengths against the routed wire.

The cause is that the estimate gives every Metal5 wire one value, and that
value was set for the dense runs across the macro field that bind the lane
paths. An estimate by region (the macro field against the logic bands) would
remove most of the gap on this path. The flow's ``set_layer_rc`` takes one
value per layer and corner, so that would need the estimate to be corrected
per net. It is not done: the derivative is signed off with this estimate,
and the error is on the safe side. It costs about 1 ns of needless repair
pressure on this path at global route.

On route 2's own routed database the fit gives Metal5 0.185 fF/um, inside the
range the estimate was set from.

Capacitance of the read-data registers
--------------------------------------

In the first pass every delay line's read-data register drove both lanes'
selects across the macro field; the worst carried 292 fF of its 300 fF limit
at the slow corner. The derivative's own delay line
(``designs/ttdbf_lanes2/ttdbf_delay_line.sv``) now has a read-data register
for each lane at the macro pins, and its own top connects each lane to its
copy, so a register loads one lane's select.

That halved the loads but not the wire: each copy still drives its own trunk
across the macro field to its lane, up to 1,688 um (``g_element[4]``'s
``read_data[9]``, 426 fF including pins). The flow's electrical repair then
gave 14 of the 512 copies the next drive strength (``sdfrbpq_2``, 600 fF
limit), and the rest stayed within the ``sdfrbpq_1`` limit with margin. The
worst capacitance margin of the block is now on a delay line's write-data
register, which the one-lane design has as well.

===============================  =====================  ======================
electrical margin, slow corner   lanes2_route_1         lanes2_route_2
===============================  =====================  ======================
worst capacitance, any pin       292 of 300 fF          272 of 300 fF
                                 (read-data register)   (write-data register)
worst read-data register load    292 of 300 fF          426 of 600 fF
                                                        (``sdfrbpq_2``)
worst transition                 2.342 of 2.507 ns      2.257 of 2.507 ns
                                 (a wire buffer)        (a wire buffer)
===============================  =====================  ======================

Route 2's figures are sign-off's (its report and the same SPEF); route 1's
are from the flow's extraction of its closed database with the same rules,
since its sign-off folder was replaced by route 2's.

Time of a closure round
-----------------------

The first pass's closure round ran 54 minutes (02:52 to 03:46) and changed
97 cells. Nearly all of it, 49.5 minutes, was three detailed-routing passes
of 19, 15 and 15 minutes: the first after the repair, the others after
antenna diodes went in on 15 and then on 1 rerouted net. Each pass costs the
same whatever it changes, because the router's pin access runs over every
instance (3.5 minutes) and its first two iterations over the whole die (5.5
minutes each), while the later iterations, which work on the changes, took
under four minutes. The rest of the round (extraction of its input, repair,
legalization, fill) took about four minutes; the round now prints the
seconds at each step (``CLOSURE seconds_*``).

So a round's time is set by how many routing passes it needs, not by how
much it repairs, and the cut is to need fewer passes and fewer rounds.

Fewer rounds: route 2 enters detailed routing with timing judged on
global-route parasitics that see Metal5's capacitance, and comes out met
(+0.341 ns), so one round is all the derivative needs.
``LANES2_CLOSURE_ROUNDS`` is 1 with that reason; the base keeps three.

Fewer passes: route 2's first closure attempt showed why a round takes
several. The route stage's own antenna loop had left eight nets with a diode
as their ninth load, and a diode counts against the kit's fanout limit of 8
(``default_fanout_load`` 1 in the Liberty, so sign-off counts it too). The
resizer split each such net with a buffer beside the driver that took the far
loads and the diode; the far wire was routed again, broke the antenna rule
again, took a new diode, reached nine loads again, and took another buffer.
The round's log shows one such net in each pass:

::

   [INFO ANT-0002] Found 3 net violations.  [INFO GRT-0015] Inserted 4 diodes.
   [INFO RSZ-0035] Found 1 fanout violations.  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO ANT-0002] Found 2 net violations.  ... Inserted 1 buffers in 1 nets.
   [INFO ANT-0002] Found 1 net violations.  ... Inserted 1 buffers in 1 nets.
   CLOSURE antenna_nets_left 1
   CLOSURE after_setup_wns_slow_ns -1.562

After four passes (63 minutes) one antenna net was left, and the reset tree
carried a chain of three ``buf_1`` stages (``fanout28337`` to
``fanout28339``), each driving a 600 um wire with a diode at its end, so the
reset missed recovery at 66 FFT and accumulator registers by up to 1.562 ns.

The closure now moves a diode net's loads nearest the driver instead, behind a
``buf_2`` placed among them (``split_diode_fanout`` in
``flow/closure.tcl``, on for the derivative by ``DIODE_FANOUT_SPLIT``), so
the far wire and its diode keep their route. On the same routed database the
round split all eight nets (9 to 12 loads each, 2 to 5 loads moved), needed
one antenna round for one net, and ended clean after two passes in 34
minutes, at +0.339 ns:

=====================================  ===================  ===================
closure round on route 2's database    resizer's split      near-load split
=====================================  ===================  ===================
routing passes                         4                    2
time                                   63 min               34 min
antenna nets left                      1                    0
cells added                            18                   9
setup WNS after extraction             -1.562 ns            +0.339 ns
hold WNS, fast corner                  +0.097 ns            +0.098 ns
=====================================  ===================  ===================

The two passes that remain are the repair's own and one for a diode. A pass
costs 14 to 15 minutes here whatever it changes, so a round with anything to
repair costs at least that.

Sign-off
--------

``signoff run signoff/ttdbf_lanes2.toml --record`` in both modes at every
corner, inside ``make -k lanes2-signoff``:

::

   SIGNOFF PASS ttdbf_lanes2: 30 passed; not applicable: frozen, rebuilt,
   levels, record

Every check passed: lock, design, bench, coverage, mutants, gatesim, size
(75,113 cells without buffers and ties, at most 96,000), equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals (die area 5,062,500 um2, at most 5,062,500) and faults
(the D1 fault caught). ``signoff/pending`` held only the early run's 'tool:'
row, which a whole run does not judge. ``--record`` rewrote the derivative's
17 rows of ``runs/signoff.csv``; the revisions' rows are unchanged.

=================================  ==========================================
figure                             lanes2_route_2, sign-off
=================================  ==========================================
setup slack, slow corner           +0.339 ns (lane 1's forward word read,
                                   ``out_index`` to ``fwd_real``)
hold slack                         +0.098 ns (fast corner, both modes)
clock-pin slew, typical corner     93.2 ps (at most 150)
port register skew, clk_dsp        0.183 ns slow (at most 0.5)
cell area                          1.690 mm2 (die 5.0625 mm2)
placed and routed cells            96,353
power at the workload              100.0 mW (typical corner)
static IR drop                     0.11% (1.34 mV) on each rail
mutants                            28 of 30, 17 of 20
=================================  ==========================================

The clock-pin slew (67.5 to 93.2 ps) and port register skew (0.041 to
0.183 ns) grew from the first pass but stay within their limits. Their
causes were traced after the pass with ``scripts/clock_paths.tcl`` on the
final database and its slow clock SPEF (``6_final_clock_slow.spef``), which
expands each register's clock path buffer by buffer. The first pass's
database is no longer kept, so the comparison is with the neighbours in this
one:

* Port register skew. The sign-off names ``m_beam_tdata[3]``'s register,
  0.18 ns before the mean of the 109 port registers at the slow corner. Its
  clock pin hangs on a branch buffer of the register tree
  (``clkbuf_8_251_0_clk_dsp_regs``, fanout 5), one level above the leaves,
  and its clock arrives at 2.239 ns. Its neighbour ``m_beam_tdata[0]``
  hangs on a leaf buffer below that branch (``clkbuf_leaf_639``, fanout 8)
  and arrives at 2.362 ns. The tree builder put the one sink on the branch
  buffer; the skew is that one buffer level (0.12 ns). This is the func
  mode's figure (0.183 ns). Shift mode counts 121 port registers against
  func's 109, and the worst is ``g_lane[0].u_lane.branch_sum[981]``, 0.185 ns after the
  mean. With ``CLOCK_MODE=shift`` the script shows it behind a clock gate
  of lane 0's branch-sum buffer (``g_half[1].g_entry[11].u_gate``) and two
  levels of that gate's tree; its neighbour ``branch_sum[980]`` arrives
  within 1 ps of it. Which port it meets in shift mode was not looked up.
  It carries the gate's latency, so it is the late side of the figure where
  ``m_beam_tdata[3]`` is the early side in func mode.
* Clock-pin slew. The worst pin, 93.2 ps at the typical corner, is a
  synthesis-bank register (``u_synthesis.g_slot[0].g_point[4].point_value[21]``)
  on its point's gated tree. The last buffer of that tree
  (``clkbuf_3_1_0`` of ``point_clk``) drives five sinks and 143 fF at the
  slow corner, mostly wire: the slew is 72 ps at the buffer and 111 ps at
  the far pin, 44 ps of wire delay later. That point's registers stand far
  apart, and the gated tree's last level spans them.

Neither is repaired: both are within their limits with margin (0.5 ns and
150 ps), and the derivative's flow is the one signed off. A rebuild of the
register tree with the port registers kept at the leaf level, and a smaller
cluster diameter on the gated trees, would address them.

Project scripts
---------------

``make -k lanes2-signoff`` then ran every project script on the same
database, each with its fault run, and ended with exit status 0 at 10:35
(1 h 11 min after the start of finish):

* clock report at three corners (SRAM offsets 0.268 to 0.370 ns slow, every
  clock net at most 8 loads);
* scan shift through all eight chains of the routed netlist (12,076 scan
  flops; chains 0 to 5 of 1,702, 6 of 1,700, 7 of 164), with the broken
  chain caught;
* four-state simulation of the RTL (416 beam beats, 134 register
  acknowledges);
* floorplan and scan check, all checks passing and the ten planted faults
  caught;
* view check of the hand-off views at three corners (largest model
  difference 0.011 ns), with five planted faults caught;
* lane coverage on the sign-off's own coverage run (804 not-granted
  evaluations, lane 1 held in 209 cycles), and its fault run on the base.

``make lanes2-lane-paths`` gave the lane figures above, and
``scripts/parasitic_compare.py`` on route 2's routed DEF and SPEF fitted
Metal5 at 0.185 fF/um.

Not run in this pass: the one-command build of all three levels and the
release run (see the README).
