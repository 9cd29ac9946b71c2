Route 11: the sized clock tree without new gates
================================================

``make -k -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``a3d692c`` (clock tree sized to its loads, release 1.1's RTL), beside the
limits' source, from 16:08 UTC. It was meant as release 1.2's run, but with
the figures of ``runs/signoff.csv`` still release 1.1's, its sign-off would
have failed the record check, which a release compares against and which
cannot be written in the same run. Once the clock-gating RTL (``879715f``)
had passed its function checks, the run was stopped at 17:59, before any
sign-off, so that the gated build could have the machine. Its databases are
kept as the tree-only reference.

What it reached
---------------

The clock tree came out identical to trial 3 of ``runs/power_2.rst``, as the
flow is deterministic at a fixed thread count. The base ran through closure
and its final database, and had started its I/O revision. The derivative
had finished detailed routing and was in its closure round.

===========================  ====================  ====================
figure (slow corner, ns)     base                  derivative
===========================  ====================  ====================
setup after CTS repair       +0.051                +0.047
hold after CTS, fast         +0.035                +0.040
setup after detailed route   -0.191 (TNS -0.292)   +0.519
hold after detailed route    +0.075                +0.092
setup after closure          +0.054 (round 2)      not reached
===========================  ====================  ====================

Release 1.1's base read -0.816 ns after detailed routing and +0.082 ns at
sign-off (route_10), so the sized tree routed with less to close.

Power of the tree alone
-----------------------

``signoff run signoff/ttdbf.toml --only power`` on the base's final database
gave 54.088 mW at the workload, against 72.186 mW for release 1.1's base:
18.1 mW saved by the tree sizing alone, against the 20.1 mW that
``runs/power_1.rst`` priced. That run is partial (no other check), and the
derivative's power was not measured.

Not run
-------

No sign-off of either level, no I/O revision, no views and none of the
project's scripts.
