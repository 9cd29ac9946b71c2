Power 1: where release 1.1's power goes
=======================================

Release 1.1 spends 72.2 mW in the base and 100.0 mW in the derivative at the
workload, and the clock takes about half of the base's power and 40% of the
derivative's. Before any change is built for the
power goals (64 and 90 mW), we took sign-off's figures and instance power
table of release 1.1's build (run route_10, commit ``c5696d1``) apart by
group, by clock buffer and by register group, and priced each step of the
power recovery from them. Every power figure here is at the typical corner
with typical SRAM models, so all of them, and every saving derived from them,
are estimates.

The analysis is ``scripts/power_table.py``, which runs ``openroad`` twice on
the level's routed database (``scripts/power_table.tcl``): once at
``typ_1p20V_25C`` with the typical SPEF for the clock network, its loads and
the netlist's connectivity, and once at ``slow_1p08V_125C`` with the slow
SPEF, the sign-off SDC of mode ``func`` (``effective.sdc``), the slow
standard-cell and SRAM Liberty views and 5% OCV for every register's worst
launching and capturing slack. It joins them with ``power/instances.tsv``,
``activity/activity.tcl`` and ``report.json`` of the sign-off folder::

   python3 scripts/power_table.py build/signoff/ttdbf build/ttdbf/6_final.odb --min-bits 16
   python3 scripts/power_table.py build/signoff/ttdbf_lanes2 build/ttdbf_lanes2/6_final.odb --min-bits 16
   python3 scripts/power_table.py build/signoff/ttdbf_eco build/ttdbf/eco/6_final.odb --min-bits 16

Each level takes about 35 s. The slow session reproduces sign-off's setup
slack exactly (0.081886, 0.339317 and 0.209925 ns), and the script stops if
it does not. The clock cells it finds sum to ``clock_power_mw`` to the last
digit. Its full output is at the end of this record.

Power by group
--------------

From ``report.json`` of each level (mW):

==========================  ======  ============  =========
Figure                      ttdbf   ttdbf_lanes2  ttdbf_eco
==========================  ======  ============  =========
``power_mw``                72.186  99.974        72.180
``clock_power_mw``          35.409  40.044        35.403
``sequential_power_mw``     23.480  34.059        23.480
``combinational_power_mw``  7.363   15.171        7.363
``macro_power_mw``          5.934   10.701        5.934
``leakage_power_mw``        0.108   0.125         0.108
``internal_power_mw``       55.354  74.608        55.354
``switching_power_mw``      16.724  25.241        16.719
==========================  ======  ============  =========

Clock network
-------------

A clock cell runs every cycle when the toggle rate at its input is at least
0.95 of its clock's (clk_dsp 2.3e8 toggles/s, clk_reg 5.0e7). Roles follow
the names that ``flow/cts.tcl`` and the tree builder give: ``clkbuf_leaf_*``
leaves, the builder's other ``clkbuf_*`` buffers as root and trunk,
``delaybuf_*``, ``clkbuf_split_*``, ``clkbuf_gate_*`` of the gated-tree
rebuild, the builder's own buffers below a clock gate, the SRAM tree,
``clkload*`` dummy loads and the ``sg13g2_slgcp_1`` gates.

=======================  =====================  ======  =========  ==========  =====================  ======  =========  ==========
Role                     ttdbf cells            every   mW         mean load   ttdbf_lanes2 cells     every   mW         mean load
=======================  =====================  ======  =========  ==========  =====================  ======  =========  ==========
leaf                     826 buf_16             826     17.803     29.8 fF     964 buf_16             964     21.100     31.6 fF
root and trunk           390 buf_16             390     12.874     97.0 fF     420 buf_16             420     14.281     102.8 fF
dummy load               799 (104 buf_16,       607     2.713                  976 (60 buf_16,        591     2.056
                         78 buf_8, 617 inv)                                    83 buf_8, 833 inv)
