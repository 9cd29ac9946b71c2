First placement at two lanes
============================

The first placement ran on the RTL of commit ``cd5c89e`` (``READ_LANES`` = 2),
before the lane count was set to 1. The floorplan script sized the die from
the synthesized cell area at 56% and placed the macros from that outline:

::

    FLOORPLAN die_um 2230.0 middle_band_um 779.02 column_y_um 585.46 1644.54
    FLOORPLAN region middle_band cells 17416
    FLOORPLAN region north_band cells 47013
    REPORT cells 84925
    REPORT cells_without_buffers 62433
    REPORT cell_area_um2 1388261
    Design area 2744032 um^2 56% utilization.
    REPORT setup_wns_slow_ns -10.328
    REPORT setup_tns_slow_ns -8932.514

Timing
------

The worst path starts at the register of the twiddle's complex product sum in
the FFT and ends in the stage-3 butterfly register:

::

    Startpoint: u_fft.sum_cosine[1]$_DFF_P_
    Endpoint: u_fft.g_stage[2].q_real[1]$_DFF_P_
    ...   18.263   data arrival time
    ...  -10.328   slack (VIOLATED)

The twiddle's final add, its rounding and saturation and the next butterfly
share one stage, and synthesis built the adders as carry chains of about 40
gates. Placement then spread the FFT over the north band, so the chain runs
with slews near 0.9 ns. The RTL needs a register between the twiddle output and
stage 3, and the rotator has the same structure after its products. The
asynchronous groups pass (reset release 0.18 ns slack), and the register port
has 21.5 ns of slack.

Density and congestion
----------------------

The placer's routability estimate ended with 24% of its tiles overflowed
(GPL-0041, total overflow 1,555), most of it in the north band, which holds
47,000 of the 76,000 cells. The band was sized for 0.3 mm2 of logic and got
about 1.06 mm2, because the FFT, rotator and synthesis bank came out at three
times the estimate. This placement is not routable as it stands.

What follows
------------

* ``READ_LANES`` = 1 (``sizing.rst``), which removes one lane and two banks.
* A pipeline register after the FFT twiddle and after the rotator product.
* The next placement at one lane, with the bands sized from the regions'
  measured cell area rather than the plan's estimate.

Not checked here: hold, clock tree, routing.
