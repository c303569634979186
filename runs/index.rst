Runs
====

One row for each run of the flow that decided something. Timing is from a
one-corner session on the func constraints at SS (0.63 V, 100 C), hold at the
same corner, with the parasitics of the stage reached. Overflow and DRC counts
are given once global and detailed routing have run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 10 10 10 8 8 12

   * - run
     - SLOTS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - place-s16
     - 16
     - placement, check failed (channels without rows)
     - -6.2
     - -6.2
     - +18.9
     - not run
     - not run
     - core 25,880
   * - place-s16 (channels widened)
     - 16
     - placement
     - +27.9
     - 0
     - +44.3
     - not run
     - not run
     - core 25,880
   * - slots
     - 8 to 16
     - synthesis
     -
     -
     -
     -
     -
     - 10,689 to 12,274 with macros
   * - place-s9
     - 9
     - placement
     - +66.7
     - 0
     - +35.3
     - not run
     - not run
     - core 22,334
   * - cts-s9
     - 9
     - clock tree, global route
     - +7.1
     - 0
     - -11.1 (FF -22.5, shift FF -178.3)
     - 0
     - not run
     - core 22,334
   * - route-s9
     - 9
     - GDS, whole sign-off (FAIL)
     - +2.5
     - 0
     - -63.1 (FF -43.7, shift FF -43.7)
     - 0
     - 0
     - die 23,698 (1.758:1)
   * - tree-s9
     - 9
     - clock tree, three builds
     - -28.0
     -
     - FF -69.3
     - not run
     - not run
     - die 23,788 (1.798:1)
   * - final-s9
     - 9
     - GDS, whole sign-off (FAIL)
     - +5.9
     - 0
     - +14.2 (FF -6.0 on 2 endpoints)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - eco-s9 (ECO on final-s9)
     - 9
     - ECO hold pass, GDS, drc and routing
     -
     -
     - FF +7.3 (flow constraints)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - ports-s9
     - 9
     - clock tree of final-s9, four port-register attempts
     -
     -
     -
     - not run
     - not run
     - die 23,788 (1.798:1)
   * - close-s9
     - 9
     - GDS, sign-off ir, clocks, electrical, slack
     - -243.5
     - -2,575
     - +7.7 (FF), +3.6 (shift FF)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - grt-s9 (repair passes from the tree of close-s9)
     - 9
     - global route
     - -2.2
     -
     - FF +10.3
     - 0
     - not run
     - die 23,788 (1.798:1)
   * - rel-s9 (release 1.0, make signoff)
     - 9
     - GDS after ECO, whole sign-off (FAIL)
     - +0.3
     - 0
     - +16.1 (FF -20.0 on 2 scan endpoints)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - eco2-s9 (ECO, new order, on rel-s9)
     - 9
     - ECO, GDS, sign-off slack, drc, routing
     - +0.3
     - 0
     - +16.1 (FF +10.0)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - ports5-s9 (two tree builds on the placement of rel-s9)
     - 9
     - global route
     - -1.3 and -4.8
     -
     - FF +10.2 and +10.2
     - 0
     - not run
     - die 23,788 (1.798:1)
   * - rel11-s9 (make signoff, stopped in the own checks)
     - 9
     - GDS after ECO, own checks to check-latency-netlist
     - -0.3 (ECO)
     -
     - SS +10.0, FF +1.3 (ECO)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - rel12-s9 (release 1.1, make signoff)
     - 9
     - GDS after ECO, own checks, whole sign-off (FAIL)
     - +0.015
     - 0
     - +31.8 (FF +1.4; shift FF -8.8 on 3 endpoints)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - margin-s9 (repair scripts on the databases of rel12-s9)
     - 9
     - global route (not routed); ECO and sign-off timing
     - +22.4 (ECO)
     - 0
     - +31.8 (FF +2.0; shift FF +0.7)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - rel13-s9 (release 1.2, make signoff)
     - 9
     - GDS after ECO, own checks, whole sign-off (PASS)
     - +15.0
     - 0
     - +31.1 (FF +0.6 in both modes)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - cd-s9
     - 9
     - ECO of release 1.3 on rel13-s9's database, routed in two rounds, sign-off with ``--record``: PASS (first sign-off failed ``nets_rerouted``, 531 over 500)
     - +1.5
     - 0
     - +31.2 (FF +0.5 in both modes)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - rel14-s9
     - 9
     - ``make signoff`` from a clean clone: release 1.2 (SIGNOFF PASS, figures of rel13-s9) and release 1.3 (SIGNOFF PASS, 30 checks)
     - +1.5
     - 0
     - +31.2 (FF +0.5 in both modes)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - t15-s9 (release 1.4 RTL at 99d4ad8, make flow)
     - 9
     - GDS after ECO, sign-off timing only (FAIL: hold at FF -12.7 ps into the map acknowledge, SE slew 340 ps on 36 pins)
     - +26.3
     - 0
     - +16.5 (FF -12.7)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - rel15-s9 (release 1.4 RTL at af26186, make signoff)
     - 9
     - GDS after ECO, own checks, whole sign-off (FAIL: gate-level simulation from one random start)
     - +20.6
     - 0
     - +23.6 (FF +4.3 in both modes)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - rel16-s9 (release 1.4 RTL at 733eb36, make signoff)
     - 9
     - detailed route; closure ECO stopped with 44 routing violations
     - +9.5 (before the ECO)
     -
     - not judged
     - 0
     - 44 (ECO)
     - die 23,788 (1.798:1)
   * - rel17-s9 (release 1.4 at e6405ab, make signoff)
     - 9
     - GDS, ECO with nothing to repair, own checks, whole sign-off (FAIL only on a stale pending row; PASS and ``--release`` PASS on the same database at ce7723b)
     - +24.8
     - 0
     - +27.7 (FF +5.5 in both modes)
     - 0
     - 0
     - die 23,788 (1.798:1)
   * - rel18-s9 (release 1.4 at ce7723b, make signoff)
     - 9
     - GDS, ECO with nothing to repair, own checks, whole sign-off PASS, ``--release`` PASS; the layout of rel17-s9
     - +24.8
     - 0
     - +27.7 (FF +5.5 in both modes)
     - 0
     - 0
     - die 23,788 (1.798:1)
