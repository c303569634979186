Clock tree at SLOTS = 9, outline 1.8:1
======================================

Three clock tree builds were run on the same placement, made with the RTL
and scripts of this commit from ``make synth floorplan place`` at
``NUM_CORES=8`` (core 202.50 x 110.70 um at 52.0%, die 206.82 x 115.02 um,
1.798:1). They differ only in how the SRAM clock pins are fed once the tree
builder has made the register tree, and in the hold exceptions of the repair
that follows (``flow/post_cts.tcl``). The figures are one-corner sessions on
the ``func`` constraints with placement parasitics, from ``make clock-report``
and ``report_checks``.

Builds
------

*Branch from the port, three levels.* The SRAMs hung on a branch of their own
from the port: a root buffer, ten group buffers and one buffer beside each
SRAM. Before any adjustment the SRAMs led their earliest drivers by -8 to 87
ps at FF and 45 to 147 ps at SS::

   pws clock: branch as built leads by -8 to 87 ps at the fast corner
   pws clock: branch as built leads by 45 to 147 ps at the slow corner
   pws clock: SRAM branch of 10 group buffers and 21 SRAM buffers with 89 trim buffers, 7 delay buffers ahead of the tree

The branch's long wires from one root to ten groups spread the SRAMs' arrival
by about 95 ps at FF, so the least lead set seven delay buffers ahead of the
whole register tree, and 89 trim buffers then took the rest back. The tree's
insertion grew by the seven buffers. This build also narrowed the flow's hold
exception into ``ctl_clk`` to paths from registers. With both corners loaded
the repair then saw up to 210 ps of hold misses on paths that end at
``ctl_clk`` flops and ``ctl_`` outputs, worked 3,100 iterations, grew the
area by 2.6% and still ended at -146 ps.

*Taps on the register tree.* Each SRAM's buffer takes its clock from the
register tree at the nearest net two buffer levels above the flops, and moves
one level up while its lead at FF is below 50 ps (87 moves in all). Trim
buffers then bring the leads at FF down to 50 to 65 ps (36 buffers). No delay
buffer goes ahead of the tree::

   pws clock: SRAM taps lead by 49 to 100 ps at the fast corner before trimming
   pws clock: SRAM taps lead by 89 to 185 ps at the slow corner before trimming
   pws clock: 21 SRAM buffers on the register tree, 87 moves up a level, 36 trim buffers

The hold exception went back to every path into ``ctl_clk`` and to the ports
on ``ctl_clk_out``, whose hold the ECO repairs in one-corner sessions.

.. list-table:: Clock figures after the tree
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - route-s9 (delays ahead of the tree)
     - taps on the tree, SS
     - taps on the tree, FF
   * - register insertion, mean (ps)
     - 535 (SS)
     - 472
     - 308
   * - registers, earliest to latest (ps)
     - 490 to 576 (SS)
     - 424 to 515
     - 273 to 342
   * - SRAM lead over its earliest driver (ps)
     - 114 to 201 (SS), 61 to 112 (FF)
     - 84 to 140
     - 49 to 65
   * - port registers, furthest from the mean of all registers (ps)
     - 27 (SS)
     - 43
     - 34
   * - worst clock pin slew (ps)
     - 53
     - 53
     - 48

The insertion is 63 ps shorter at SS than with the delays ahead of the tree,
and the SRAM lead at FF now sits at the 45 to 55 ps that the plan asks for.
The lead at SS, 84 to 140 ps, is above the plan's 80 ps, because the tree's
levels above a tap take about twice as long at SS as at FF, and a tap can
only move by whole levels.

Open after the tree
-------------------

* Port registers: 237 of the 681 port registers arrive more than 30 ps after
  the mean of all registers at SS (the latest 43 ps, ``u_stamp_in.input_quad``
  and ``u_arbiter.disp_data``), and the earliest 8 ps before it, so the port
  registers sit late as a group.
* Setup at SS: -28.0 ps on ``u_lane_xbar.lane_data[245]``, the crossbar path
  that had +2.5 ps in run *route-s9*.
* Hold at FF: -69.3 ps from ``rst_n`` into the core reset sampler, whose flop
  is clocked 62 ps after the reference of the input delays.

Both timing misses are left to the repair at global route and to the ECO,
whose sessions load one corner each.
