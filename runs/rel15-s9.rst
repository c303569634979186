Run rel15-s9: make signoff of the release 1.4 RTL, gate-level simulation failed
===============================================================================

Run rel15-s9 is ``make signoff`` (8 threads) in a clean clone at commit
af26186, with the ``ctl_rst_core`` and scan enable changes of run *t15-s9*
and the outline sized from the cell area at RTL freeze. It ran without a stop
in 1 h 29 min (5,368 s), every own check passed, and the sign-off failed in
gate-level simulation only.

.. image:: rel15-s9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 49,101 cells; floorplan 206.82 x 115.02 um, 52.4% from the synthesis (sized from 6,693.9 um2 at RTL freeze, 6,777.5 um2 now)
   * - clock tree
     - 42 leaves over 25 um cut, 14 delay buffers ahead of 15 gates, 21 SRAM feeds, 75 moves up a level, 8 trim buffers
   * - repair at global route
     - fast pass hold -25.9 to +9.4 ps (734 cells changed); slow pass 104 scan enable nets split behind 218 buffers, setup at SS +30.1 ps (422 cells changed); margin pass 3,657 delay cells; 0 slew violations in the last report
   * - detailed route
     - 0 violations
   * - ECO
     - setup at SS +20.6 ps with 0 slew violations, hold +23.6 ps at SS and +5.7 ps at FF; nothing to repair in any pass

The fast pass no longer reports the false path from ``ctl_rst_n`` of run
*t15-s9* (its hold before repair was -25.9 ps on ordinary paths, and its
setup in the flow's view +2.5 ps against -402.0 ps in *t15-s9*).

Sign-off
--------

::

   FAIL  gatesim      14 of 24 items passed
           fail final/test=workload: fails from seed2: BENCH FAIL cycle 157: tile 0 was placed on core 1, expected its home core 0 (at most 0 of 9 slots taken there)
   SIGNOFF FAIL pws (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=49080 die_area_um2=23788 cell_area_um2=7901.6 power_mw=188.76 setup_slack_ns=0.020637 hold_slack_ns=0.004281 timed_endpoints=35414

Every run on the synthesized netlist passed from all four starts, and on the
final netlist from seeds 1 and 3 and from all ones. From seed 2 ten of the
twelve final-netlist runs placed the tiles of core 0 elsewhere, as if core 0
were disabled.

Cause: at power-up the control clock can stop before any ``ctl_clk`` edge has
reset the CORE_DISABLE write strobe (design review row 21), so the strobe and
the register keep their power-up values through the stop. The mask in the
core was cleared while both resets were high, and then loaded the power-up
value at the ``clk`` edges after the core reset ended and before the
restarted control clock reset the strobe. This is a fault of the RTL, which
silicon could show as well. Fix (commit 118bef1): the mask takes the strobe
only while the control reset is low, by which time the control domain has
seen its reset on two edges.

Own checks passed: four-state, SLVT 9.33%, latencies 9/5/3/5/4 on the RTL and
9/5/4 on the netlist, scan shift (12 chains, 1,340 cycles, no wrong bit), bus
plan (6,066 capture pins in 14 segments), the runs at ``SLOTS`` = 24, clock
report (port registers within 35.4 ps of the mean at SS, 38.4 ps at FF, clock
pin slew 41.1 ps at TT, SRAM leads 45.7 to 66.2 ps at FF), views and LEF pin
order.

Not run
-------

``--release`` and ``--record``, since the sign-off failed.
