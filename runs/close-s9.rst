Run close-s9: the closure changes judged at global route and after routing
========================================================================

Run close-s9 took the synthesized netlist of final-s9 through the flow of
commit 7414e80 with 6 and 8 threads: M5 straps at 2.16 um over the SRAMs,
clock leaves cut at 25 um, repair at global route with a slew margin of 20%
and, in its last pass, a hold margin of 20 ps at FF. Run grt-s9 then redid
only the repair at global route from the clock tree of close-s9 with the
passes of commit 737350e. The routed database of close-s9 had the whole
timing, clock, electrical and IR checks of the sign-off run on it
(``signoff run -D variant=base --only ir,clocks,electrical,slack``).

.. image:: close-s9.png

Global route
------------

No overflow on any layer (M2 42.7%, M3 39.5%, M4 26.7%, M5 10.0%, M6 22.4%,
M7 0.9% of the resources), 529,898 um of global wire. The repair passes::

   pws grt repair: slow corner before repair, setup -444.7 ps, hold -96.7 ps
   pws grt repair: slow corner after repair, setup -0.1 ps, hold 10.1 ps, 355 cells changed
   pws grt repair: fast corner before repair, setup 68.3 ps, hold -44.6 ps
   pws grt repair: fast corner after repair, setup 21.2 ps, hold 19.3 ps, 3965 cells changed
   pws grt repair: slow corner in functional operation, setup -259.1 ps, 0 slew and 0 capacitance violations

The fast pass with its 20 ps margin broke setup at SS. Its worst path, from
``u_resident.pack_slot_onehot[12]`` to ``u_lane_xbar.lane_data[1]``, carries
four HB4xp67 delay cells, about 110 ps each at SS, ahead of the crossbar's
OAI21 gate. The crossbar register takes short and long paths through one
gate, so a delay on its pin serves hold on the short path and costs setup on
the long one, and the fast session cannot see the slow corner.

Fix (run grt-s9)
----------------

The passes became: hold at FF with the flow's 10 ps margin, then slew, hold
and setup at SS, which writes every register input's setup slack at SS, then
delay cells in front of each endpoint under 20 ps at FF only while that
slack keeps 40 ps after 120 ps a cell, then ``repair_timing -hold`` at FF
for what is left, and a report at SS. From the same tree::

   pws grt repair: fast corner after repair, setup -0.6 ps, hold 9.9 ps, 577 cells changed
   pws grt repair: slow corner after repair, setup -2.2 ps, hold 10.1 ps, 404 cells changed
   pws grt repair: 3426 delay cells put in front of hold endpoints under 20 ps
   pws grt repair: fast corner after repair, setup 18.2 ps, hold 10.3 ps, 3430 cells changed
   pws grt repair: slow corner in functional operation, setup -2.2 ps, 0 slew and 0 capacitance violations

The margin pass first crashed with SIGFPE in ``Opendp::pointOffMacro``
under ``insert_buffer``, since no detailed placement had built the placer's
grid in that session; it now runs ``detailed_placement`` first. Without the
final ``repair_timing -hold`` five crossbar registers stayed at -2.7 to
+4.2 ps at FF.

Routed database of close-s9
---------------------------

Detailed routing took 45 min 32 s at 8 threads and ended with 0 violations.
Sign-off checks on it, against final-s9:

.. list-table::
   :header-rows: 1

   * - check
     - final-s9
     - close-s9
   * - setup at SS, func
     - +5.9 ps
     - -243.5 ps (34 endpoints, the margin pass above)
   * - hold at FF, func and shift
     - -6.0 ps (2 endpoints)
     - +7.7 ps and +3.6 ps
   * - data slew at SS
     - 338 ps on 5 pins (limit 320)
     - pass
   * - clock pin slew at TT
     - 101.7 ps on 16 pins (limit 60)
     - 47.5 ps
   * - static IR drop
     - VDD 3.17%, VSS 3.03%
     - VDD 2.03%, VSS 2.14%
   * - port registers from the mean, SS
     - 58.6 ps (3 of 591)
     - 76.9 ps (24 of 588), also 71.0 at TT and 67.7 at FF

The IR drop now peaks at the staging SRAMs of lane 3 (14.9 mV on VSS), no
longer at a warp table. The port-register spread grew with the new tree, so
the tree was built again from the same placement with 25 um leaves only
behind clock gates and 40 um leaves elsewhere: at placement the port
registers then lay at -48.5 to +72.2 ps from the mean, against -48.8 to
+74.6 with every leaf at 25 um and -36.3 to +43.2 on final-s9. The leaf cut
is therefore not what moved them; the placement of this run, whose grid
changed over the SRAMs, gave a different tree. ``runs/ports-s9.rst`` has
the attempts on the port registers.

Own clock report on the routed database (SPEF of the run)::

   CLOCK slow: 7928 registers on clk, insertion 418.7 ps mean, 365.5 to 502.8 ps
   CLOCK slow: stamp port registers, 272 on clk, +23.5 to +63.0 ps from the mean, spread 39.5 ps
   CLOCK slow: disp port registers, 274 on clk, +3.1 to +82.3 ps from the mean, spread 79.2 ps
   CLOCK slow: SRAM leads 78.8 to 139.2 ps
   CLOCK typ: worst clock pin slew 47.5 ps at u_resident.g_slot[26].zero_q$_SDFF_PP1_/CLK

Not run on this database: DRC, LVS, the bench and the other sign-off checks,
and the ECO, since its setup at SS was known to fail.
