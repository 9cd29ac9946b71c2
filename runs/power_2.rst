Power 2: clock tree sized to its loads
======================================

Release 1.1 built every buffer of the clock tree as ``sg13g2_buf_16``:
the tree builder's root, trunk and leaf buffers, the gated-tree rebuild and
the net splitter. ``runs/power_1.rst`` priced resizing them at about 20 mW
in the base. We built the change in ``flow/cts.tcl`` and judged it at clock
tree synthesis, on the base's and the derivative's placements of release
1.1 (route_10), and then at global route, before any detailed routing.

The sizing
----------

After the tree is complete (builder, gated-tree rebuild, splits and the SRAM
root moved to the port), every buffer of the register trees is visited from
the leaves up, so that each parent is sized for its children's new input
pins. Each gets the smallest cell whose output slew at the slow corner, at a
60 ps input slew, stays within a target:

================  ============  =========================================
buffer            target        cell by load (slow Liberty)
================  ============  =========================================
leaf              90 ps         buf_4 to 41 fF, buf_8 to 90 fF, buf_16
trunk             50 ps         buf_8 to 36 fF, buf_16
delay, SRAM tree  kept          as built
================  ============  =========================================

A leaf never goes below buf_4, because a buf_2 on a full leaf gives 141 ps
at the slow corner, which costs a flop about 50 ps of clock-to-Q. Leaves
that hold a register launching or capturing within 0.15 ns of the worst
setup slack get buf_8 at least. That slack is taken after a first sizing
pass, with the clocks propagated and before timing repair, and the sizing
is then run again. The builder's dummy loads are left out
(``-dont_use_dummy_load``), since they only evened out the buf_16 branches
that the sizing replaces, and took 2.7 mW in release 1.1.

Trials at clock tree synthesis
------------------------------

Each trial ran ``flow/cts.tcl`` on route_10's base placement. Power is
``scripts/clock_power.tcl``: the ungated clock buffers at the typical corner
with a fixed internal energy per cycle and the placement's wires, an
estimate. Insertion delay and skew are ``make clock-report`` at the slow
corner, over all 8,277 ``clk_dsp`` register clock pins.

==============================  ===========  ===========  ===========
figure                          route_10     trial 1      trial 3
==============================  ===========  ===========  ===========
ungated clock buffers (mW)      34.6         13.8         17.2
insertion delay, mean (ns)      2.427        2.909        2.410
insertion delay, range (ns)     2.255-2.738  2.477-3.298  2.232-2.676
skew, clk_dsp (ns)              0.482        0.820        0.444
skew, clk_reg (ns)              0.188        0.120        0.059
SRAM offset, fast (ns)          0.149-0.218  0.061-0.096  0.131-0.200
SRAM offset, slow (ns)          0.249-0.337  0.222-0.335  0.244-0.332
setup after repair (ns)         +0.077       +0.069       +0.051
hold, slow and fast (ns)        +0.031       +0.046       +0.056 +0.035
cells                           70,165       69,429       69,195
cell area (um2)                 1,213,935    1,136,912    1,147,955
==============================  ===========  ===========  ===========

Trial 1 held every buffer to 90 ps. The ungated tree is about fourteen
buffers deep, and with each level at buf_4 or buf_8 it came out 0.7 ns late
(mean 3.25 ns) against the gated branches (2.75 to 2.9 ns), whose rebuilt
buffers stayed large on their long nets. Skew rose to 0.82 ns. The trial also
read each net's load after its loads had been resized, which drops the
net's wire estimate, so some trunk buffers came out too small. Trial 3 reads
every wire capacitance before the first change and holds the trunk to
50 ps. Its ungated registers arrive at 2.34 to 2.81 ns and the gated ones at
2.35 to 2.75 ns, as balanced as in route_10. Trial 2 was the first fix alone
and was stopped once trial 1's clock report showed the imbalance.

Clock-pin slew at the slow corner rose from a median of 37 ps to 69 ps
(99th percentile 78 to 95 ps). The worst pin, 134 ps, is a synthesis-bank
register on a gated leaf that the rebuild makes buf_16, as in route_10
(136 ps). Of trial 3's 2,602 register-tree buffers 1,064 are buf_4, 742
buf_8 and 796 buf_16. The first pass found 21 registers within 0.15 ns of
the worst slack (-0.176 ns before repair). The derivative's run of the same
script gave 1,137 buf_4, 1,484 buf_8 and 778 buf_16, with 9 near-critical
registers, and setup +0.047 ns, hold +0.028 and +0.040 ns after repair.

Global route
------------

The route stage on trial 3's database (``flow/route.tcl``, base) routed
without overflow. Repair at global route found 416 setup endpoints (377 in
route_10) and 1,890 hold endpoints within its 0.15 ns margin, and added
1.2% of area as in route_10. On the repaired global route the worst setup
slack at the slow corner is -0.219 ns, against +0.057 ns on route_10's
database read the same way, with fast-corner hold +0.108 against +0.109 ns:

::

   u_synthesis.result_word[9]$_DFFE_PP_/D  required 10.485  arrival 10.704  slack -0.219
   launch  u_synthesis.step_written[2]  clock 2.488 ns (buf_4 leaf)
   capture u_synthesis.result_word[9]   clock 2.204 ns early, 0.191 ns reconvergence credit

Both clocks come down the same trunk and differ only below its eighth
level, so the miss is in the data path, where four chains of ``buf_1``
fanout buffers carry slews of 0.3 to 1.1 ns. Release 1.1's closure rounds
took misses of this kind from -0.82 ns after detailed routing to +0.08 ns,
so the change went on to a full build. The derivative's global route gave
its lane paths as before: lane 1's request +0.168 ns (+0.169 in
lanes2_route_2) and lane 0's +0.691 ns (+0.761).

Not run
-------

The trials stopped at global route and were not routed in detail. Trial 2
has no figures. The power figures above are estimates on placement wires;
sign-off's own figures come from the full build (``runs/route_11.rst``).
