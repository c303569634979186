Run t15-s9: first layout of the release 1.4 RTL
===============================================

Run t15-s9 is ``make flow`` (8 threads) in a clean clone at commit 99d4ad8,
the first RTL with the per-core disable and the three mends of release 1.4,
followed by ``signoff run signoff/pws.toml --only timing`` on its ECO's
database. It was run to judge the flow on the new RTL before the release
run, and it found two misses that the flow did not repair.

.. image:: t15-s9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 48,824 cells (``SLOTS`` = 9)
   * - repair at global route
     - fast pass hold -21.4 ps left; slow pass setup at SS +22.8 ps (231 cells changed); margin pass 3,566 delay cells
   * - ECO
     - setup at SS +21.6 ps before and +26.3 ps after its setup pass, with 36 slew violations before and after; hold at SS +16.5 ps; hold at FF -22.4 ps, 13 hold buffers, endpoint left

Sign-off timing
---------------

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 36 pins over; worst g_packer[3].u_packer.queue[336]$_DFF_P_/SE 0.3403 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.012677 ns (at least 0), u_ctl.map_req_toggle$_DFFE_PP_/QN to u_tile_map.map_ack_toggle$_DFFE_PP_/D
           fail hold/shift/FF: -0.012677 ns (at least 0), u_ctl.map_req_toggle$_DFFE_PP_/QN to u_tile_map.map_ack_toggle$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.111 setup_slack_ns=0.026283 hold_slack_ns=-0.012677 timed_endpoints=35414

Hold into the map acknowledge
-----------------------------

The mend of the map handshake made ``map_ack_toggle`` read the control
reset. The flow's own constraints leave ``test_mode`` free, so its repair
sessions also timed a path from the ``ctl_rst_n`` pin through the reset
sampler's test bypass into that flop, against ``ctl_clk_out`` at its pin.
That path is false in both modes (``test_mode`` is 0 in ``func``, and in
``shift`` the pin is timed against ``clk``). In the FF session it missed hold
by 22.4 ps::

   Startpoint: ctl_rst_n (input port clocked by ctl_clk_out)
   Endpoint: u_tile_map.map_ack_toggle$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
     169.2  clock network delay (propagated)
     256.1  data arrival time
     278.5  data required time
     -22.4  slack (VIOLATED)

and its setup at the same endpoint left the repair no room, so the real
path from ``map_req_toggle`` stayed at -12.7 ps. Fix (commit a0682ed): the
core logic takes the control reset from the sampler's flops without the test
bypass (``ctl_rst_core``), so no path runs from the pin into core logic.

Slew of the scan enable
-----------------------

The 36 pins sit on two nets of 80 and 69 SE pins in the queues of packers 3
and 1. ``net10941`` has 80 SE pins behind one BUFx24 and 91 um of wire (25.6
um on M2, 53.6 um on M3, 12.0 um on M4). Its global-route estimate at the
worst pin was 202 ps, under the 256 ps that the slow pass repairs to, and the
extraction gave 335 ps. The ECO's repair reads the SPEF but times the nets
it changes by wire load, and left all 36. Fix (commit a0682ed): the slow pass
at global route splits the SE pins of every net with more than 32 of them
into groups of at most 32 neighbours, each behind a BUFx4. Tried on this
run's repaired global route, as a second slow pass: 116 nets split behind
239 buffers, worst SE estimate of a scan flop 211 ps (was 254), setup at SS
+25.5 ps after repair. The split was not routed in this run.

Not run
-------

The own checks, the other sign-off groups and detailed routing of the split.
