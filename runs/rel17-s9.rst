Run rel17-s9: make signoff of release 1.4
=========================================

Run rel17-s9 is ``make signoff`` (8 threads) in a clean clone of commit
e6405ab, with the SRAM feed repeaters and the closure ECO in rounds of
run *rel16-s9*'s diagnosis. It ran without a stop in 1 h 32 min (5,545 s).
Every own check passed, and the sign-off failed only on the pending list.

.. image:: rel17-s9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 48,859 cells; floorplan 206.82 x 115.02 um, 52.1% from the synthesis (6,720.5 um2)
   * - clock tree
     - 37 leaves over 25 um cut, 13 delay buffers ahead of 15 gates, 21 SRAM feeds, 91 moves up a level, 16 feed repeaters, 4 trim buffers; SRAM taps lead by 16 to 76 ps at FF and 36 to 113 ps at SS before trimming
   * - repair at global route
     - fast pass hold -32.6 to +9.8 ps (730 cells changed); slow pass 96 scan enable nets split behind 199 buffers, setup at SS +24.8 ps (338 cells changed); margin pass 3,828 delay cells; 0 slew and 0 capacitance violations in the last report
   * - detailed route
     - 0 violations (33 min 49 s, 20.9 GB)
   * - ECO
     - setup at SS +24.8 ps with 0 slew and 0 capacitance violations, hold +27.7 ps at SS and +5.5 ps at FF; nothing to repair in any pass, so no routing round ran

Sign-off
--------

::

   FAIL  gatesim      24 of 25 items passed, 782 s
           fail pending/*: nothing fails under the pending row pws:gatesim: remove the row
   SIGNOFF FAIL pws (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Every gate-level run passed, on the synthesized and the final netlist from
three random starts and from all ones, so the row for the power-up fault of
run *rel15-s9* had nothing left to cover. Commit ce7723b empties
``signoff/pending``, and changes nothing else that the build reads. At
ce7723b, in the same clone and on the same database, ``signoff run
signoff/pws.toml`` (own ``--out``, 1,091 s) and ``signoff run
signoff/pws.toml --release`` (1,138 s) each gave::

   SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks passed: four-state (no unknown output in 1,200 samples), SLVT
6.51% (3,786 of 58,173 cells), latencies 9/5/3/5/4 cycles on the RTL and 9/5/4
on the final netlist, scan shift (12 chains, 1,340 cycles, no wrong bit), bus
plan (6,066 capture pins in 14 segments), the runs at ``SLOTS`` = 24, clock
report, views and LEF pin order (569 south pins in the interface's order).

.. list-table:: Figures against the runs before
   :header-rows: 1

   * - figure
     - rel15-s9 (af26186)
     - rel16-s9 (733eb36)
     - rel17-s9 (e6405ab)
   * - setup at SS, sign-off
     - +20.6 ps
     - +9.5 ps (flow, before the ECO)
     - +24.8 ps
   * - hold at FF, sign-off
     - +4.3 ps
     - -5.6 ps (flow, before the ECO)
     - +5.5 ps
   * - slew violations at SS
     - 0
     - 2 (SRAM feeds)
     - 0
   * - SRAM leads at FF, routed (clock report)
     - 45.7 to 66.2 ps
     - not measured
     - 1.1 to 70.4 ps
   * - port registers from the mean at SS, TT, FF, sign-off
     - 35.4, 37.0, 38.4 ps
     - not measured
     - 22.5, 17.7, 14.6 ps
   * - the same, clock report
     - 35.4, 37.0, 38.4 ps
     - not measured
     - 11.9, 11.2, 11.7 ps
   * - static IR drop, VDD and VSS
     - 2.03%, 2.13%
     - not measured
     - 2.03%, 2.13%
   * - power at TT
     - 188.8 mW
     - not measured
     - 188.9 mW

The lane 3 staging SRAMs lead their drivers by only 1.1 to 19.0 ps at FF once
routed, against 16 to 31 ps at the clock tree, and 12 of the 21 SRAMs lead by
less than 50 ps. Hold repair at global route covers their inputs, and the
worst hold path at FF (+5.5 ps) is between two flops of the lane crossbar.
The port registers came out within 22.5 ps of the mean in the sign-off, and
within 12 ps in the clock report, against 35 to 38 ps in rel15-s9. Since
rel15-s9 the clock tree stage has changed only in the limit on the climb
(733eb36) and the feed repeaters, and the RTL in the mask's load (118bef1).
The cause of the smaller spread was not analysed.

Not run
-------

The closure ECO's routing rounds did not run here, since no pass had
anything to repair. They ran only on rel16-s9's database (see that record).
