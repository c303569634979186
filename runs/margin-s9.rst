Run margin-s9: shift hold and setup margins judged on rel12-s9
==============================================================

Run rel12-s9 (release 1.1) missed hold in ``shift`` by 8.8 ps at FF and met
setup at SS by 0.015 ps. Three changes to the repair scripts were judged on
its databases before a new whole run, each at 4 threads in a clone of
commit 5ba2f0e:

* global route and its four repair passes from rel12-s9's clock tree
  database (``4_cts.odb``), not routed;
* the ECO from rel12-s9's routed database (``base/6_final.odb``), then
  ``signoff run signoff/pws.toml --only timing`` with its own ``--out``.

.. image:: margin-s9.png

Causes
------

**Shift hold.** ``flow/modes/shift.sdc`` times every input against ``clk``
from the register nearest the mean arrival, and the kit's SDFH Liberty keeps
an unconditional hold check on D beside the two conditioned on ``!SE``. The
control flops are clocked through the divider's gate, about 50 ps after the
mean at FF. The flow's constraints time the ``ctl_*`` inputs only against
``ctl_clk_out``, so no repair session saw the miss. ``flow/shift_hold.sdc``
now adds a hold-only input delay of 0 from ``clk`` at the mean on those
inputs, and the repair sessions at global route and in the ECO read it after
the flow's constraints. The sign-off modes do not read it.

**ECO setup margin.** The ECO's setup pass of rel12-s9 repaired from -12.7
to +11.4 ps in its own view and came out at 0.0 ps once routed and
extracted. Its log shows why::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The pass reads the SPEF, and every net that the resizer changes is then
timed by the platform's wire load model, without its wire. Estimating from
the global routes before reading the SPEF stopped ``repair_design`` with
``[ERROR EST-0104] inconsistent parasitics state``, so the estimate cannot be
mixed with the SPEF. The margin went from 10 to 25 ps instead.

**Setup at global route.** Detailed routing took setup at SS from +0.8 ps at
global route to -12.7 ps in rel12-s9. The slow pass at global route now
repairs to a 25 ps margin.

**The worst path of rel12-s9.** ``u_resident.decide_tile[2]`` into
``u_resident.g_slot[24].tile_q[0]`` carries ``hold14013``, an HB4xp67 of
121.5 ps at SS, straight after the flop and ahead of the inverter that feeds
all slots. The cell is absent from ``4_cts.odb`` and present after the fast
pass at global route, whose hold repair sees only FF. At FF the slot
registers behind the field gates are clocked at up to 291.8 ps (latest, with
the 5% derate) against 237.4 ps for ``decide_tile`` (earliest), so their
short path from the decision stage needs delay there. With the cell the
routed hold at FF on ``g_slot[6].tile_q[2]`` is +50.7 ps, and the cell gives
41.4 ps of it. The slow pass cannot remove it, since it keeps buffers for the
hold that its session does not load, so the 25 ps margin is made up on the
rest of the path.

**SRAM leads at FF.** The lane 3 staging SRAMs of cores 2 and 3 lead their
earliest driver (``u_arbiter.free_entry[0]``) by 11.0 and 10.5 ps at FF on
the routed database, against 53.8 and 55.2 ps on ``4_cts.odb``. The whole
loss lies on the feed nets ``sram_feed_41044`` and ``sram_feed_41045``,
about 220 um from the feed buffer at x = 70 um to the SRAM's buffer:

.. list-table::
   :header-rows: 1

   * - feed of lane 3
     - routed length by layer (um)
     - feed to SRAM buffer at FF, tree / routed (ps)
   * - core 0
     - M5 75.0, M6 106.6, M3 and M4 3.5
     - 74.5 / 84.6
   * - core 1
     - M5 75.2, M6 120.0, M4 2.9
     - 81.2 / 87.5
   * - core 2
     - M4 86.7, M5 114.6, M6 13.9, M3 0.6
     - 53.5 / 95.1
   * - core 3
     - M2 16.7, M3 30.4, M4 63.9, M5 47.6, M6 42.2, M7 20.5
     - 58.5 / 103.7

The taps are where the clock script placed them. The router put the feeds
of cores 2 and 3 partly on M2 to M4, where the tree's estimate takes M5.
Hold repair covers the inputs of these SRAMs, and no change was made.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - rel12-s9
     - margin-s9
   * - global route, fast pass: cells changed
     - 1,003
     - 1,009
   * - global route, slow pass: setup at SS after repair
     - +0.8 ps (184 cells changed)
     - +25.7 ps (220 cells changed)
   * - global route, margin pass: delay cells
     - 3,333
     - 3,345
   * - global route, last report: setup at SS in func
     - +0.8 ps
     - +23.7 ps
   * - ECO setup pass: before, after routing
     - -12.7 ps, 0.0 ps (18 cells changed)
     - -12.7 ps, +22.4 ps (63 cells changed, 186 nets routed again)
   * - ECO hold pass at SS
     - +22.7 ps, nothing to repair
     - -8.3 ps on the shift basis, 4 hold buffers, +14.3 ps after
   * - ECO hold pass at FF
     - +1.4 ps, nothing to repair
     - +2.0 ps, nothing to repair

Sign-off timing of the ECO's database (``--only timing``)::

   figures: period_ns=1.111 setup_slack_ns=0.022394 hold_slack_ns=0.000683 timed_endpoints=35378 exceptions=4 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - item
     - rel12-s9
     - margin-s9
   * - setup/func/SS
     - +0.015 ps
     - +22.4 ps (``g_packer[1].u_packer.free_map[0]`` into ``free_map[15]``)
   * - hold/func, SS / TT / FF
     - +31.8 / +18.6 / +1.4 ps
     - +31.8 / +19.4 / +2.0 ps
   * - hold/shift, TT / FF
     - -1.1 / -8.8 ps
     - +15.0 / +0.7 ps (``ctl_awaddr[11]`` into ``u_ctl.map_wr_word[7]``)

Every slack item passed. The one failure of the check was the clone's
stale pending row for the shift hold, under which nothing failed any more.
Hold in ``shift`` at FF is met by 0.7 ps, where the ECO's hold pass read
+2.0 ps and so repaired nothing at FF. The new global-route passes were not
routed in this run. DRC, LVS and the other checks were not run on this
database.