SRAM tree                14 buf_16, 9 buf_8     23      0.541                  14 buf_16, 9 buf_8     23      0.545
delay                    19 buf_16              19      0.428      35.1 fF     35 buf_16              35      0.832      42.6 fF
split                    23 buf_16              23      0.405      6.9 fF      18 buf_16              18      0.327      9.9 fF
clk_reg tree             47 buf_16              47      0.265      55.3 fF     46 buf_16              46      0.255      52.8 fF
gated tree               1,415 buf_16           0       0.203                  1,971 buf_16           0       0.350
clock gate               98                     98      0.177                  164                    164     0.298
total                    3,640                          35.409                 4,617                          40.044
=======================  =====================  ======  =========  ==========  =====================  ======  =========  ==========

The base's 8,441 registers split into 4,293 clocked every cycle on clk_dsp,
3,984 behind the 98 gates and 164 on clk_reg. The derivative has 5,224,
6,688 and 164 of its 12,076.

Where the clock power goes
--------------------------

The plan counted about 560 ungated leaves in the base and 690 in the
derivative, eight registers to a leaf, and expected 63 and 89 mW from
resizing them. The tree builder filled its clusters, which it limits to a
60 um diameter, with 5.08 registers on average (5.31 in the derivative).
A leaf also carries 0.53 dummy loads and 0.10 clock gates (0.51 and 0.15), so
826 and 964 leaves run every cycle. At 21.6 uW each (16.6 uW internal at
0.144 pJ a cycle and 4.9 uW switching into 30 fF) they take 17.8 and 21.1 mW.

Most of the rest is the trunk above the leaves. Of the base's 390 trunk
buf_16, 376 form the register tree (``clkbuf_N_N_N_clk_dsp_regs``, 12.4 mW).
Of the 390, 309 have four loads, mostly buf_16 inputs, about 102 fF a net, and
the register tree's buffers spend 16.9 uW internal and 16.1 uW switching power
each. The derivative's trunk is 420 cells at 14.3 mW. Dummy loads take 2.7 mW in the base, 1.7 mW of
it in 104 buf_16, 84 of which sit on trunk nets where the builder evens out
branch loads (2.1 mW in the derivative). Delay buffers, splits, the SRAM and
clk_reg trees, the gated trees and the gates take 2.0 mW together (2.6 mW).

Resizing the clock tree
-----------------------

We priced each step with the typical Liberty's internal energy at each cell's
own input slew and load, plus the switching power of its output net, and
carried every change of input capacitance to the parent's net, so the steps
below add. At the mean leaf load the energies per cycle are 0.144, 0.073,
0.037 and 0.020 pJ for buf_16, buf_8, buf_4 and buf_2, and the input
capacitances 17.0, 8.6, 3.7 and 2.6 fF, as the plan has them. This model gives
35.750 mW for the base's clock network against 35.409 mW in
``instances.tsv`` (40.583 against 40.044 mW in the derivative).

Each cell gets the smallest size whose output transition at the slow corner,
with the slow load less the input capacitance taken off below it, stays
within 90 ps. Leaves of registers that launch or capture within 0.15 ns of
the worst setup slack start from buf_8. The SRAM tree keeps its cells,
because its offset is trimmed.

============================  =================================  =========  ==================================  =========
Step                          ttdbf                              saving mW  ttdbf_lanes2                        saving mW
============================  =================================  =========  ==================================  =========
(i) leaves                    826: 810 buf_4, 16 buf_8           12.027     964: 919 buf_4, 41 buf_8, 4 buf_16  13.880
(ii) trunk and delay buffers  409: 97 buf_4, 268 buf_8, 44 kept  4.004      455: 126 buf_4, 260 buf_8, 69 kept  4.353
(ii) split buffers            23: 23 buf_4                       0.336      18: 18 buf_4                        0.264
(iii) dummy loads removed     595                                3.705      579                                 2.976
total                                                            20.071                                         21.473
``power_mw``                  72.186 to about 52.1                          99.974 to about 78.5
============================  =================================  =========  ==================================  =========

