Run rel-s9: make signoff from a clean checkout
=============================================

Run rel-s9 is ``make signoff NUM_CORES=8`` in a clean clone at commit
43be18c, with an empty build folder. It rebuilt ``pws`` from the RTL to the
ECO's GDS in 1 h 51 min and ran the own checks of ``make final-checks`` until
the bus plan, which stopped it. The bus plan's script was fixed (8edf710),
and the rest of the final checks and the whole sign-off were then run on the
database of this run, as listed below. No other file of the flow changed
between 43be18c and those runs. This is the database of release 1.0.

.. image:: rel-s9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 48,564 cells (``SLOTS`` = 9)
   * - floorplan
     - die 206.82 x 115.02 um, core 202.50 x 110.70 um, SRAM grid with M5 straps at 2.16 um
   * - global placement
     - 5 min 28 s
   * - clock tree
     - 8 min 10 s; 39 leaves over 25 um cut, 40 leaf buffers added; SRAM leads 53 to 91 ps at FF
   * - global route
     - no overflow; passes as in run grt-s9: SS setup -2.2 ps, FF hold +10.3 ps, 0 slew violations
   * - detailed route
     - 54 min 25 s at 8 threads, 0 violations
   * - ECO, hold at FF
     - +7.7 ps, nothing to repair
   * - ECO, hold at SS
     - +19.9 ps, nothing to repair
   * - ECO, setup at SS
     - -21.5 ps; 11 buffers for the slew margin, 15 Vt swaps, one leaf cut; 69 nets routed again in 12 min 38 s, 0 violations; +0.3 ps after

Own checks on the final database
--------------------------------

Run by ``make signoff`` at 43be18c:

* ``check-xstate``: no unknown output in 1,200 samples over 600 cycles
* ``check-vt``: 3,948 of 58,079 cells SLVT (6.80%, limit 28%)
* ``check-latency`` on the RTL: closing stamp to first beat 9 (11), stamp to
  ready queue 5 (6), grant to first beat 3 (5), credit to first beat 5 (6),
  completion to fence 4 (5)
* ``check-latency-netlist`` on ``6_final.v``: 9, 5 and 4, bench passes
* ``check-scan`` on ``6_final.v``: 12 chains shifted 1,338 cycles at 10 ns
  with no wrong bit
* ``bus-plan``: stopped with ``BUS FAIL: net _05282_ has no routed connection
  from g_lane[0].u_staging_lane.read_data[54]$_DFF_P_/QN to wire15299/A``

The ECO's router had passed that net through the SI pin of another of its
loads, and the script's wire graph did not join nodes through a pin. After
the fix, on the same database: ``bus-plan`` passes (every segment meets
setup, +12.5 ps the least at SS) and ``bus-plan-bad`` still fails on each of
its cases; ``clock-report`` at SS, FF and TT; ``views`` and ``check-pins``
pass (569 south pins in the interface's order on M5 and M7, 136 west pins on
M4 and M6).

``make clock-report`` (SPEF of the run):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean insertion over 7,928 registers (ps)
     - 419.4
     - 324.0
     - 271.3
   * - earliest to latest (ps)
     - 365.1 to 502.6
     - 275.4 to 401.2
     - 225.6 to 345.2
   * - stamp port registers from the mean (ps)
     - +23.4 to +62.0
     - +19.2 to +55.6
     - +16.8 to +52.3
   * - disp port registers from the mean (ps)
     - +3.1 to +82.5
     - +0.9 to +76.6
     - -0.3 to +73.5
   * - cmp, fence, rst port registers (ps)
     - +25.6 to +45.1
     - +20.3 to +41.0
     - +17.2 to +38.8
   * - SRAM leads over their drivers (ps)
     - 78.7 to 137.8
     - 60.3 to 96.4
     - 47.9 to 78.7
   * - worst clock pin slew (ps)
     - 49.3
     - 46.6
     - 46.7

Sign-off
--------

``signoff run signoff/pws.toml --record`` at 3748b9c (pending list with the
port-register row only)::

   SIGNOFF FAIL pws (not signed off): 26 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - final-s9
     - rel-s9
   * - setup at SS, func
     - +5.9 ps
     - +0.3 ps
   * - hold at FF, func and shift
     - -6.0 ps (2 endpoints)
     - -20.0 ps (2 endpoints)
   * - data slew at SS
     - 338 ps on 5 pins
     - pass
   * - clock pin slew at TT
     - 101.7 ps
     - 46.6 ps
   * - static IR drop
     - VDD 3.17%, VSS 3.03%
     - VDD 2.03%, VSS 2.14%
   * - port registers from the mean
     - 58.6 ps at SS
     - 77.0 ps at SS, 71.2 at TT, 67.9 at FF
   * - power (workload, TT)
     - 188.1 mW
     - 188.5 mW
   * - cell area
     - 7,411.6 um2
     - 7,874.0 um2
   * - DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants
     - pass
     - pass

The hold misses are two scan hops from the crossbar's pack registers, on the
gated ``pack_clk`` branch, into ``u_event_counters.errors_q[0]/SI`` and
``u_arbiter.disp_valid/SI``. Before the ECO's setup pass the first had
+40.6 ps: its path held an HB4xp67 cell driving five loads at 108.7 ps of
slew, which the pass resized to BUFx2 for the 20% slew margin, and nothing
repaired hold after it. The ECO now repairs setup first and hold last, and no
longer cuts clock leaves (Makefile, ``flow/eco.tcl``); run eco2-s9 applies
that order to this database.

``signoff run signoff/pws.toml --release`` at 1c72fb6, with both misses in
``signoff/pending``::

   SIGNOFF FAIL pws (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars fail every open item, so slack and clocks fail there, and
record passes against the figures written at 3748b9c.

ECO order (run eco2-s9)
-----------------------

``make eco`` with the new order (setup at SS, hold at SS, hold at FF) was run
on the final database of rel-s9 (``ECO_INPUT``), in a work folder of its own:

.. list-table::
   :header-rows: 1

   * - pass
     - before
     - action
   * - setup at SS
     - +0.3 ps, no slew or capacitance violation
     - none
   * - hold at SS
     - +16.1 ps
     - none
   * - hold at FF
     - -20.0 ps
     - 7 cells changed, 14 nets routed again, 0 violations; +10.0 ps after

``signoff run --only slack,drc,routing`` on its GDS and database: every
timing item passes at SS, TT and FF in both modes (hold +10.0 ps at FF,
setup +0.3 ps at SS); the slack check itself fails only on the pending row
that no longer has a miss under it. drc and routing pass (3 of 3 and 5 of 5
items).
This database is not the release, because it does not come from one
``make signoff`` run.
