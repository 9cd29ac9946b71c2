Route 1: first clock tree, routing and full sign-off run
=========================================================

The first run through every stage, on the RTL of ``96a3545`` with the flow
scripts as they stood between commits ``70c512f`` and ``781db18`` (placement
with timing repair, the clock tree with the SRAM offset, routing). It was made
from a copy of the working tree, eight threads, die 2,100 um.

Stages
------

=================  =========  ========  ==========  ==========  =========
stage              cells      WNS (ns)  hold slow   hold fast   time
=================  =========  ========  ==========  ==========  =========
placement          66,487     +0.202
clock tree         71,703     +0.014    +0.126      -0.591      15 min
routing            71,916     -0.267    -0.113      -0.057      14 min
=================  =========  ========  ==========  ==========  =========

WNS and hold are the flow's own figures at each stage (placement and clock
tree on estimated wires, routing on extracted wires). Global routing ended
without overflow after five extra iterations::

   Metal2          271204        133032           49.05%             0 /  0 /  0
   Metal3          470957        226414           48.08%             0 /  0 /  0
   Total          2246463        570620           25.40%             0 /  0 /  0

Detailed routing finished with no violation (``Number of violations = 0``).
Two script faults stopped the route stage first and were fixed for the next
run: ``repair_antennas`` could not place a diode inside a band region
(``DPL-0036 ... ANTENNA_26``), so the route stage now removes the regions,
which only steer global placement, and ``detailed_route`` no longer accepts
layer options (``DRT-0509``).

Sign-off
--------

``signoff run signoff/ttdbf.toml`` on this database passed design, size,
bench, coverage, mutants, sdc, constrained, exceptions and LVS, and the grid,
routing, macros, corners and placement checks apart from their pending rows.
It found:

* The shared tie cells and their nets had the same names, which Verilog does
  not allow (``Failed to detect width for identifier \tie_sg13g2_tielo_192``),
  so equivalence, structure, crossings, power, IR drop and gate-level
  simulation could not read the netlist, and 1,740 tie nets had no
  parasitics. The nets now take a ``_net`` suffix.
* Setup -0.861 ns at the slow corner on 11 endpoints, all behind one net
  with a 3.3 ns slew (``u_synthesis.read_slot`` to ``step_written[0]``).
* Hold -0.100 ns (slow) and -0.049 ns (fast) on 6 to 9 endpoints at the
  steering table's write data, where the flow had repaired to a 0.03 ns
  margin on global-route wires.
* 21 nets over the antenna ratio after detailed routing (up to 374 against
  200), while the check after global routing had found none.
* Clock slew 189 ps against 150 ps at the typical corner on 13 read-data
  registers of the delay lines, and capacitance up to 418 fF against 300 fF
  on a few long nets.

The route stage now repairs with margins of 20% on slew and capacitance and
0.15 ns on hold, and runs diode repair and the router again while
``check_antennas`` finds a violation after detailed routing.

The project's clock report on this database failed its offset check: after
routing, the SRAM clock pins of delay lines 2, 3, 6 and 7 and the steering
table arrive only 0.02 to 0.16 ns ahead of the register mean at the slow
corner (0.20 to 0.40 ns is required), and the clk_dsp skew is 0.80 ns (slow)
and 0.53 ns (fast). The offset was 0.25 to 0.38 ns when the tree was built.

Not checked in this run: DRC had not finished when the record was written.
