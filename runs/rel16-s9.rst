Run rel16-s9: make signoff of the mended RTL, stopped in the closure ECO
=======================================================================

Run rel16-s9 is ``make signoff`` (8 threads) in a clean clone of commit
733eb36. It stopped after 1 h 13 min (4,388 s) in the setup pass of the
closure ECO, so no own check and no sign-off ran on it.

A first attempt at 118bef1 stopped in the clock tree stage (552 s): an SRAM
whose lead stayed under 50 ps at FF took its feed up to the clk port's own
net, where no buffer stands, and ``sram_clock.tcl`` failed with ``pws clock:
clk has no driver``. Commit 733eb36 stops the climb one level below. A change
that took back any climb that lowered the lead was tried on that attempt's
placement and gave the same leads (lane 3 from -9 to 26 ps at FF), so it was
not kept.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - SRAM taps lead by -5 to 83 ps at FF and 26 to 130 ps at SS before trimming, 91 moves up a level; the lane 2 and 3 staging SRAMs lead by less than 50 ps
   * - repair at global route
     - fast pass hold -31.8 to +10.0 ps (680 cells changed); slow pass 96 scan enable nets split behind 199 buffers, setup at SS +26.9 ps (353 cells changed); margin pass 3,708 delay cells
   * - detailed route
     - 0 violations
   * - ECO, setup pass
     - setup at SS +9.5 ps with 2 slew violations; 7 cells changed, 15 nets routed again; stopped

The ECO's log::

   pws eco: slow corner, setup 9.5 ps, 2 slew and 0 capacitance violations
   pws eco: 7 cells changed or moved, 15 nets to route again
   pws eco: scan_enable_split_1614635 is routed again for DRT-1231 at g_lane\[1\].u_staging_lane.read_data\[26\]$_DFF_P_/SE
   Error: eco.tcl, 192 pws eco: detailed routing left 44 violations

In the func view at FF the global route met setup by +304 ps; the -38.1 ps of
the flow's own FF session is a path with ``test_mode`` free.

Diagnosis
---------

The database was read again after the run, in sessions of its own at e6405ab
(the routed database of rel16-s9 and the ECO's log and DRC report).

The setup pass was entered for two slew violations, and setup itself was met
(+9.5 ps at SS). Both are clock pins::

   Pin sram_clock_buffer_41328/A ^   max slew 320.00   slew 375.40   Slack -55.40 (VIOLATED)
   Pin sram_clock_buffer_41329/A ^   max slew 320.00   slew 364.95   Slack -44.95 (VIOLATED)

These are the buffers of the lane 3 staging SRAMs of cores 0 and 1. Their
feeds had climbed to ``delaynet_8_clk`` beside the tree's root (x = 25 um,
y = 20 um), since no tree level gave them 50 ps of lead at FF, and one BUFx24
drove about 245 um of wire to x = 180 to 192 um, y = 110 um.

``repair_design`` skips clock nets, and it times nets without their wires by
the platform's wire load model (EST-0027). It found nine data nets over the
limit, which the extracted parasitics found within it, and added five long-wire
buffers (``wire18631`` to ``wire18634``, ``load_slew18630``) and a split
buffer. The router's first attempt had 44 violations at 30% of iteration 0,
every one of them on a net that the pass had changed (``net18631`` has M6
shorts with ``net10508`` and ``net8860`` from x = 55.8 to 83.8 um at
y = 81.9 um), and then stopped with DRT-1231 at
the SE pin of ``g_lane[1].u_staging_lane.read_data[26]``, an SDFH pin with an
M2 shape, on a scan enable split net that the pass had not touched. The
retry in the same session began with the same 44 violations, since the router
keeps its own copy of the design, and ended with 44.

The setup loss from +26.9 ps at global route to +9.5 ps after routing is the
usual gap between the global-route estimate and extraction; it did not reach
zero, so it played no part in the stop.

Fix (e6405ab)
-------------

* ``sram_clock.tcl`` cuts every SRAM feed longer than 100 um into equal steps
  with repeaters. On rel16-s9's placement this added 16 repeaters, and the
  lane 3 SRAMs lead by 16 to 31 ps at FF before trimming, against -5 to 24.
* The setup pass names the violating pins from the extracted view, reports
  those on clock nets for the tree stage, and opens only the named data nets
  to ``repair_design``. Setup repair runs only when setup misses.
* The edits and the routing are in separate sessions. ``eco.tcl`` writes an
  edited database, and ``eco_detail_route.tcl`` routes it in rounds of one
  session each, up to four. A round that meets DRT-1231 or leaves violations
  takes the wires off the nets named and ends.

Tried on rel16-s9's database with the fix: the setup pass reports the two
clock violations and passes through, the SS hold pass finds +32.9 ps, and the
FF hold pass (-5.6 ps) changes 35 cells. Its round 1 met DRT-1231 at the same
SE pin, and round 2 routed clean (105, 3, 1 and 0 violations in four
iterations), with hold at FF +10.5 ps after repair. That result was not
signed off, since the clock slew misses remain in that database.