Shrinking the dummy loads to inv_1 instead of removing them saves 3.208 and
2.492 mW. In the base 7 leaves hold a register within 0.15 ns of the worst
slack and 9 more need buf_8 for the slew target. In the derivative 3 leaves
hold such a register, and for the slew target 41 leaves end at buf_8 and 4
stay buf_16. A leaf resized to buf_4 saves 14.6 uW, as
the plan assumed, so the leaves alone bring the base to about 60.2 mW and the
derivative to about 86.1 mW, below both goals. The difference from the plan
is the leaf count, not the price of a leaf.

None of this was built. Removing the dummy loads and shrinking the trunk
changes insertion delay and skew, which the builder balanced with those
loads, so the sizes must come from the tree builder's own run and be checked
at clock tree synthesis and global route, as the plan asks.

Clock gating candidates
-----------------------

The rule: a group of 16 or more bits clocked every cycle that loads rarely at
the workload, and whose enable is known a cycle ahead, gets a gate, unless it
launches a path within 0.5 ns of the level's worst setup slack. A group is
the register name with its indices taken out. Its load is the fraction of
cycles in which it takes new data. Where the netlist holds a hold path (a
gate with the register's own Q on one input and one select on the other) the
load is the select's duty at the workload (method ``mux``). Where that path
was not found it is the fraction of cycles in which Q changes, a lower bound
(method ``q``). A register without an enable loads every cycle (``none``).
We took "rarely" as at most 0.25. The saving of a gate is the clock-pin
internal power of the bits (5.01 uW each, the mean of 199 registers whose D
and Q never toggle) plus their leaves' share, times the fraction of cycles
the gate stays shut, less one gate (1.81 uW).

Every group of 16 bits or more clocked every cycle, with its power, load and
launching slack, is in the script's ``CLOCK GATING CANDIDATES`` table below.
Most are pipeline registers without an enable. These are the groups with an
enable that loads rarely, with the RTL that sets it. "Ahead" is yes where
the enable is formed from registers alone, so it can be registered a cycle
earlier and drive the gate from a flop.

Base (worst setup slack +0.082 ns, from ``u_beam_accum.read_index[3]`` to
``u_beam_accum.read_real[21]``):

===============================================  ====  ==========  =====  ===========  ============================  ==================================  =====  ===========  ===========
Group                                            Bits  Power (mW)  Load   Launch (ns)  RTL file                      Enable                              Ahead  Saving (mW)  Verdict
===============================================  ====  ==========  =====  ===========  ============================  ==================================  =====  ===========  ===========
``u_fft.tag_queue``                              82    0.334       0.004  4.969        ``rtl/ttdbf_fft16.sv``        ``transfer && point_count == 0``    yes    0.676        gate
``u_synthesis.queue_data``                       64    0.321       0.005  6.819        ``rtl/ttdbf_synthesis.sv``    ``push`` or ``pop``                 yes    0.541        gate
``u_steer_table.sram_write_data``                48    0.239       0.000  6.635        ``rtl/ttdbf_steer_table.sv``  ``table_request``                   yes    0.428        gate
``g_lane[*].u_lane.next_tags``                   40    0.166       0.015  6.186        ``rtl/ttdbf_lane.sv``         ``FETCH_SETUP``                     yes    0.345        gate
``u_reg_port.return_data``                       32    0.159       0.000  6.727        ``rtl/ttdbf_reg_port.sv``     ``accessing && table_done``         yes    0.285        gate
``u_beam_out.skid_data``                         32    0.160       0.000  6.678        ``rtl/ttdbf_beam_out.sv``     ``accept && !load``                 no     0.275        no (enable)
``u_beam_accum.read_imag``                       23    0.091       0.010  1.441        ``rtl/ttdbf_beam_accum.sv``   ``fetch``                           yes    0.266        gate
``out_data``                                     32    0.163       0.014  6.336        ``rtl/ttdbf_synthesis.sv``    ``push`` or ``pop`` (entry 0)       yes    0.262        gate
``g_element[*].u_delay_line.u_sram.write_data``  32    0.128       0.015  5.055        ``rtl/ttdbf_elem_in.sv``      ``store``                           yes    0.258        gate
``m_beam_tdata``                                 32    0.162       0.010  3.921        ``rtl/ttdbf_beam_out.sv``     ``m_beam_tready | !m_beam_tvalid``  no     0.247        no (enable)
``u_synthesis.result_word``                      32    0.136       0.118  5.312        ``rtl/ttdbf_synthesis.sv``    ``step_valid[2]``                   yes    0.240        gate
``u_beam_accum.read_real``                       23    0.092       0.011  2.105        ``rtl/ttdbf_beam_accum.sv``   ``fetch``                           yes    0.222        gate
``u_synthesis.history_base``                     24    0.091       0.000  4.766        ``rtl/ttdbf_synthesis.sv``    ``frame_end``                       yes    0.189        gate
``inv_imag``                                     20    0.079       0.010  6.100        ``rtl/ttdbf_beam_accum.sv``   ``advance && read_valid``           yes    0.185        gate
``inv_real``                                     20    0.080       0.010  5.888        ``rtl/ttdbf_beam_accum.sv``   ``advance && read_valid``           yes    0.184        gate
``u_beam_accum.add_old_imag``                    23    0.104       0.234  0.778        ``rtl/ttdbf_beam_accum.sv``   ``rot_valid``                       yes    0.179        gate
``u_beam_accum.add_old_real``                    23    0.105       0.234  0.843        ``rtl/ttdbf_beam_accum.sv``   ``rot_valid``                       yes    0.172        gate
``u_beam_accum.add_imag``                        20    0.092       0.209  0.683        ``rtl/ttdbf_beam_accum.sv``   ``rot_valid``                       yes    0.165        gate
``u_beam_accum.add_real``                        20    0.091       0.176  0.741        ``rtl/ttdbf_beam_accum.sv``   ``rot_valid``                       yes    0.155        gate
``fwd_carrier``                                  16    0.062       0.015  6.818        ``rtl/ttdbf_lane.sv``         ``burst_begin``                     yes    0.136        gate
``g_lane[*].u_lane.entry_carrier``               16    0.063       0.015  6.262        ``rtl/ttdbf_lane.sv``         ``FETCH_WAIT && table_valid``       yes    0.135        gate
``fwd_step``                                     16    0.065       0.015  6.969        ``rtl/ttdbf_lane.sv``         ``burst_begin``                     yes    0.134        gate
``bin_step``                                     16    0.065       0.008  4.357        ``rtl/ttdbf_fft16.sv``        ``output_start``                    yes    0.134        gate
``g_lane[*].u_lane.entry_step``                  16    0.067       0.015  6.865        ``rtl/ttdbf_lane.sv``         ``FETCH_WAIT && table_valid``       yes    0.132        gate
``bin_carrier``                                  16    0.063       0.009  5.038        ``rtl/ttdbf_fft16.sv``        ``output_start``                    yes    0.129        gate
``port_table_write_data``                        48    0.052       0.002  6.987        ``rtl/ttdbf_reg_port.sv``     ``bridge_start``                    yes    0.110        gate
===============================================  ====  ==========  =====  ===========  ============================  ==================================  =====  ===========  ===========

Derivative (worst setup slack +0.339 ns, from
``g_lane[1].u_lane.out_index[0]`` to ``fwd_real[23]``):

===============================================  ====  ==========  =====  ===========  ============================================  ==================================  =====  ===========  ===========
Group                                            Bits  Power (mW)  Load   Launch (ns)  RTL file                                      Enable                              Ahead  Saving (mW)  Verdict
===============================================  ====  ==========  =====  ===========  ============================================  ==================================  =====  ===========  ===========
``g_lane[*].u_lane.next_tags``                   80    0.324       0.014  6.467        ``rtl/ttdbf_lane.sv``                         ``FETCH_SETUP``                     yes    0.665        gate
``u_fft.tag_queue``                              82    0.342       0.012  5.786        ``rtl/ttdbf_fft16.sv``                        ``transfer && point_count == 0``    yes    0.642        gate
``u_synthesis.queue_data``                       64    0.322       0.008  6.975        ``rtl/ttdbf_synthesis.sv``                    ``push`` or ``pop``                 yes    0.536        gate
``u_steer_table.sram_write_data``                48    0.238       0.001  6.777        ``rtl/ttdbf_steer_table.sv``                  ``table_request``                   yes    0.462        gate
``fwd_real``                                     36    0.162       0.160  5.818        ``rtl/ttdbf_lane.sv``                         ``transfer || burst_begin``         yes    0.323        gate
``u_reg_port.return_data``                       32    0.159       0.000  6.787        ``rtl/ttdbf_reg_port.sv``                     ``accessing && table_done``         yes    0.295        gate
``fwd_imag``                                     36    0.160       0.160  6.021        ``rtl/ttdbf_lane.sv``                         ``transfer || burst_begin``         yes    0.292        gate
``fwd_step``                                     32    0.130       0.015  6.224        ``rtl/ttdbf_lane.sv``                         ``burst_begin``                     yes    0.271        gate
``u_beam_out.skid_data``                         32    0.160       0.000  6.301        ``rtl/ttdbf_beam_out.sv``                     ``accept && !load``                 no     0.268        no (enable)
``fwd_carrier``                                  32    0.124       0.015  6.350        ``rtl/ttdbf_lane.sv``                         ``burst_begin``                     yes    0.265        gate
``g_lane[*].u_lane.entry_step``                  32    0.130       0.015  6.720        ``rtl/ttdbf_lane.sv``                         ``FETCH_WAIT && table_valid``       yes    0.261        gate
``out_data``                                     32    0.165       0.048  6.125        ``rtl/ttdbf_synthesis.sv``                    ``push`` or ``pop`` (entry 0)       yes    0.258        gate
``g_lane[*].u_lane.entry_carrier``               32    0.124       0.015  6.952        ``rtl/ttdbf_lane.sv``                         ``FETCH_WAIT && table_valid``       yes    0.258        gate
``m_beam_tdata``                                 32    0.165       0.019  3.869        ``rtl/ttdbf_beam_out.sv``                     ``m_beam_tready | !m_beam_tvalid``  no     0.248        no (enable)
``g_element[*].u_delay_line.u_sram.write_data``  32    0.130       0.030  4.131        ``rtl/ttdbf_elem_in.sv``                      ``store``                           yes    0.246        gate
``u_synthesis.result_word``                      32    0.145       0.236  5.182        ``rtl/ttdbf_synthesis.sv``                    ``step_valid[2]``                   yes    0.205        gate
``u_beam_accum.read_imag``                       23    0.096       0.025  3.598        ``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``  ``fetch``                           yes    0.196        gate
``u_beam_accum.add_old_real``                    23    0.123       0.189  0.923        ``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``  ``rot_valid``                       yes    0.194        gate
``u_synthesis.history_base``                     24    0.091       0.000  5.098        ``rtl/ttdbf_synthesis.sv``                    ``frame_end``                       yes    0.193        gate
``u_beam_accum.add_old_imag``                    23    0.120       0.176  1.222        ``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``  ``rot_valid``                       yes    0.190        gate
``g_lane[*].u_lane.next_start``                  22    0.085       0.013  6.998        ``rtl/ttdbf_lane.sv``                         ``FETCH_SETUP``                     yes    0.186        gate
``u_beam_accum.read_real``                       23    0.094       0.033  3.344        ``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``  ``fetch``                           yes    0.184        gate
``g_lane[*].u_lane.pair_start``                  22    0.092       0.006  5.091        ``rtl/ttdbf_lane.sv``                         ``pair_begin``                      yes    0.181        gate
``inv_real``                                     20    0.083       0.020  6.243        ``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``  ``advance && read_valid``           yes    0.159        gate
``inv_imag``                                     20    0.084       0.020  6.202        ``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``  ``advance && read_valid``           yes    0.156        gate
``u_beam_accum.read_index_real``                 16    0.081       0.028  0.626        ``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``  ``retire_done || fetch``            yes    0.153        no (slack)
``u_beam_accum.read_index_imag``                 16    0.081       0.028  0.905        ``designs/ttdbf_lanes2/ttdbf_beam_accum.sv``  ``retire_done || fetch``            yes    0.150        gate
``g_lane[*].u_lane.entry_delay``                 18    0.071       0.015  4.596        ``rtl/ttdbf_lane.sv``                         ``FETCH_WAIT && table_valid``       yes    0.146        gate
``bin_carrier``                                  16    0.065       0.017  3.890        ``rtl/ttdbf_fft16.sv``                        ``output_start``                    yes    0.137        gate
``bin_step``                                     16    0.067       0.016  3.123        ``rtl/ttdbf_fft16.sv``                        ``output_start``                    yes    0.134        gate
``g_lane[*].u_lane.fetch_window``                16    0.063       0.001  5.497        ``rtl/ttdbf_lane.sv``                         ``job_grant``                       yes    0.132        gate
``port_table_write_data``                        48    0.052       0.004  6.862        ``rtl/ttdbf_reg_port.sv``                     ``bridge_start``                    yes    0.109        gate
===============================================  ====  ==========  =====  ===========  ============================================  ==================================  =====  ===========  ===========

* The base's 24 groups marked gate would save about 5.7 mW and the
  derivative's 29 about 7.4 mW. After the leaves are resized a leaf costs
  about 9 uW instead of 21.6 uW, and the same gates save about 4.2 and
  5.6 mW. Gating and resizing do not add.
* Groups that load on one enable share a gate: the four ``add_*`` groups and
  ``add_bank``, ``add_bin``, ``add_first`` and ``add_last`` on ``rot_valid``,
  ``entry_*`` on ``FETCH_WAIT && table_valid``, ``next_tags`` and
  ``next_start`` on ``FETCH_SETUP``, the lane's ``fwd_*`` tags on
  ``burst_begin``, and ``bin_step`` with ``bin_carrier`` (``output_tags``).
  ``tag_queue``, ``queue_data`` and ``history_base`` have one enable for
  each entry.
* ``m_beam_tdata`` and ``u_beam_out.skid_data`` load on ``m_beam_tready``,
  which goes straight to the load enables (review finding R5), so their
  enable is not known a cycle ahead.
* The ``add_*`` groups pass the 0.5 ns margin by only 0.10 to 0.26 ns in the
  base. A gated branch arrives 0.35 to 0.43 ns later, so ``add_imag`` would
  launch at about +0.25 ns instead of +0.683 ns. In the derivative
  ``add_real`` and ``add_imag`` load in 36 to 38% of the cycles and are not
  candidates, and ``read_index_real``, a copy only the derivative has,
  launches 0.287 ns above the worst.
* ``u_beam_accum.read_real`` captures the base's worst path and ``fwd_real``
  the derivative's. A later capture clock adds setup slack there but takes
  the same from hold. The fast-corner hold slack at the scan inputs of the
  base's candidates is 0.11 to 0.18 ns (``read_imag`` 0.113, ``add_*`` 0.124,
  ``inv_real`` 0.134 ns), so gating them needs hold repair on the scan chain.

