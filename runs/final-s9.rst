First full pass at SLOTS = 9
============================

The frozen RTL (commit aab8645) was taken from synthesis to GDS with the
project's Makefile in one work folder: ``make synth floorplan place`` at
``NUM_CORES=8``, the clock tree of build *taps on the register tree* in
*tree-s9*, then ``make route`` at ``NUM_CORES=12`` and the stock ``finish``.
The scripts were those of commit e14eaa0 with one difference: the setup
repair at global route and after the tree still ran with ``scan_en`` and
``test_mode`` free. The whole sign-off then ran on the final database with
``signoff run signoff/pws.toml -D variant=base``, and the own checks on the
same database.

.. image:: final-s9.png
   :width: 600

The routed layout, signal layers M2 to M7 (``scripts/gds_picture.py``).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - time
     - result
   * - synthesis
     - 1.8 min
     - 48,564 cells with the macros, 7,928 flops
   * - floorplan
     - 0.4 min
     - core 202.50 x 110.70 um at 52.0%, die 206.82 x 115.02 um (1.798:1, 23,788 um2)
   * - global placement
     - 4.1 min
     - check_floorplan passes (52.9% placed)
   * - clock tree and repair
     - 12.8 min
     - insertion 472 ps at SS, SRAM leads 49 to 65 ps at FF
   * - global route
     - 3.9 min
     - no overflow on M2 to M7, 524,744 um
   * - repair at global route, fast then slow
     - about 8 min
     - 628 and 481 cells changed, hold +10.0 ps at FF, setup -81.0 ps at SS with scan free
   * - detailed route
     - 45.5 min
     - 0 violations after the stubborn-tile passes (18,064 after the first)
   * - final report and GDS
     - about 4 min
     - 425,009 um of wire, 593,071 vias

The repair at global route reported -81.0 ps at SS because it timed the scan
enable and the test-mode reset bypass at the functional period. The
functional constraints on the same database read +3.8 ps, and the routed
design +5.9 ps. The scripts now hold ``scan_en`` and ``test_mode`` in every
setup repair, which a later clean build reached as +0.3 ps at global route.

Sign-off
--------

The verdict was SIGNOFF FAIL. Every check that failed outright did so only on
a row of ``signoff/pending`` that no longer failed (antenna, placement,
structure, grid, lvs, parasitics, corners, crossings, equiv, macros, routing,
power, gatesim, drc, rtl), and the list was rewritten from this run. Checks
with a real miss::

   fail hold/func/FF: -0.005963 ns (at least 0), rst_n to u_clock_div.u_core_reset_sync.stage1_n$_DFF_P_/D; 2 of 17352 endpoints miss
   fail slew/func/SS: 5 pins over; worst _59942_/A1 0.3382 ns (at most 0.32), _57526_/B1 0.3329 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.058572 ns (at most 0.05555), u_arbiter.disp_data[43]$_DFF_P_/CLK at 0.4709, mean 0.4124; 3 of 591 port registers over
   fail slew/func/TT: 101.73 ps (at most 60), u_resident.g_slot[9].draw_q[11]$_DFFE_PP_/CLK; 16 of 7928 pins over
   fail drop/VDD: 3.1744 % (at most 3), 22.2 mV at g_core[0].u_warp_table.u_sram.u_macro (63.148, 33.168)
   fail drop/VSS: 3.0344 % (at most 3), 21.2 mV at g_core[0].u_warp_table.u_sram.u_macro (63.148, 33.168)

Passed without a miss: lock, size, design, bench (12 runs), coverage (lines
100%, branches 99.6%), mutants (96.7%, control 95%), gate-level simulation on
the synthesized and final netlists from three random and the all-ones
power-up states, equivalence, DRC (no class beyond the stock block's 33,029
markers) and LVS, antenna, routing, the constraints and exceptions, and the
outline goals.

.. list-table:: Worst paths
   :header-rows: 1
   :widths: 16 54 15 15

   * - check
     - path
     - SS (ps)
     - FF (ps)
   * - setup, func
     - ``u_resident.pack_slot_onehot[34]`` to ``u_lane_xbar.lane_data[245]``
     - +5.9
     -
   * - setup, func
     - ``cmp_valid`` to its input register
     -
     - +280.2
   * - hold, func
     - ``u_stamp_in.buffer_tile[0]``, the worst at SS
     - +14.2
     -
   * - hold, func and shift
     - ``rst_n`` to ``u_clock_div.u_core_reset_sync.stage1_n``
     -
     - -6.0
   * - hold, shift
     - ``u_lane_xbar.pack_quad[6]`` to ``u_stamp_in.buffer_quad[558]``
     -
     - -4.0

