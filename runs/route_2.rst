Route 2: the frozen RTL through every stage and sign-off
=========================================================

The second full run, from a clean build of commit ``e2fb23c`` (RTL frozen at
``96a3545``), eight threads, die 2,100 um. It carries the fixes of route 1:
tie nets named apart from their cells, band regions removed before routing,
repair margins on global-route wires and antenna rounds after detailed
routing.

Stages
------

=================  =========  ==============  ==========  ==========
stage              cells      WNS (ns)        hold slow   hold fast
=================  =========  ==============  ==========  ==========
placement          66,583     +0.189
clock tree         71,407     -0.032          +0.067      +0.017
routing            73,647     -0.188          +0.178      +0.069
sign-off           73,647     -0.720          met         -0.066
=================  =========  ==============  ==========  ==========

The first three rows are the flow's own figures (placement and clock tree on
estimated wires, routing on its own extraction). The last row is the sign-off
command on its extraction with 5% OCV. The hold miss is in shift mode at the
fast corner (``scan_in[1]`` to a write-data register of delay line 0);
func hold is met at all corners.

The paths that the plan names, at placement (ideal clocks, estimated wires,
slow corner), with the slack of the worst endpoint of each kind:

===============================================================  ==========
path                                                             slack (ns)
===============================================================  ==========
delay-line read data to its read-data register                   +1.19
history SRAM read data to ``history_word``                       +1.38
steering table read data to the lane's ``table_data``            +2.53
lane request register to a delay line's ``B_ADDR``               +2.65
read-data register through the lane select to ``sample_real``    +4.36
===============================================================  ==========

The port paths meet the four budgets of the plan in the sign-off run below
(the slack check times every port against its budget).

Global routing ended without overflow. Detailed routing went from 16,881
violations to 0 in eight passes. ``check_antennas`` then found 16 nets, and
two rounds of diode repair and routing left none::

   [INFO ANT-0002] Found 16 net violations.
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

Passed: design, size, bench, coverage, mutants, gatesim, equiv, structure,
crossings (after the register bridge's crossings were listed), placement,
macros, grid, routing, antenna, power, IR drop (0.14% on VDD and 0.17% on
VSS, static, with ideal supplies at the block's TopMetal1 pins), corners,
parasitics, sdc, constrained, exceptions, LVS and DRC.
The DRC note says that density was not checked, and the SRAMs are the kit's
layouts, not checked inside.

Open:

* slack: setup -0.720 ns on 13 endpoints, all from
  ``u_synthesis.read_slot`` to the history SRAM's address registers, which
  the flow saw at -0.188 ns. The 0.5 ns gap between the flow's extraction and
  sign-off's on this net is not explained yet.
* clocks: element port register skew 0.536 ns (limit 0.5), clock slew up to
  242 ps at the typical corner on 90 pins (limit 150 ps).
* electrical: a 3.44 ns slew on one clock-gate enable in the synthesis bank,
  behind an antenna diode that the last round added after the repair; the
  read-data registers of delay line 5 drive up to 342 fF (limit 300); the two
  first clk_reg tree buffers drive 16 sinks each.
* rtl: 4 registers differ from the RTL behind about 300 FFT registers that
  find no partner in the netlist. Equivalence of the same netlist against
  synthesis passes, so the pairing is the open question.

The project's clock report on the same database::

   CLOCK slow clk_dsp registers 8270 insertion_mean_ns 2.068 insertion_min_ns 1.868 insertion_max_ns 2.569 skew_ns 0.701
   CLOCK slow sram_pins 18 sram_offset_min_ns 0.089 sram_offset_max_ns 0.346
   CLOCK fast clk_dsp registers 8270 insertion_mean_ns 0.993 insertion_min_ns 0.887 insertion_max_ns 1.364 skew_ns 0.477
   CLOCK fast sram_pins 18 sram_offset_min_ns 0.052 sram_offset_max_ns 0.194

The offsets were 0.25 to 0.38 ns when the tree was built. Timing repair after
the tree and routing moves the register mean, so the offset needs a trim after
global routing. That and a scripted ECO stage on the routed database for the
last setup, hold and slew misses are the next changes.