Release 1.2 gates the groups marked ``gate``, with these changes (commit
``879715f``). Each gate is a ``ttdbf_clock_gate`` with ``scan_en`` on its test
enable, in the module of its registers, and registers of under 16 bits that
load on the same enable share it:

* The base's ``add_old_real``, ``add_old_imag``, ``add_real`` and
  ``add_imag`` stay on the free clock. The I/O revision inherits the base's
  tree, and there ``add_imag`` launches +0.683 ns against a worst slack of
  +0.210 ns. The derivative's own accumulator gates ``add_old_real`` and
  ``add_old_imag`` (``u_old_gate``).
* ``port_table_write_data`` is two registers with their own enables, so it
  has two gates (``u_hold_gate`` on ``bridge_start`` and ``u_holding_gate``).
* ``next_start``, ``pair_start``, ``entry_delay`` and ``fetch_window`` are in
  the base's table only below 16 bits, and launch 4.9 to 7.0 ns above the
  worst slack in the base and the I/O revision. They share their lane's
  gates in both levels.
* Left free as well: ``fwd_real`` and ``fwd_imag``, which load in 25.7% of
  the base's cycles and capture the derivative's worst path, and the lane's
  ``read_element``, which starts the delay-line request path 0.576 ns above
  the derivative's worst slack.

