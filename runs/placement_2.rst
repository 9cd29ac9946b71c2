Placement at one lane
=====================

The second placement ran on the one-lane RTL of commit ``65c4c1c`` (before the
path fixes of ``2e34740``) with the floorplan of ``6cee100``, at a 2,060 um die,
the outline that 56% gives for the one-lane cell area. The first try at this
outline used the centred macro columns and stopped in global placement:

::

    FLOORPLAN region north_band cells 39641
    [ERROR GPL-0301] Utilization 116.607 % exceeds 100%.

The north band holds 70% of the cells, and with the columns centred it had as
much height as the nearly empty south band. The columns now stand right above
the steering table's pin channel, and everything above them is the north band:

::

    FLOORPLAN die_um 2060.0 middle_band_um 609.02 column_y_um 228.78 1287.86
    REPORT cells 63517
    REPORT cells_without_buffers 47097
    REPORT cell_area_um2 1019034
    Design area 2374805 um^2 57% utilization.
    REPORT density_middle_band_pct 30.5
    REPORT density_north_band_pct 47.6
    REPORT setup_wns_slow_ns -9.680
    REPORT setup_tns_slow_ns -1774.649

``scripts/check_floorplan.tcl`` passes on this database (utilization 57.2%,
orientation, keep-outs, pin sides, eight chains of 1,134 flops and one of 164
clk_reg flops, routing layers).

=================  ============  ============
figure             two lanes     one lane
=================  ============  ============
die                2,230 um      2,060 um
placed cells       84,925        63,517
cell area          1.388 mm2     1.019 mm2
WNS                -10.33 ns     -9.68 ns
TNS                -8,932 ns     -1,775 ns
=================  ============  ============

Timing
------

The worst path now ends at the FFT output register, from the stage-4 -j
select through the last butterfly (17.4 ns arrival). The next is the synthesis
window product. Both were long in the RTL: commit ``2e34740`` adds registers
after the twiddle and rotator products, a carry-save multiplier and a
Kogge-Stone carry map, which brings the worst path without wires from 12.1 to
8.7 ns, still short of the 5 ns that leaves room for the wires. That RTL has
not been placed yet.

Congestion
----------

The congestion route after placement (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15) ended with ``GRT-0115 Global routing finished with congestion``,
and the placer's own estimate had 28% of its tiles overflowed. The picture
shows why: the middle band's cells gather in a column at its centre and the
north band is full from edge to edge, while the channels between the delay
lines stay empty. The next floorplan must spread the middle band along the
channels and give the north band more width per cell before detailed routing
can start.

Not checked: hold, clock tree, routing.
