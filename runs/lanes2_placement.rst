Two-lane derivative: first synthesis, trial placement and outline
=================================================================

The derivative ``ttdbf_lanes2`` is the release's RTL at ``READ_LANES = 2``,
through its own package file (``designs/ttdbf_lanes2/ttdbf_pkg.sv``) in its
own design description (``designs/ttdbf_lanes2.json``). Every stage runs the
base's scripts in ``build/ttdbf_lanes2`` (``make lanes2-NAME``).

Synthesis
---------

``make lanes2-synth`` (``flow/synth.tcl``, unchanged since release 1.0) at
commit ``63bc4d9``; the figures are the ``SYNTH`` lines and
``synth_stat.json`` of the run:

==========================  ==================  ==================
figure                      one lane (route_7)  two lanes
==========================  ==================  ==================
all cells (ABC buffers in)  115,567             154,522
cells without buffers       57,137              75,992
flip-flops                  8,441               11,779
cell area with buffers      1.614 mm2           2.094 mm2
==========================  ==================  ==================

ABC's buffers are removed at the floorplan, so the count without buffers is
the one to compare. The second lane adds a lane (about 8,500 cells), two
accumulator banks and the wider arbiter.

Trial placement (placement 1)
-----------------------------

``make place`` with the derivative's design description at a trial die of
2,260 um, 8 threads, on the flow of ``49719f2`` with no derivative
additions. Figures from ``REPORT`` lines of ``3_place.log``:

* 88,104 placed cells, 75,965 without buffers and ties, cell area
  1,433,512 um2 after scan flops, tie sharing and timing repair
* setup WNS -0.494 ns, TNS -1.248 ns (slow corner, estimated wires, ideal
  clocks, 5% OCV, 0.261 ns uncertainty)
* band densities: middle 52.9%, north 44.3%, channels 12.5 to 12.9%

The four failing endpoints were the read enables (``B_MEN``) of delay lines
4, 5, 1 and 0. The worst path ran from lane 1's request register
``g_lane[1].u_lane.read_element[0]`` through the conflict check and the
address select to delay line 4, over 3.5 mm of wire. Its cells sat in the
south band, under the columns, and in the strip east of the east column:
the select logic ends at macro pins, not at a register, so no module guide's
cone took it, and the placers keep a cell of no group out of every region.

Fix: ``flow/lanes2_floorplan.tcl`` (sourced by the floorplan through
``FLOORPLAN_EXTRA``, which the base leaves unset) joins the logic in front of
every delay line's inputs to the middle band. It took 190 cells.

Outline
-------

Derived from the trial placement as the base's outline was (``doc/plan.rst``,
section "Two-lane derivative"):

* cells 1.4335 mm2 + macros 1.3558 mm2 = 2.7893 mm2
* core at 56%: 2.7893 / 0.56 = 4.981 mm2, a square of 2,232 um
* die: core plus a 10 um margin on each side, 2,252 um

The die is fixed at 2,250 um (core 2,230 um, 56.1%), ``LANES2_DIE_SIZE`` in
the Makefile. The middle band between the columns is 799 um.

Placement 2
-----------

``make lanes2-place`` at commit ``63bc4d9``, die 2,250 um, 7 threads, with
the read-port logic joined to the middle band. 14 min 26 s.

* 88,003 placed cells, 75,965 without buffers and ties, cell area
  1,431,638 um2; OpenROAD's design area 2,787,409 um2, 56.05% of the core
* setup WNS +0.149 ns, TNS 0 (same conditions as above)
* band densities: middle 53.8%, north 45.0%, channels 12.6 to 12.9%
* ``make lanes2-check-floorplan``: every check passed, utilization 56.2% by
  the check's count, lane 0's registers centred at (1091, 829) um and lane
  1's at (1235, 785) um, against the gap's middle at 730 um;
  ``make lanes2-check-floorplan-fault`` caught all nine planted faults.

The two one-cycle lane paths of the specification, from
``flow/lane_paths.tcl`` on the placement (estimated wires; the length is the
Manhattan sum from pin to pin along the path):

========  ==================================  ==========  ===========
lane      path                                slack (ns)  length (um)
========  ==================================  ==========  ===========
0         request register to delay line 1    +2.370      1,852
0         read-data register to multiplier    +5.069      1,512
1         request register to delay line 1    +1.751      1,796
1         read-data register to multiplier    +5.008      1,422
========  ==================================  ==========  ===========

The request path starts at ``g_lane[L].u_lane.read_element`` and ends at
``B_ADDR[5]`` of delay line 1; the read path starts at a read-data register
of delay line 3 (lane 0) or 7 (lane 1) and ends at the lane's
``sample_real`` register. Both close without a multicycle. For comparison, the
one-lane base's placement of route_7 gives +3.457 ns (2,662 um) for the
request path and +3.450 ns (1,459 um) for the read path.