The base has 118 gates after this and the derivative 190 (98 and 164
before), for the same 8,441 and 12,076 registers. The held benches pass on
the new RTL, with 99.5% of lines and 98.4% of branches covered in both
levels, and the mutant bars are met (29 of 30 and 17 of 20 in the base, 28
of 30 and 16 of 20 in the derivative).

Outside the rule
----------------

The delay lines' read-data registers have no enable, because the macro holds
its output between reads (``rtl/ttdbf_delay_line.sv``, and the derivative's
copy with a register for each lane). They are among the largest groups
clocked every cycle: 256 bits at 1.171 mW in the base and 512 bits at
2.608 mW in the derivative, the largest there. A register of each macro's read enable, which is
known a cycle ahead, would gate them for the cycles without a read. The
macros read in 12.1% of the cycles in the base and 23.6% in the derivative
(duty of ``B_MEN``), which would save about 2.4 and 3.3 mW with one gate per
element. Their worst launching slack is +3.254 and +2.698 ns, far from the
worst path, but a later clock at these registers takes hold slack from the
macro outputs, which the fast corner would have to show. This is an RTL change
that the rule as written does not cover.

The FFT's delay lines (600 bits, 2.8 mW in the base) shift every cycle by
design, so that a point meets its partner whatever the gap between bursts
(``rtl/ttdbf_fft16.sv``), and are not candidates.

