Run rel14-s9: release 1.3, the per-core disable on release 1.2
==============================================================

``make signoff`` at 8 threads in a clean clone of commit 076cc3e, started at
03:36 and ended at 05:53 (2 h 16 min), exit status 0. It built release 1.2 as in run
*rel13-s9*, and then release 1.3: the synthesis of the patched RTL, the ECO on
release 1.2's final database, the own checks of release 1.3 and its sign-off.

Three commits reached the clone by ``git pull`` while it ran, each before make
read the files that it changes: 48d0566 (the ECO's fill-stage SDC is copied
from the base flow's final SDC; the first version named a file that the
closure ECO does not write, which run *cd-s9* showed), ae89234 (the
``nets_rerouted`` bound of 600 and the record row of ``pws-core_disable``,
from run *cd-s9*), and f15a1ac (the patched interface's rules for the
system). The stages that ran before each pull read none of the files that it
changed, so the run is the one that a clean checkout of f15a1ac gives, but it
was not started from that commit. After the run the clone was brought to
434c077, whose bus plan command names its output, and the bus plan of release
1.3 was written again with ``make bus-plan ... BUS_DOC=doc/bus_plan_core_disable.rst``
(the same figures), and then to 0292871 for the release runs.

Release 1.2
-----------

The flow, the closure ECO and the own checks of release 1.2 gave the figures
of run *rel13-s9* to the last digit, and its sign-off step passed::

   SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS +15.036 ps, hold at FF +0.563 ps, cell area 7,772.86 um2, 48,564
synthesized cells.

Release 1.3
-----------

The ECO script added 140 cells and removed 39, moved none, and left 296 nets
without wires. Two routing rounds followed, as in run *cd-s9*::

   pws eco route: 257 nets to route
   pws eco route: 317 violations, 236 nets named in them are routed again in the next round
   pws eco route: 236 nets to route
   [INFO DRT-0199]   Number of violations = 0.

The closure ECO's passes found nothing to repair (setup +1.5 ps at SS, hold
+23.2 ps at SS and +0.6 ps at FF in the flow's own view). Every own
check of release 1.3 passed, and its sign-off step passed::

   SIGNOFF PASS pws-core_disable: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen  (ports, pins, pin_order, outline, placement, clock_tree: 0 changes
                  beyond the 39 removed cells and 8 new registers that frozen.except lists)
   PASS  equiv   (the ECO's netlist against the synthesis of the patched RTL)
   PASS  record  (against the row of run cd-s9)

The database is the one of run *cd-s9*, cell for cell and wire for wire: every
figure below is equal, and the layout picture is the same file.

.. list-table:: Release 1.2 and release 1.3 in run rel14-s9
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, ``func``
     - +15.0 ps
     - +1.5 ps (``u_resident.flush`` to ``g_packer[1].u_packer.picker_record_q[8]``)
   * - setup at FF
     - +288.4 ps
     - +287.9 ps
   * - hold at SS, TT, FF in both modes
     - +31.1, +17.8, +0.6 ps
     - +31.2, +17.7, +0.5 ps
   * - cells added, removed, resized, moved
     - n/a
     - 140, 39, 0, 0
   * - nets routed again
     - n/a
     - 531 (bound 600)
   * - synthesized cells, final logic cells
     - 48,564, 44,277
     - 48,681, 44,425
   * - cell area
     - 7,772.9 um2
     - 7,785.5 um2
   * - SLVT share
     - 6.85%
     - 6.84%
   * - scan
     - 12 chains, 660 or 661 flops
     - 12 chains, 660 to 665 flops, 1,346 cycles, no wrong bit
   * - clock pin slew at TT
     - 48.5 ps
     - 48.4 ps
   * - port skew at SS, TT, FF (clk)
     - 35.4, 30.7, 31.1 ps
     - 35.7, 30.9, 31.1 ps
   * - IR drop VDD, VSS
     - 2.03%, 2.14%
     - 2.03%, 2.14%
   * - power (workload, TT)
     - 188.7 mW
     - 188.7 mW
   * - coverage, mutants
     - 100% lines, 99.6% branches, 29 of 30 and 19 of 20
     - 100% lines, 99.6% branches, 29 of 30 and 19 of 20
   * - router violations, DRC
     - 0, pass
     - 0, pass

Release runs
------------

``signoff run --release`` on the run's databases, in its clone at commit
0292871, one session for each configuration::

   SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pws-core_disable: 30 passed; not applicable: antenna, rebuilt, levels, faults

Latencies of the patched RTL
----------------------------

The own checks of release 1.3 ran ``check-latency`` and
``check-latency-netlist`` in one make of the patched copy, with the ECO's
netlist given on its command line, so both measured the netlist and the run
printed the three pin latencies twice. The patched RTL was then measured in
the same clone by ``make -C build/core_disable check-latency`` (commit
9524d22, which also splits the two in the Makefile)::

   LATENCY: closing stamp to first beat     9  limit 11  ok
   LATENCY: stamp to ready queue            5  limit  6  ok
   LATENCY: grant to first beat             3  limit  5  ok
   LATENCY: credit to first beat            5  limit  6  ok
   LATENCY: completion to fence             4  limit  5  ok
   LATENCY PASS: all 5 latencies within their limits and the bench passed

Not run
-------

No repair at TT, as in the release flow. The own checks read the patched RTL
for four-state (and, after the run, for the latencies), and the ECO's database
and netlist for the rest. The Murphi models ran with ``make model`` in the patched copy outside
this run (all twelve runs as expected, ``resident_pipe`` in 225 s).
