Routed run at SLOTS = 9, outline 1.758:1
========================================

The placed design of run *place-s9* was taken through the clock tree, global
and detailed routing, fill and the final report with ``make cts route final``
(``NUM_CORES=8``), and the whole sign-off was then run on its final database
with ``signoff run signoff/pws.toml``. The flow scripts were those of the
commit that adds this record, except for three parts that the same commit
replaces: the SRAM clock branch (one buffer for each SRAM, fed straight from
the port's root buffer), the delay buffers that were added ahead of the whole
register tree until every SRAM led by 55 ps at FF, and a hold exception on
every path into ``ctl_clk`` in the flow. The outline was still the one sized
at the core's aspect, 204.12 x 116.10 um.

.. image:: route-s9.png
   :width: 600

The routed layout, M2 to M9 (``scripts/gds_picture.py``).

Results
-------

Detailed routing took 45.8 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:09:55, elapsed time = 00:41:46, memory = 17449.88 (MB), peak = 20299.79 (MB)

The sign-off verdict was FAIL, and its items fall into five groups.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - setup, every mode and corner
     - met, func SS +2.5 ps (``u_resident.pack_slot_onehot[7]`` to ``u_lane_xbar.lane_data[30]``)
   * - hold
     - func SS -63.1 ps on 5 endpoints, FF -43.7 ps on 56; shift FF -43.7 ps on 82. The worst are ``scan_in[3..7]`` and ``ctl_rst_n`` into ``ctl_clk`` flops.
   * - drc, lvs, antenna, grid, routing, placement, macros, parasitics, electrical, crossings, equiv, clocks
     - passed (each failed only on its stale row in ``signoff/pending``)
   * - gatesim
     - failed on 24 of 24 runs: from power-up state "ones" and one random draw on the synthesized netlist, and every draw on the final netlist
   * - power, ir
     - not computed, since the workload failed on the final netlist
   * - goals
     - die aspect 1.758, under 1.78

Figures from the run: 56,494 placed cells, cell area 7,473.5 um2, 406,540 um
of wire, clock latency 524 ps and port skew 24.6 ps at SS, clock pin slew
52.2 ps.

Causes and fixes
----------------

Hold. The misses are all input ports (``scan_in``, ``ctl_rst_n``) into flops
on ``ctl_clk``, whose tree arrives about 55 ps after the mean arrival against
which the input delays are given. The flow's hold exception into ``ctl_clk``
kept them from repair. The exception now covers only paths from registers,
whose hold the two-corner session misreads, and the inputs are repaired.

Gate-level simulation. Two causes:

* ``scan_out`` carries the last flop of each chain in the final netlist and has
  no reset value, while the testbench held it to 0 during a core reset. The
  interface now says so, and the testbench no longer checks it there.
* From some power-up states the divider stopped ``ctl_clk`` before any edge had
  sampled ``ctl_rst_n`` low, because its edge count was already full. The
  control domain then left reset with its power-up values, and the AXI
  responses were seen valid. The RTL run with all flops at one
  (``+verilator+rand+reset+1``) showed the same. The divider now holds the
  control domain in reset, and the AXI outputs low, from a stop until two
  ``ctl_clk`` edges after the restart, which changes nothing at the pins in a
  reset sequence that follows the interface. All twelve testbench runs pass
  on the RTL from zero, one and three random power-up states.

Outline. The die is now sized at 1.8:1 and the core follows
(``flow/floorplan.tcl``), and ``check_floorplan`` holds the die to 1.78 to 1.82
and to 23,800 um2.

Clock tree. The register tree reached 535 ps at SS, of which 156 ps were the
five delay buffers ahead of it for the SRAM lead. The SRAM branch now has three
levels of short stages, and the lead is trimmed per SRAM.

Not checked in this run: the own scan, latency and bus plan scripts on the
final database.
