Closure round 2: a second repair on the routed wires of route 5
===============================================================

A trial of a second closure round, run by ``flow/closure.tcl`` of commit
``3c35c1d`` at four threads, with ``CLOSURE_INPUT`` set to route 5's
``5_closure.odb`` (commit ``873ae52``) and ``CLOSURE_NAME=5_closure_2``. It
decided that the closure stage runs in rounds.

Diagnosis
---------

Route 5's closure stage repaired setup to +0.035 ns on sign-off's own
extraction, and the route of the repaired nets took two window-adder
endpoints back to -0.351 ns. The sign-off path (``u_synthesis.point_real[4]``
to ``u_synthesis.u_window_real.sum_row[14]``) is wire-bound: the start flop
(``sg13g2_sdfrbpq_1``) drives 218 fF in 1.25 ns, and two ``sg13g2_buf_2``
drive 243 and 255 fF in 0.94 and 0.88 ns. The second of those buffers
(``fanout20239``) was added by the closure stage's own repair_design, so its
output net was an estimate from the placement until it was routed.

A first attempt at a second round on the same database (before this
commit) repaired to +0.082 ns by resizing two cells, and then stopped in
legalization (DPL-0036 on the resized flop): the decap cells that the first
round had placed left no free site beside it, and every other cell was
locked.

Fix
---

* The stage runs in three rounds (``5_closure_1``, ``5_closure_2``,
  ``5_closure``), each in a session of its own, so each round repairs on the
  extraction of what the round before routed. A round that finds nothing to
  change keeps its input's wires and does not route.
* Fill and decap come out before the changed cells are legalized, and go
  back before the route, as in the antenna rounds.
* Setup margin 0.05 ns (was 0.03).

Result
------

The round resized two cells, split the one net with fanout 9, and rerouted
10 nets::

   CLOSURE before_setup_wns_slow_ns -0.351
   CLOSURE fanout_splits 1
   CLOSURE repaired_setup_wns_slow_ns 0.082
   CLOSURE added fanout_split_020268 sg13g2_buf_2
   CLOSURE resized _165108_ sg13g2_inv_1 sg13g2_inv_2
   CLOSURE resized u_synthesis.point_real\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
   CLOSURE nets_rerouted 10
   REPORT route_drc_count 0
   CLOSURE after_setup_wns_slow_ns 0.082
   CLOSURE after_hold_wns_fast_ns 0.083
   CLOSURE after_slew_violations 0
   CLOSURE after_capacitance_violations 0

With no new net in the path, the routed figure equals the repaired one. The
flow's figures after routing equal sign-off's (``runs/correlation.rst``), but
this database was not run through sign-off: the full run of the next commit
builds the stage's three rounds from a clean clone (route 6).