Design review P2
----------------

P2 states that ``point_real[4]`` launches the base's worst path (+0.082 ns).
In release 1.1's sign-off that path runs from
``u_beam_accum.read_index[3]`` to ``u_beam_accum.read_real[21]``. The worst
path from the point registers starts at ``point_real[1]`` (+0.293 ns, to
``u_window_real.sum_row[14]``), ``point_real[4]`` launches at +0.319 ns, and
the window, which synthesis keeps as ``u_synthesis.u_window_imag.b``, at
+0.512 ns. Both groups lie within 0.5 ns of the worst slack and have no
enable, so P2's conclusion holds. ``point_imag`` launches at +1.963 ns but has
no enable either. In the derivative the three groups launch 0.8 to 1.4 ns
above its worst slack.

I/O revision
------------

The I/O revision's clock network is the base's frozen tree, and its power
differs from the base by 6 uW. Its tighter port budgets move the worst setup
slack to +0.210 ns (``read_index[2]`` to ``read_imag[10]``), so
``u_beam_accum.add_imag`` (+0.683 ns) launches within 0.5 ns of it there.
Because the revision takes the new base's tree unchanged, a gate on the
``add_*`` groups in the base would reach the revision, and we would leave
``add_imag`` (and with it the shared ``rot_valid`` gate) out. The sizing
estimate of the revision is the base's within 0.05 mW.

