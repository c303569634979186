Run ports5-s9: the register tree against the gated branches
============================================================

This is the fifth attempt at the port registers, which in run rel-s9 lay
+5.2 to +77.0 ps from the mean arrival at SS after routing (16 of 588 over
the 55.6 ps limit). The four earlier attempts moved single leaves or cut
single nets (``runs/ports-s9.rst``). This one starts from the group.

Cause
-----

On the clock tree database of rel-s9 (``4_cts.odb``, SS, placement
parasitics, each register midway between its earliest and latest arrival)
the registers were grouped by the clock gate above them. All 572 port
registers on ``clk`` hang on the ungated register tree, and none is behind a
gate.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean from the mean of all (ps)
   * - ungated register tree
     - 3,302 (572 port registers)
     - +46.1 (port registers +23.9 to +70.0)
   * - behind the 15 gates of ``clk``
     - 4,516
     - -19.5 to -54.6, by gate

The port registers were therefore late because their whole tree was late.
In the same session, the 21 SRAM taps were disconnected from the tree, and
the ungated tree's mean fell from 450.3 to 371.9 ps. The flow's own log of
the tree stage shows the gated branches within -11.9 and +12.8 ps of the
ungated tree before the taps are hung on it. The taps had climbed 77 levels
in all, and each one's wire from the tapped net to the SRAM, tens of
microns, loaded the upper nets of the ungated tree and nothing else.

Fix
---

* Each SRAM tap takes its clock through a feed buffer that stands beside
  the driver of the tapped net, so the tree net carries a short branch and
  one input (``flow/sram_clock.tcl``). The climb moves the feed.
* Each of the 15 gates of ``clk`` (the divider's is left as built) takes
  delay buffers on its clock input until its registers arrive a set lag
  after the ungated tree at SS (``flow/gate_balance.tcl``). BUFx24 gives
  about 24 ps a step and BUFx4f about 16.
* ``make clock-report`` now takes each register midway between its earliest
  and latest arrival, leaves the SRAMs, the clock gates and the registers of
  ``ctl_clk`` out, and fails when its mean differs from
  ``mean_clock_arrival``'s by more than 0.1 ps. It first counted the 110
  registers of ``ctl_clk`` too, which ``all_registers -clock clk`` returns,
  and it failed on the global-route database of rel11-s9 with 428.4 against
  428.1 ps. With them left out, the means agree at SS, FF and TT on the
  databases of rel-s9 and rel11-s9. ``CLOCK_GRT=1`` reads global routes.

Results
-------

Two rebuilds from the placement of rel-s9, through the clock tree, global
route and the four repair passes, differing only in the gated branches'
target: 12 ps ahead of the ungated tree (2 delay buffers inserted) and level
with it (5 buffers). Port registers from the mean at SS:

.. list-table::
   :header-rows: 1

   * - database
     - rel-s9
     - ports5-s9, 12 ps ahead
     - ports5-s9, level
   * - clock tree, placement parasitics
     - +23.9 to +70.0
     - -8.3 to +37.8
     - -9.8 to +36.3
   * - global route, after repair
     - not measured
     - -17.4 to +55.8 (FF -14.3 to +52.3)
     - -19.8 to +38.3 (FF -16.1 to +35.4)
   * - routed and extracted
     - +5.2 to +77.0
     - not routed
     - not routed

At global route the late end in the first build is ``u_arbiter.disp_data[32]``
and its neighbours near (100, 60) um, on two leaves of the branch buffer
``clkbuf_4_6_0_clk_regs`` at (79, 78) um, the same registers as in rel-s9.
The second build has the same tree above them and did not have them late,
so that end moves by about 20 ps with the routes of one branch.

Timing at global route (``5_1_grt_*`` logs):

.. list-table::
   :header-rows: 1

   * - figure
     - rel-s9
     - 12 ps ahead
     - level
   * - hold at FF before repair
     - -103.4 ps
     - -31.5 ps
     - -29.4 ps
   * - setup at SS after the slow pass
     - -2.2 ps (404 cells changed)
     - +0.7 ps (84 cells)
     - -3.2 ps (189 cells)
   * - setup at SS after the margin pass, func
     - -2.2 ps
     - -1.3 ps
     - -4.8 ps

The tree with balanced branches needs far less hold repair, and setup is as
before. The whole runs that followed (rel11-s9, and rel12-s9 for release
1.1) set the gated branches 20 ps after the ungated tree, which was to move
the mean about 12 ps later, since the gated registers are 58% of the total.
At global route the mean moved more than that, and the port registers came
out early rather than late:

.. list-table::
   :header-rows: 1

   * - global route, after repair
     - rel-s9
     - rel11-s9 and rel12-s9, 20 ps lag
   * - SS
     - +9.1 to +97.2
     - -45.2 to +23.2
   * - TT
     - not measured
     - -39.2 to +25.4
   * - FF
     - +3.6 to +83.0
     - -35.3 to +27.2

In rel-s9 the port registers lay +9.1 to +97.2 ps at global route and +5.2
to +77.0 once routed and extracted, so extraction took about a fifth off
their offsets from the mean. Routed and extracted, rel12-s9 put them at
-36.6 to +27.3 ps at SS, and the sign-off at 36.6 ps at SS, 31.7 at TT and
30.9 at FF from the mean (``runs/rel12-s9.rst``).

Not checked
-----------

Neither build was routed. In the level build the lane 3 staging SRAMs of
cores 2 and 3 led their drivers by only 8.5 and -0.8 ps at FF at global
route, against 50 at the tree, and hold repair covered those inputs with
delay cells. The cause was not traced.
