Run rel13-s9: make signoff with the shift hold basis and the setup margins
==========================================================================

Run rel13-s9 is ``make signoff`` (8 threads, the Makefile's count) in a clean
clone at commit 5ba2f0e, with an empty build folder. It rebuilt ``pws`` from
the RTL to the ECO's GDS in 1 h 02 min, ran every own check of ``make
final-checks`` and then the sign-off, without a stop, in 1 h 30 min in all.
Its flow differs from rel12-s9's in the repair sessions only: they read the
``shift`` hold basis of the control inputs (``flow/shift_hold.sdc``), and
setup is repaired to 25 ps at global route and in the ECO (run
*margin-s9*). Its own sign-off step gave SIGNOFF PASS. This is the database
of release 1.2.

.. image:: rel13-s9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 48,564 cells (``SLOTS`` = 9), 1 min 19 s
   * - global placement
     - 3 min 18 s
   * - clock tree
     - 4 min 48 s; 39 leaves over 25 um cut; 15 delay buffers ahead of 15 gates; 21 SRAM feeds, 77 moves up a level, 9 trim buffers (as rel12-s9)
   * - global route
     - 3 min 19 s, no overflow
   * - repair at global route
     - fast pass 1,009 cells changed; slow pass setup at SS +25.7 ps (220 cells changed); margin pass 3,345 delay cells; setup at SS +23.7 ps in the last report
   * - detailed route
     - 34 min 55 s, 0 violations
   * - ECO
     - setup at SS +15.0 ps, hold +23.6 ps at SS and +0.6 ps at FF on the flow's constraints with the ``shift`` basis; nothing to repair in any pass

Detailed routing took 8.7 ps of setup at SS (rel12-s9: 13.5 ps), so the ECO
had nothing to repair and its database is the routed one.

Own checks on the final database
--------------------------------

Run by ``make signoff``:

* ``check-xstate``: no unknown output in 1,200 samples over 600 cycles
* ``check-vt``: 3,906 of 57,001 cells SLVT (6.85%, limit 28%)
* ``check-latency`` on the RTL and ``check-latency-netlist`` on
  ``6_final.v``: every latency within its limit, bench passes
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
     - 390.5
     - 301.6
     - 252.4
   * - earliest to latest (ps)
     - 355.1 to 454.1
     - 270.9 to 358.4
     - 223.1 to 305.4
   * - worst port register from the mean (ps)
     - 35.4
     - 30.7
     - 31.1
   * - SRAM leads over their drivers (ps)
     - 49.9 to 102.5
     - 26.6 to 76.3
     - 11.1 to 62.4
   * - worst clock pin slew (ps)
     - 50.8
     - 48.5
     - 48.9

The least leads at FF are again the lane 3 staging SRAMs of cores 2 and 3
(12.4 and 11.1 ps), for the cause traced in run *margin-s9*.

Sign-off
--------

The sign-off step of ``make signoff`` read the empty pending list and the
record of its checkout (rel12-s9's figures)::

   SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_stamps_per_cycle=1 bench_beats_per_cycle=1 synth_cells=48564 die_area_um2=23788 core_area_um2=22417 cell_area_um2=7772.9 wire_length_um=4.2948e+05 power_mw=188.71 period_ns=1.111 setup_slack_ns=0.015036 hold_slack_ns=0.000563 timed_endpoints=35378 exceptions=4 excepted_endpoints=0 die_aspect=1.7981

.. list-table::
   :header-rows: 1

   * - check
     - rel12-s9
     - rel13-s9
   * - setup at SS, func
     - +0.015 ps
     - +15.0 ps
   * - hold, func
     - SS +31.8 ps, TT +18.6 ps, FF +1.4 ps
     - SS +31.1 ps, TT +17.8 ps, FF +0.6 ps
   * - hold, shift
     - SS +14.7 ps, TT -1.1 ps, FF -8.8 ps
     - SS +31.1 ps, TT +17.8 ps, FF +0.6 ps
   * - port registers from the mean (588)
     - 36.6 ps at SS, 31.7 at TT, 30.9 at FF
     - 35.4 ps at SS, 30.7 at TT, 31.1 at FF
   * - clock pin slew at TT
     - 49.2 ps
     - 48.5 ps
   * - static IR drop
     - VDD 2.03%, VSS 2.14%
     - VDD 2.03%, VSS 2.14%
   * - power (workload, TT)
     - 188.7 mW
     - 188.7 mW
   * - cell area
     - 7,770.0 um2
     - 7,772.9 um2
   * - DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants
     - pass
     - pass

In ``shift`` the worst hold is now the functional path of ``func``
(``u_lane_xbar.pack_quad[203]`` into ``lane_data[139]``, +0.6 ps at FF), and
the control inputs lie above it. In ``func`` their setup at SS is +369.6 ps
(into ``u_ctl.ctl_rdata[1]``), against +370.8 ps in rel12-s9, read with
``report_checks -from`` the ``ctl_*`` inputs in an openroad session of one
corner on each final database.

The worst setup paths at SS run into the slot counters and flags of
``u_resident``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
   * - ``decide_same_tile``
     - ``g_slot[10].count_q[5]``
     - +15.0
   * - ``u_completion.decrement_slot[1]``
     - ``g_slot[11].zero_q``
     - +19.2
   * - ``u_completion.decrement_slot[1]``
     - ``g_slot[11].pending_q``
     - +21.2
   * - ``g_slot[13].valid_q``
     - ``g_slot[2].near_full_q``
     - +26.7

These are the update of each slot's in-flight count by a stamp's increment
and a completion's decrement in one cycle. On the worst path the data take
1,026 ps from the clock pin through 17 cells, two of them wire buffers on the
run to slot 10, and the capture flop, behind its count gate, is clocked
18 ps before the launch flop at SS (latest launch 402.5 ps, earliest capture
384.2 ps, with 7.4 ps of common path). The hold cell of rel12-s9's worst path
(``decide_tile[2]`` into ``g_slot[24].tile_q[0]``) is still in place, and the
margin at global route was made up around it.

``signoff run signoff/pws.toml --record`` on this database at 5ba2f0e
renewed ``runs/signoff.csv``::

   SIGNOFF PASS pws: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/pws.toml --release`` on this database at df1e424, with
the renewed record and an empty pending list::

   SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

No own check was written for the ``shift`` basis of the flow: the sign-off's
``shift`` mode is the judge. The new setup margins were not tried at other
thread counts.