What was run and what was not
-----------------------------

* Run: ``scripts/power_table.py`` on the three levels of release 1.1's build,
  as above. Slack per register is the timer's worst slack at its Q pin (at
  its D, scan and reset pins for capture). For ``point_real`` and
  ``read_index`` it agreed with ``report_checks -from`` their clock pins
  (+0.293 and +0.082 ns).
* The script fails on a missing or unreadable input. On a copy of the base's
  sign-off folder whose ``instances.tsv`` was cut off after 5 MB it stopped
  with exit status 1::

     power_table: truncated/ttdbf/power/instances.tsv:58007: line does not parse: '_163757_\tsg13g2_nand2_1\t4.585148616342849e-8\t7.573557070372772e-8\t9.69035685'

  With the file cut at a line boundary it also stopped, after OpenROAD, on
  ``51778 instances of the database are not in instances.tsv``.
* Not run: no resizing or gate was built, and nothing was timed after a
  change. The savings are typical-corner estimates with typical SRAM
  models. Hold, insertion delay, skew and the SRAM clock offset after
  resizing, and the hold repair that the gates need, are open. The load of
  groups marked ``q`` is a lower bound. Whether an enable is known a cycle
  ahead was read from the RTL, not from the netlist.

Script output
-------------

The base's power and clock network tables, as the script prints them. It
then prints 114 register groups of 16 bits or more with their power, load,
method and slacks, and the candidate table above, and the same for the
derivative and the I/O revision.

