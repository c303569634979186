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

Not analysed
------------

The 44 violations and why the retry on the split net did not clear them
(the report is ``eco_setup_slow_drc.rpt`` of the run), the two slew pins, and
the setup loss from +26.9 ps at global route to +9.5 ps after routing. These
are the next step before another ``make signoff``.
