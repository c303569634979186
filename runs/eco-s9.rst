Run eco-s9: the ECO stage on the routed database of final-s9
============================================================

The ECO stage (``flow/eco.tcl``, ``make eco``) is the only route by which the
last violations of a routed ``pws`` are repaired, so it must route clean. On
run final-s9 it did not. Its first pass, hold at FF, repaired hold from
-12.8 to +7.0 ps with 149 delay cells, and detailed routing then stalled::

   [ERROR DRT-1231] Pin u_arbiter.disp_data\[92\]$_DFF_P_/D does not have access point
   [INFO DRT-0199]   Number of violations = 161.

Cause
-----

The violations were not on the 298 nets that the stage had marked. The
wires of the final-s9 database and of the stalled ECO output were compared
for the nets named in the router's report: the nets routed under a
non-default rule (79 nets of the clock tree's roots, the clock-gate outputs
and the SRAM clock taps, rule ``CTS_NDR_*``) had been ripped up and routed
again, and 158 of the 197 violations left by the second attempt name one of
them (mostly M1 and M2 spacing to the VDD and VSS rails).
So the router, reading a routed block, routed those nets again although
their wires were complete. The rerouted clock nets are also the likely
source of DRT-1231, since that pin lies among them; this was not traced
further, because the error did not recur after the fix. The delay cells were not the cause (a second attempt with BUFx2
stalled the same way).

Fix
---

Before detailed routing the stage takes the non-default rule off every net
that it did not mark. Their wires already keep the rule's double spacing, so
the router leaves them as they are. The stage also reads the router's last
violation count and stops with an error when it is not zero, so that a
database with violations can never reach sign-off, and ``make signoff``
stops with it.

Result
------

The hold pass at FF, rerun on the same database (commit 2cc1701, 8 threads):

.. list-table::
   :header-rows: 1

   * - item
     - final-s9 ECO
     - eco-s9
   * - hold at FF before, flow constraints
     - -12.8 ps
     - -12.8 ps
   * - cells added or changed
     - 149
     - 149 (101 hold buffers and resized cells)
   * - nets marked for routing
     - 298
     - 298
   * - router iterations, violations
     - 64, 161 (DRT-1231 once)
     - 4: 192, 5, 3, 0
   * - detailed routing time
     - stopped
     - 14 min 23 s
   * - hold at FF after, extracted
     - not reached
     - +7.3 ps

``signoff run --only drc,routing`` on the ECO's final database and GDS::

   PASS  routing      5 of 5 items passed, 408 s
   PASS  drc          3 of 3 items passed, 747 s

The check of the router's count was added after this run and has not yet
been seen to stop a run. The ECO's database was not signed off as a whole,
since the flow that follows it (run close-s9) replaces final-s9.