Base::

   LEVEL ttdbf (sign-off build/signoff/ttdbf, database build/ttdbf/6_final.odb)

   POWER BY GROUP (report.json, typical corner, workload activity)
     power_mw                     72.186
     clock_power_mw               35.409
     sequential_power_mw          23.480
     combinational_power_mw        7.363
     macro_power_mw                5.934
     leakage_power_mw              0.108
     internal_power_mw            55.354
     switching_power_mw           16.724
     instances.tsv total          72.186

   CLOCK NETWORK (every cycle: input toggle rate at least 0.95 of the clock's, clk_dsp 2.3e+08/s, clk_reg 5e+07/s; load at typ)
     role                 cell             count every gated  power_mw  load_ff  uw_each regs_each
     root/trunk           sg13g2_buf_16      390   390     0    12.874     97.0    33.01      0.18
     delay                sg13g2_buf_16       19    19     0     0.428     35.1    22.50      0.00
     leaf                 sg13g2_buf_16      826   826     0    17.803     29.8    21.55      5.08
     split                sg13g2_buf_16       23    23     0     0.405      6.9    17.60      1.13
     gated tree, rebuilt  sg13g2_buf_16      351     0   351     0.010     75.0     0.03      2.28
     gated tree, builder  sg13g2_buf_16     1064     0  1064     0.193     72.6     0.18      2.99
     sram                 sg13g2_buf_16       14    14     0     0.446     89.8    31.82      0.00
     sram                 sg13g2_buf_8         9     9     0     0.095     13.2    10.52      0.00
     clk_reg tree         sg13g2_buf_16       47    47     0     0.265     55.3     5.63      3.49
     dummy load           sg13g2_inv_1       343   151   192     0.050      0.0     0.14      0.00
     dummy load           sg13g2_inv_4       138   138     0     0.153      0.0     1.11      0.00
     dummy load           sg13g2_buf_16      104   104     0     1.716      0.0    16.50      0.00
     dummy load           sg13g2_inv_2       102   102     0     0.058      0.0     0.57      0.00
     dummy load           sg13g2_buf_8        78    78     0     0.649      0.0     8.32      0.00
     dummy load           sg13g2_inv_8        29    29     0     0.065      0.0     2.22      0.00
     dummy load           sg13g2_inv_16        5     5     0     0.022      0.0     4.47      0.00
     clock gate           sg13g2_slgcp_1      98    98     0     0.177     22.2     1.81      0.00
     total                                  3640                35.409   (clock_power_mw 35.409)
     registers: 8441, clk_dsp every cycle 4293, clk_dsp behind a gate 3984, clk_reg 164
     loads of an every-cycle leaf, mean of 826: registers 5.08, dummy loads 0.53, clock gates 0.10, delays 0.01
