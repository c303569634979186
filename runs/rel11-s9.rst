Run rel11-s9: make signoff with the balanced tree, stopped in the own checks
==========================================================================

Run rel11-s9 is ``make signoff`` (8 threads) in a clean clone at commit
1885706, the first whole run with the SRAM feed buffers and the gated
branches 20 ps after the ungated register tree (run *ports5-s9*). The clock
report's fix of commit 0311769, which changes no flow file, was pulled into
the clone before the own checks began. The flow and the ECO ran to the end,
and the own checks stopped in ``check-latency-netlist``. No sign-off was run
on it.

.. image:: rel11-s9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 7 min 1 s; 15 delay buffers ahead of 15 gates, gated branches +12.5 to +28.2 ps after the ungated tree at SS; 21 SRAM feeds, 77 moves up a level, 9 trim buffers
   * - global route
     - 6 min 5 s, no overflow; SS setup +0.8 ps in func, FF hold +10.1 ps after the margin pass
   * - detailed route
     - 48 min 52 s, 0 violations
   * - ECO, setup at SS
     - -12.7 ps; 11 cells changed, 24 nets routed again, 0 violations; -0.3 ps after
   * - ECO, hold at SS
     - -5.9 ps; 45 cells changed, 90 nets routed again, 0 violations; +10.0 ps after
   * - ECO, hold at FF
     - +1.3 ps, nothing to repair

``make clock-report`` on the base ``6_final.odb`` with its SPEF (the ECO
leaves the tree as built):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean over 7,818 registers (ps)
     - 390.4
     - 301.5
     - 252.3
   * - port registers from the mean (ps)
     - -36.4 to +27.6
     - -31.5 to +29.6
     - -28.5 to +31.1
   * - worst clock pin slew (ps)
     - 51.4
     - 49.1
     - 49.5

Against rel-s9 (+5.2 to +77.0 ps at SS) the port registers now lie about
the mean, every one within 40 ps at each corner.

Faults found
------------

``check-latency-netlist`` stopped because Verilator could not build the final
netlist::

   %Error: build/checks/latency-netlist/netlist_rvt.v:235254:50: Found definition of 'sram_clock_feed_41043' as a CELL but expected a variable

Each SRAM feed buffer and its output net had the same name, which a Verilog
netlist cannot hold. The 21 feed nets were the only such pairs in the
netlist. They are now named ``sram_feed_ID`` (commit 7c8cd5b).

The ECO's setup pass reached +3.6 ps with the parasitics of its own session
and -0.3 ps once the changed nets were routed and extracted. The pass now
repairs to a 10 ps margin (commit 7c8cd5b).

Both are fixed in run rel12-s9, which rebuilt everything from a clean clone.