A second whole run on the same database, after the pending list was
rewritten, gave::

   SIGNOFF FAIL pws (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

It was run with ``--record``, which wrote ``runs/signoff.csv``. The record
check then failed only on its own pending row, which that file answers, and
the row is removed. The figures of the four open checks are those above.

Clock figures from ``make clock-report`` on the final database with its SPEF:
insertion 443.5 ps at SS and 290.6 ps at FF (mean over the 7,928 registers),
SRAM leads 82.4 to 149.1 ps at SS and 47.2 to 78.7 ps at FF.

Own checks on the final database: ``make check-vt`` passes (4,422 of 53,518
cells SLVT, 8.26%), ``make check-scan`` on ``6_final.v`` shifts all 12 chains
through 1,338 cycles at 10 ns with no wrong bit.

Causes
------

* Hold at FF. ``rst_n`` drives the core reset sampler and, through its input
  buffer, the test-mode reset bypass. The sampler's flop is clocked 62 ps
  after the reference of the input delays, and the repair at global route,
  with its own parasitics, saw the path met. The ECO puts delay cells in front
  of such endpoints.
* Clock pin slew. Two leaf nets behind the field and count clock gates of
  ``pws_resident`` reach 102 ps at TT with 20 and 11 flops over 37 and 34 um.
  The ECO's setup pass cuts and moves stretched leaves again.
* Port registers. The port registers of the dispatch bus sit late as a group,
  up to 58.6 ps after the mean. The tree builder balances them with the rest
  of the register tree, not to the mean.
* IR drop. The drop peaks at the warp table of core 0, where the SRAM's own M4
  rails reach the M5 straps. The check counts 167.6 mW in the SRAMs, the
  specification's 3 mW each added to 104.6 mW that their Liberty gives at the
  workload's activity.

ECO
---

``make eco`` then ran on the final database with ``NUM_CORES=10``. Its first
pass, hold at FF in a session with that corner alone, read -12.8 ps on the
flow's constraints, added and resized 149 cells and repaired hold to +7.0 ps.
Its detailed routing stopped once with DRT-1231 at
``u_arbiter.disp_data[92]/D`` and ran again after the script removed that
net's wires, but the second run ended after 64 iterations with 161
violations::

   [INFO DRT-0199]   Number of violations = 161.
   [INFO DRT-0198] Complete detail routing.

159 of them are M1 and M2 spacing between the outputs of clock gates (the
field and count gates of ``pws_resident``, ``u_stamp_in.buffer_clk``,
``u_lane_xbar.pack_clk``) and VSS, and 2 are shorts. The second pass found
no hold miss at SS, and the third, setup at SS, found -2.1 ps and the five
slew misses and changed 6 cells. Its routing was stopped, since the database
it starts from is not clean, and the ECO's database is not used. The final
database of this run is the one before the ECO. A comparison of the two databases shows
149 new HB4xp67 delay cells and no moved or resized cell, so the script
marked only the 298 nets of the new cells. The violations lie on clock gate
output nets, which it did not mark, so the router changed wires it was not
asked to route. The pass was run once more with the delay cells barred, so that
hold repair used BUFx2 (151 cells). Its routing went the same way: the
first attempt fell from 401 to 192 violations in two iterations and stopped
with DRT-1231 at ``u_arbiter.disp_data[92]/D``, and the second attempt, after
the script removed the wires of ``g_lane[1].u_staging_lane.read_data[28]``,
stayed at 197 violations and was stopped. The delay cells are therefore not
the cause. In both runs the router was converging until DRT-1231, and the
attempt that follows it does not converge, so the retry after DRT-1231 is
what the next run must change, for example by removing the wires of every
marked net and keeping the global routes, as the tool notes describe.

Hand-off on this database: ``make views`` wrote the GDS, the LEF abstract
(CLASS BLOCK, SIZE 206.82 BY 115.02, 705 signal pins and the two supplies),
Liberty at SS and FF, the netlist, SPEF and the SDC of each mode in about 3
minutes, and ``make check-pins`` passed on the LEF (569 south pins in the
interface's order on M5 and M7, 136 west pins on M4 and M6, none north or
east). ``make bus-plan`` wrote ``doc/bus_plan.rst`` from this database and its
SPEF: every segment meets setup at both corners, the stamp path by +5.9 ps at
SS, and the latencies hold with the planned stations.

Not run on this database: the latency check on the final netlist, which runs
on the RTL only.
