Run rel12-s9: make signoff with the balanced tree
=================================================

Run rel12-s9 is ``make signoff`` (8 threads, the Makefile's count) in a clean
clone at commit 7c8cd5b, with an empty build folder. It rebuilt ``pws`` from
the RTL to the ECO's GDS in 1 h 41 min, ran every own check of ``make
final-checks`` and then the sign-off, without a stop. Up to the ECO it
repeats run rel11-s9 figure for figure, since only the names of the SRAM feed
nets changed in the flow. This is the database of release 1.1.

.. image:: rel12-s9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 48,564 cells (``SLOTS`` = 9)
   * - global placement
     - 3 min 57 s
   * - clock tree
     - 6 min 31 s; 39 leaves over 25 um cut; 15 delay buffers ahead of 15 gates; 21 SRAM feeds, 77 moves up a level, 9 trim buffers
   * - global route
     - 4 min 42 s, no overflow; SS setup +0.8 ps in func, FF hold +10.1 ps after the margin pass
   * - detailed route
     - 46 min 42 s, 0 violations
   * - ECO, setup at SS
     - -12.7 ps; 18 cells changed, 47 nets routed again, 0 violations; 0.0 ps after
   * - ECO, hold at SS and FF
     - +22.7 ps and +1.4 ps, nothing to repair

Own checks on the final database
--------------------------------

Run by ``make signoff``:

* ``check-xstate``: no unknown output in 1,200 samples over 600 cycles
* ``check-vt``: 3,897 of 56,979 cells SLVT (6.84%, limit 28%)
* ``check-latency`` on the RTL: closing stamp to first beat 9 (11), stamp to
  ready queue 5 (6), grant to first beat 3 (5), credit to first beat 5 (6),
  completion to fence 4 (5)
* ``check-latency-netlist`` on ``6_final.v``: 9, 5 and 4, bench passes
* ``check-scan`` on ``6_final.v``: 12 chains shifted 1,338 cycles at 10 ns
  with no wrong bit
* ``bus-plan``: 6,066 capture pins in 14 segments, written to
  ``doc/bus_plan.rst``
* ``clock-report`` at SS, FF and TT (below), ``views`` and ``check-pins``
  (569 south pins in the interface's order on M5 and M7, 136 west pins on M4
  and M6)

``make clock-report`` (SPEF of the run); its mean agrees with
``mean_clock_arrival`` at each corner:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean latency over 7,818 registers (ps)
     - 390.6
     - 301.6
     - 252.4
   * - earliest to latest (ps)
     - 354.0 to 452.6
     - 269.9 to 357.0
     - 222.7 to 303.9
   * - stamp port registers from the mean (ps)
     - -14.9 to +20.4
     - -11.9 to +21.3
     - -9.9 to +22.3
   * - disp port registers from the mean (ps)
     - -36.6 to +27.3
     - -31.7 to +29.4
     - -28.6 to +30.9
   * - cmp, fence, rst port registers (ps)
     - -12.9 to +3.0
     - -11.3 to +6.3
     - -10.0 to +8.6
   * - SRAM leads over their drivers (ps)
     - 48.6 to 102.1
     -
     - 10.5 to 63.8
   * - worst clock pin slew (ps)
     - 51.5
     -
     - 49.5

Sign-off
--------

The sign-off step of ``make signoff`` read the pending list and record of
its checkout (7c8cd5b)::

   SIGNOFF FAIL pws (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Slack failed on hold in ``shift`` (below), and clocks only on the pending
row of the port registers, under which nothing failed any more. Record
passed against the figures of rel-s9.

``signoff run signoff/pws.toml --record`` at 241d75e, on this database, with
an empty pending list::

   SIGNOFF FAIL pws (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - rel-s9
     - rel12-s9
   * - setup at SS, func
     - +0.3 ps
     - +0.015 ps
   * - hold, func
     - SS +16.1 ps, FF -20.0 ps (2 endpoints)
     - SS +31.8 ps, TT +18.6 ps, FF +1.4 ps
   * - hold, shift
     - FF -20.0 ps (2 endpoints)
     - SS +14.7 ps, TT -1.1 ps (1 endpoint), FF -8.8 ps (3 endpoints)
   * - port registers from the mean (588)
     - 77.0 ps at SS, 71.2 at TT, 67.9 at FF
     - 36.6 ps at SS, 31.7 at TT, 30.9 at FF
   * - clock pin slew at TT
     - 46.6 ps
     - 49.2 ps
   * - static IR drop
     - VDD 2.03%, VSS 2.14%
     - VDD 2.03%, VSS 2.14%
   * - power (workload, TT)
     - 188.5 mW
     - 188.7 mW
   * - cell area
     - 7,874.0 um2
     - 7,770.0 um2
   * - DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants
     - pass
     - pass

The worst setup path runs from ``u_resident.decide_tile[2]`` into
``u_resident.g_slot[24].tile_q[0]``, from the decision stage into a slot's
tile register behind its field gate. The worst output path is
``disp_data[42]`` with 226 ps to spare at SS.

The hold miss is in ``shift`` only: ``ctl_awaddr[9]`` into
``u_ctl.map_wr_word[7]/D`` and two neighbours. In ``shift`` the control
inputs are timed against ``clk`` from the register nearest the mean (at
233 ps at FF), while ``u_ctl.map_wr_word[7]`` is clocked through the
divider's gate at 285 ps. The flow's constraints time these inputs only
against ``ctl_clk_out``, as in ``func``, so neither the repair at global
route nor the ECO saw the miss. It is listed in ``signoff/pending``.

``signoff run signoff/pws.toml --release`` at 80cb336, with that row in
``signoff/pending``::

   SIGNOFF FAIL pws (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars fail every open item, so slack fails there, and record
passes against the figures written at 241d75e.

Not run
-------

No attempt was made on the ``shift`` hold miss within this run. The SRAM
leads at TT were not tabled.
