Pixel wave scheduler specification
==================================

The pixel wave scheduler (``pws``) feeds the four shader cores of one shader
cluster in a tile-based mobile GPU. It takes one 4x4-pixel stamp per cycle from
the rasterizer, assigns each tile to a core, packs the covered quads into
8-quad warps, holds the warps in SRAM staging buffers and dispatches them in
256-bit beats under credit flow control. Completions return the quad counts to
each tile's slot, and a finished tile whose count reaches zero raises its fence
to the tile resolve unit. The block sustains one stamp in and one beat out per
cycle at 900 MHz, which gives the cluster's 14.4 Gpixel/s fill rate at 16
pixels per clock.

``pws`` is one flat level in ASAP7, clocked at 1.111 ns and closed at SS
(0.63 V, 100 C). It contains about 48,000 standard cells and 21 SRAM macros,
and it is hardened once and placed four times in the GPU. The behaviour at the
ports and registers is specified in *Pixel wave scheduler interface*, and the
findings of the design review with their tests are listed in *Design review*.

Function and units
------------------

A stamp's tile is looked up in the resident-tile table, which holds ``SLOTS``
slots per core (9, legal 8 to 24), each with a tile ID and an in-flight quad
count. A new tile goes to the home core named by the home-core map, or to the
least-loaded core when its home core is full, and the map is then rewritten.
Every resident slot owns one open warp, so tiles interleave on one core without
breaking warps. Closed warps wait in their core's ready queue until the arbiter
grants them, which needs a credit and a free warp ID. The warp table records
each warp's slot and quad count at grant, so that a completion can decrement
the right slot. ``SLOTS`` moves the size most and trades only the stall rate.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Count
     - Function
   * - ``pws_stamp_in``
     - 1
     - Input register at the pins, stamp buffer of four entries (the stamps in the decision and lookup stages and two waiting stamps), registered ``stamp_ready``.
   * - ``pws_tile_map``
     - 1
     - Home-core map in one 128x64 SRAM with 2-bit masked writes, write and forwarding registers, home-core registers of the lookup and decision stages, initialization sequencer, AXI map window.
   * - ``pws_resident``
     - 1
     - 4 x ``SLOTS`` slots (tile ID, draw ID, 10-bit quad count, valid, finished, fence pending), lookup and decision stages, allocation, migration and release, count update, occupancy per core, fence picker and fence output register.
   * - ``pws_lane_xbar``
     - 1
     - Quads of the stamp in the packer stage, drop of uncovered quads and rotation of the rest onto the four staging lanes, write stations.
   * - ``pws_packer``
     - 4
     - Open warp per slot (staging entry, fill level, timeout count), closing rules, timeout and release closes, free list of 32 staging warps, closed-warp records, ready queue of 32 closed warps.
   * - ``pws_staging_lane``
     - 4
     - One 64-bit lane: station at the macros, four 64x64 SRAMs (one per core), 4:1 core multiplexer and read station.
   * - ``pws_arbiter``
     - 1
     - Credit input register, 6-bit credit counters, in-flight warp IDs (64 per core), round-robin grant over cores, two beats per warp, dispatch stages and output registers.
   * - ``pws_warp_table``
     - 4
     - One 64x64 SRAM per core, written at grant with slot and quad count, read by completions.
   * - ``pws_completion``
     - 1
     - Completion input register, in-flight check, warp table read, decrement registers.
   * - ``pws_event_counters``
     - 1
     - Event registers and seven 32-bit event counters on ``clk``, with the sum of up to five errors a cycle.
   * - ``pws_ctl``
     - 1
     - AXI4-Lite slave, CTRL, TIMEOUT and CORE_DISABLE, map window requests, on ``ctl_clk``.
   * - ``pws_clock_div``
     - 1
     - Divide-by-two toggle and clock gate for ``ctl_clk`` and ``ctl_clk_out``, full-reset stop, both reset samplers.
   * - ``pws_reset_sync``
     - 2
     - Two-stage reset sampler, one for each domain.
   * - ``pws_clock_gate``
     - 16
     - Wrapper of ICGx1_ASAP7_75t_R.
   * - ``pws_sram_64x64``
     - 20
     - Wrapper of fakeregfile_64x64, for the staging SRAMs and warp tables.
   * - ``pws_sram_128x64``
     - 1
     - Wrapper of fakeregfile_128x64, for the map.

Pipeline
--------

Edge 0 is the clock edge at which a transfer is taken at the pins, and cycle n
runs from edge n to edge n+1. The table follows a stamp that closes its warp,
the grant of that warp in cycle g, and a completion, each without contention.
The two long buses each get a whole cycle between two stations (stamp cycle 4
and dispatch cycle g+3), and the other stages stay local.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 10 36 30 24

   * - Cycle
     - Stamp path
     - Dispatch path (grant in cycle g)
     - Completion path
   * - 0
     - Input register. Map read address from the head stamp, which is the input register when no stamp waits. Map read, buffer entry and lookup stage at edge 1
     -
     - Input register, in-flight check, warp table read address. Table read and warp ID freed at edge 1
   * - 1
     - Lookup stage: map data, forwarding, compare with all slots. Decision stage registered at edge 2
     -
     - Slot and quad count from the warp table, registered at edge 2
   * - 2
     - Decision: join, allocation, migration or release. Slot count, valid, finished and fence pending at edge 3, with the packer stage and the map write register
     -
     - Count decrement, fence pending at edge 3
   * - 3
     - Packer and lane crossbar. Write stations and closed-warp record at edge 4
     -
     - Fence picker. Fence output register and slot freed at edge 4
   * - 4
     - Lane bus to the station at the macros (edge 5). Ready queue written at edge 5
     -
     -
   * - 5
     - Staging SRAMs written at edge 6. Warp eligible for a grant from this cycle
     -
     -
   * - g
     -
     - Round-robin grant, grant register at edge g+1
     -
   * - g+1
     -
     - Grant register drives the beat 0 read address and the warp table write, both taken at edge g+2
     -
   * - g+2
     -
     - SRAM data, 4:1 core multiplexer, read station at edge g+3. Beat 1 read and staging warp freed at edge g+3
     -
   * - g+3
     -
     - Lane bus south and east, output register at edge g+4
     -

A stamp is written into the stamp buffer at edge 1 and stays there until the
decision takes it. The lookup and decision stages carry only its tile, tile
end, draw ID and number of covered quads, and the packer stage copies the quads
from the buffer at the edge at which the decision takes the stamp. The lookup
stage takes a new stamp only when it is empty or its own stamp moves on. An AXI
map access waits for an idle write register, no stamp enters the lookup stage
while it waits, and the decision stage waits in the cycle in which the access
takes the map.

The AXI map window hands each access to the core domain by a request toggle on
``ctl_clk`` and an acknowledge toggle on ``clk``. A control reset copies the
acknowledge into the request, and the core starts no access and holds its
toggle while ``ctl_rst`` is high, so the two agree when the reset ends, with or
without an access in progress, and a control reset makes no access of its own.
A core reset alone copies the request into the acknowledge, and a reset of
both domains clears the acknowledge, so the toggles also start known.

The decision reads a mask of disabled cores that ``pws_resident`` loads on
each CORE_DISABLE write and clears only when both resets are asserted. A
disabled core has no free slot, is never the least-loaded core and has no
slot that can be released. The mask is kept through a control reset alone,
because stamps taken before it can wait for placement for as long as the
shader cores take.

The lookup stage compares its stamp with every valid slot in every cycle in
which the stamp is there, so a stamp that waits in it sees every change. The
map macro is read once, at the edge at which the stamp enters the stage, and
its entry is kept in a register that takes every later write of that entry.
The entry is corrected from the write register, whose row is written at the
next edge, and from the forwarding register, which holds the row written at the
edge of the read, because the macro returns the old row then. The decision
stage keeps the home core in its own register, corrected by the write register
for a write made in the cycle before, such as a migration of the stamp ahead.

The decision takes the valid, finished and count bits of the hit slot from the
current registers. The compare missed a slot allocated at the last edge, so the
decision also compares the stamp with the tile of the stamp decided in the
previous cycle. A hit on a slot allocated at the last edge is dropped unless
the two tiles match, in which case the stamp hits that slot, and a hit on a
slot freed since the compare drops out with its valid bit. A stamp that waits
in the decision stage keeps the corrected hits, because only its own decision
can allocate a slot.

An allocation takes only slots that are free in the current registers, so a
slot freed by the fence picker or a release at an edge is free for the decision
from the cycle after. When the decision finds no free slot in any core for a
new tile, the first unfinished slot whose count is zero is released at the next
edge (lowest core, then lowest slot), and the waiting stamp is placed in the
following cycle by the ordinary rule. A fence can free another slot at the same
edge as a release, and RELEASES still counts the release. Every cycle in which
a new tile finds no free slot also raises a flush to the packers at the next
edge. Each packer closes at most one open warp per cycle for a flush or a
timeout, lowest slot first. It never closes the warp that its stamp reaches in
that cycle, and closes none in a cycle in which its stamp closes two warps,
because the ready queue takes two closed warps a cycle. A warp whose timeout
passes without a close is marked expired by its count, which has reached 0,
and a stamp of its tile closes it first, as on a draw change, so it takes no
quads after its timeout.

A stamp needs at most one new staging warp. The decision asks for two free
ones in the stamp's core, because the stamp in the packer stage can take one in
the same cycle. An open warp closes by itself only on a timeout, so with
``TIMEOUT`` at 0 and an open warp in every slot a core needs ``SLOTS`` + 2
staging warps to keep taking stamps. The 32 staging warps meet this up to
``SLOTS`` = 30. A slot takes no stamp from a count of 1020 on, which leaves
room for the four quads of one stamp. At most 7 of the counted quads sit in the
open warp, so the count of a stalled slot falls below the limit once its closed
warps complete, even with ``TIMEOUT`` at 0.

An increment and a decrement of one slot's count in one cycle both apply, and
fence pending is set from the count and finished bits after the edge. The fence
picker loads the fence output register and frees the slot at the same edge, so
the first stamp of the tile's next pass is decided as a new tile at the
earliest in the cycle that begins at that edge.

A closed warp is written into its core's ready queue two edges after its
closing stamp leaves the packer stage, at edge 5. A grant in cycle 5 reads the
staging SRAMs at edge 7, one edge after the last quads of the warp are written.
A warp times out in the cycle in which a stamp taken ``TIMEOUT`` edges after
its last stamp would reach the packer, so an expiry keeps the timing of a
closing stamp.

A grant needs a ready warp, a credit and a free warp ID in its core. Grants are
at least two cycles apart, which is what allows each core's next free warp ID
to be kept in a register. A credit taken at edge 0 reaches its counter at edge
1, so a waiting warp can be granted in cycle 1. A completion whose warp ID is
not in flight is dropped in cycle 0 and counted as an error. Otherwise its warp
ID is free again at edge 1 and can be granted from cycle 2.

.. list-table:: Latencies in cycles, without contention
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Required
     - RTL
     - Measured
   * - Stamp at the pins to its warp eligible for dispatch
     - 6
     - 5
     -
   * - Grant to first beat at the pins
     - 5
     - 4
     -
   * - Closing stamp to first beat at the pins
     - 11
     - 9
     - 9
   * - Credit to first beat of a waiting warp
     - 6
     - 5
     - 5
   * - Completion at the pins to fence at the pins
     - 5
     - 4
     - 4
   * - Tile-end stamp with nothing in flight to fence at the pins
     - 6
     - 4
     - 4

The RTL column is read from the pipeline above. The measured figures are the
worst cases printed by the bench run ``test=latency`` in Verilator 5.046, with
a behavioural model of the ICG cell. The stamp latency counts from the stamp
that closes the warp or from the timeout expiry, because earlier stamps of a
warp wait for it by design. Every path keeps at least one spare cycle, which is
left for a further bus station if the routed bus plan needs one.

The three pin-level figures (closing stamp to first beat, credit to first beat,
completion to fence) are measured again on the final routed netlist by
``make check-latency-netlist``, which ``make final-checks`` runs. The stamp to
ready-queue write and grant to first beat figures can be observed only as
internal events of the RTL, so on the netlists they rest on the RTL
measurement and on the sign-off's equivalence checks between the RTL and the
netlists.

Clocks, resets and test
-----------------------

``clk`` enters on the west edge at 1.111 ns. ``ctl_clk`` is made by a clock
gate whose enable is a toggle register, so it passes every second ``clk`` pulse
and has a 2.222 ns period with a 25% duty cycle (edges 1, 2 and 5 of ``clk``).
The same gate output is forwarded to ``ctl_clk_out``, which is declared as a
generated clock on that port, and the AXI master runs on it. All paths between
``clk`` and ``ctl_clk`` are synchronous and single-cycle, with no exceptions.

A full reset stops both control clocks low. A three-bit shift register on
``ctl_clk`` records the edges that sample ``ctl_rst_n`` low. Once three
consecutive edges have done so while the core reset is asserted, the toggle is
held clear and the gate stays closed. The control flops have then taken their
reset at two edges, and the clocks never run faster than half of ``clk``. While
the gate is closed no ``ctl_clk`` edge can sample ``ctl_rst_n``, so the clocks
restart only when the core reset is released, after ``rst_n`` has been sampled
high on ``clk``. A release of ``ctl_rst_n`` alone during the stop is seen only
after the restart. The first stage of the control sampler was left low, so the
control reset lasts for two more ``ctl_clk`` edges after the restart. The
toggle has no reset of its own, since either value gives a legal clock, and the
full-reset stop is what clears it.

Both reset pins are timed inputs. ``rst_n`` is sampled on ``clk`` and
``ctl_rst_n`` on ``ctl_clk``, each through a two-stage sampler that asserts the
internal reset from its first stage and releases it from its second. Resets are
synchronous, because the ASAP7 scan flops have no asynchronous reset, and
datapath flops have no reset at all. The ready outputs are registers whose
input also takes the reset pin, so they fall at the edge that first samples the
reset. There is no asynchronous reset path in the block.

The block contains 16 ``pws_clock_gate`` wrappers of ICGx1_ASAP7_75t_R. The
test enable of every gate is ``test_mode``, and every enable in the ``clk``
domain includes the core reset, so that gated flops still take the reset.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 38 8 30 24

   * - Instance
     - Count
     - Enable
     - Gated flops
   * - ``u_clock_div.u_clock_gate``
     - 1
     - Toggle
     - ``ctl_clk`` domain, ``ctl_clk_out``
   * - ``u_stamp_in.u_buffer_gate``
     - 1
     - Core reset or input register valid
     - Stamp buffer
   * - ``u_resident.g_gate[c].u_field_gate``
     - 4
     - Core reset or decision stage valid
     - Tile and draw IDs of core c's slots
   * - ``u_resident.g_gate[c].u_count_gate``
     - 4
     - Core reset, decision stage valid or a decrement on core c
     - Counts of core c's slots
   * - ``u_lane_xbar.u_pack_gate``
     - 1
     - Core reset or decision stage valid
     - Quads of the packer stage
   * - ``g_packer[c].u_packer.u_queue_gate``
     - 4
     - Core reset or a closed warp to queue
     - Ready queue of core c
   * - ``u_event_counters.u_count_gate``
     - 1
     - Core reset or any registered event
     - Event counters

``test_mode`` also bypasses the reset samplers. With ``test_mode`` high every
gate is open, including the divider's, so the control flops shift on every
``clk`` edge and the chains may mix both domains.

Full scan is inserted in the flow by odb scripts. Every DFFHQN flop is swapped
for the SDFH scan flop of its drive and threshold after the floorplan, and the
flops are stitched into 12 chains of nearly equal length (``scan_in[11:0]`` to
``scan_out[11:0]`` on the west edge). ASAP7 scan flops have only a QN output,
so every chain inverts. Shift runs at 100 MHz (``clk`` at 10 ns). The flow's own
constraints leave ``scan_en`` and ``test_mode`` free so that shift paths are
timed and repaired for hold, and the sign-off modes hold them by case analysis.
In ``shift`` the control inputs are timed against ``clk`` from the mean
arrival, while the control flops follow the divider's gate, about 50 ps later
at FF. The kit's scan flop keeps a hold check on D while ``scan_en`` selects
SI, so these inputs need hold on that basis too. The flow's repair sessions
at global route and in the ECO add it as a second, hold-only input delay on
the ``ctl_*`` inputs (``flow/shift_hold.sdc``).

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 22 22 42

   * - Mode
     - ``clk``
     - ``ctl_clk``
     - Case values
   * - ``func``
     - 1.111 ns
     - 2.222 ns, generated
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - equal to ``clk``, gate open
     - ``scan_en`` = 1, ``test_mode`` = 1

Memories
--------

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 18 20 7 16 12 27

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Instance
   * - Home-core map
     - fakeregfile_128x64
     - 1
     - 8.36 x 33.6
     - 280.9
     - ``u_tile_map.u_sram.u_macro``
   * - Staging, lane k, core c
     - fakeregfile_64x64
     - 16
     - 8.36 x 28.0
     - 3,745.3
     - ``g_lane[k].u_staging_lane.g_core[c].u_sram.u_macro``
   * - Warp table, core c
     - fakeregfile_64x64
     - 4
     - 8.36 x 28.0
     - 936.3
     - ``g_core[c].u_warp_table.u_sram.u_macro``
   * - Total
     -
     - 21
     -
     - 4,962.5
     -

All macros are 1R1W, with their signal pins on M4 along the west edge and their
supply rails on M4 across the macro, and they block M1 to M4. The kit provides
only a typical Liberty (0.7 V, 25 C, read 218 ps after ``rclk``, setup and hold
50 ps), which the sign-off derates by 10%, so every SRAM timing figure here is
an estimate. The project's own behavioural model returns the old row when a row
is read and written at one edge, and holds its read data while the read enable
is low. The staging SRAMs and warp tables never read and write one address in
one cycle. The map does, and the forwarding register supplies the written entry
in that case.

Each core's staging holds 32 warps. A warp takes two rows in each of its core's
four lane SRAMs, and warp position p lies in lane p mod 4, in the first row for
p below 4 and in the second row otherwise. The warp table has one entry for
each of the 64 warp IDs of its core, and the map holds 4,096 tiles at 2 bits,
32 tiles to a row.

Floorplan
---------

Core utilization at RTL freeze is 52%, counting synthesized standard cells, with
every flop taken at the size of its scan flop, plus macros over the core area.
With the first estimate of 6,000 um2 of cells:

  core area = (6,000 + 4,962.5) / 0.52 = 21,082 um2

The outline is the die, at 1.8:1 with the long side south. A margin m of
2.16 um on every side keeps the pins clear of the rows and straps, so the die
height h solves

  (1.8 h - 2m) (h - 2m) = core area

and the core's sides are then rounded to whole steps of 0.54 um (two rows, or
ten sites). For the estimate this gives a die of about 200.9 x 111.6 um. The
outline is fixed at RTL freeze from the measured cell area, by the same rule.
RTL freeze is at commit aab8645. The synthesized cells then take 6,693.9 um2
with every flop as its scan flop, and with the macros' 4,962.5 um2 the rule
gives a core of 202.50 x 110.70 um and a die of 206.82 x 115.02 um (23,788
um2, 1.798:1), which the floorplan reproduces from the netlist (run
*final-s9*).

The 569 south pins fit easily along 199 um. On one track each they would take
20.5 um on M3 (0.036 um pitch), 27.3 um on M5 (0.048 um) or 36.4 um on M7
(0.064 um). The pitch is therefore set by the buses and port registers rather
than by the edge. The south pins are spread evenly over the core's width less
1 um at each end, at 196.7 / 569 = 0.346 um, and alternate between M5 and M7,
so that neighbours on one layer stand 0.69 um apart (14 M5 or 10 M7 tracks).

.. list-table:: South edge pin groups, west to east (estimate outline)
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Pins
     - x (um, core)
     - Neighbouring logic
   * - ``stamp_valid``, ``stamp_ready``, ``stamp_tile``, ``stamp_tile_end``, ``stamp_quad``
     - 271
     - 1 to 95
     - Stamp input, map, lane crossbar
   * - ``cmp_valid``, ``cmp_core``, ``cmp_warp``, ``fence_valid``, ``fence_core``, ``fence_tile``
     - 24
     - 95 to 103
     - Completion path, warp tables
   * - ``disp_valid``, ``disp_core``, ``disp_warp``, ``disp_beat``, ``disp_quad_valid``, ``disp_data``, ``disp_credit``
     - 274
     - 103 to 198
     - Arbiter, dispatch registers

Bit 0 of every bus is westmost, so ``stamp_quad`` quad q lies at about x = 6 +
22.1q um and ``disp_data`` lane k at about x = 108 + 22.1k um. The 136 clock,
reset, AXI, ``ctl_clk_out`` and scan pins stand on the west edge below the
north row of SRAMs, alternating between M4 and M6. The north and east edges
carry no pins. Signals route on M1 to M7, and M8 and M9 carry only the power
grid.

The staging SRAMs are grouped by lane. Lane k's four SRAMs form a 2 x 2 group
along the north edge, 56 um tall, in which the west SRAM of each pair is
mirrored so that both face a channel. Every macro has a 2 um halo, and the
channel keeps 14 um of rows between the halos for the lane's stations and 4:1
core multiplexer, so a group is 34.7 um wide. The groups stand west to east in
lane order, lane 0 flush with the west side and lane 3 with the east side, so
that the read bus of lane k comes down toward ``disp_data`` bits 64k+63:64k.

The four warp tables form a middle row under the lane groups, in two mirrored
pairs of the same shape centred on the completion and fence pins, and the map
stands against the west end of that row, next to the stamp logic. The row sits
as high as the halos allow, which leaves the south band for the port
registers and the pipeline.

.. list-table:: Macro placement (core coordinates, estimate outline)
   :header-rows: 1
   :widths: 34 30 36

   * - Macros
     - Lower left (um)
     - Orientation
   * - Lane k group (k = 0 to 3)
     - x = 54.7k, y = 54.2
     - West SRAMs MY, east SRAMs R0
   * - Warp tables, cores 0 to 3
     - x = 55.2, 81.6, 107.9, 134.3, y = 16.6
     - Cores 0 and 2 MY, cores 1 and 3 R0
   * - Map
     - x = 46.8, y = 16.6
     - R0, pins west toward the stamp logic

Each channel carries a placement blockage at 50% density, so that half of it
stays free for the hold buffers at the SRAM inputs and for the wires into the
pins. The logic is placed around the macros. Along the south edge it holds,
west to east, the stamp input, the crossbar and write stations, the completion
path, and the arbiter and dispatch registers, with the resident table and
packers in the space between the middle row and the lane groups and beside
them. Port registers sit within a few microns of their pins.

The south band below the middle row's halos is only 14.6 um tall (2,900 um2),
so most of the logic stands between and beside the macros. Over the 16,900 um2
outside the macros the estimated cells stand at 35%. Density is checked by
region at the first placement, the south band and the channels in particular.

The lane buses are the longest nets. The write stations stand next to the
crossbar near (48, 8) um. Each lane's station at the macros and its read
station stand in the lane's channel near y = 82 um, where the channel centre
lies at x = 54.7k + 17.4 um. The lengths below are Manhattan distances between
those points, and from the read station to the lane's bits of the output
register, as estimates for the bus plan, which replaces them with routed
lengths and slacks from extracted parasitics. From the station at the macros
to the farthest SRAM pin of its group is less than 40 um.

.. list-table:: Lane bus lengths (estimates)
   :header-rows: 1
   :widths: 16 42 42

   * - Lane
     - Write bus, write station to station at the macros (um)
     - Read bus, read station to output register (um)
   * - 0
     - 105
     - 182
   * - 1
     - 98
     - 149
   * - 2
     - 153
     - 116
   * - 3
     - 207
     - 84

The write bus of each higher lane crosses the read bus of each lower lane, which
makes six crossing pairs of 64-bit buses. The bus plan gives the write and read
buses their own layers where they cross, and the global route congestion map
checks the crossings.

Power grid
----------

The block is fed over its M9 straps, which are its supply pins, so current
enters over the whole area. The grid is:

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 18 18 48

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Followpins on the cell rails
   * - M5
     - 0.12
     - 5.4
     - Vertical straps over the logic
   * - M5 over the SRAMs
     - 0.12
     - 2.16
     - Vertical straps of a macro grid over each SRAM and its halo, joined to the macro's M4 supply rails and to the M6 straps
   * - M6
     - 0.288
     - 5.4
     - Horizontal straps
   * - M7
     - 0.544
     - 10.8
     - Vertical straps
   * - M8
     - 1.6
     - 10.8
     - Horizontal straps
   * - M9
     - 1.6
     - 10.8
     - Vertical straps, brought out as the block's supply pins

Each pitch holds one VDD and one VSS strap. The straps take about 7% of the M5
tracks, 13% of M6 and 12% of M7. Over an SRAM the M5 straps take about 18% of
the tracks. At a 5.4 um pitch only one or two straps of each net crossed an
8.4 um wide SRAM, and the warp table of core 0 dropped 22.2 mV (3.17%) in run
*final-s9*; with the 2.16 um macro grid the worst drop is 14.9 mV (2.14%), at
the staging SRAMs of lane 3 (run *rel-s9*).

Budgets
-------

Stage timing at SS
~~~~~~~~~~~~~~~~~~

The flop figures are read from the kit's SS RVT library for DFFHQNx1 at 20 ps
clock slew and 3 fF (clock-to-QN 95 ps, setup about 25 ps). OCV of 5% is taken
as a derate of the data path. The SRAM clock runs 80 ps early at SS (see
below), which the write stage loses and the read stage gains.

.. list-table:: Stage budget (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Flop to flop
     - Flop to SRAM
     - SRAM to flop
   * - Period
     - 1,111
     - 1,111
     - 1,111
   * - Setup uncertainty
     - -35
     - -35
     - -35
   * - Launch (clock-to-Q or read 218 x 1.1)
     - -95
     - -95
     - -240
   * - Setup (flop, or SRAM 50 x 1.1)
     - -25
     - -55
     - -25
   * - SRAM clock offset
     -
     - -80
     - +80
   * - Left before OCV
     - 956
     - 846
     - 891
   * - Left for logic and wire after 5% OCV
     - 910
     - 806
     - 849

A repeated M5 line with BUFx4 every 50 um costs about 1 ps/um at SS (an
estimate from the kit's BUFx4 SS delay table and the flow's layer RC of 19
ohm/um and 0.17 fF/um). The longest lane bus, the write bus of lane 3 at about
207 um, runs from flop to flop and therefore needs about 207 ps of its 910 ps.
The station at the macros reaches the SRAM pins within 40 um, well inside the
806 ps of a flop-to-SRAM stage, so one register per bus segment is enough.

Ports
~~~~~

Port budgets are external delays, measured from the mean clock arrival of all
registers, and every port register must arrive within 5% of the period
(55.6 ps) of that mean at every corner. Every input is driven by BUFx4_ASAP7_75t_R and every output
drives 4 fF. The AXI ports, including ``ctl_rst_n``, are timed against
``ctl_clk_out`` at its pin, whose period is 2.222 ns. What is left inside the
block is the period less the uncertainty, the external delay and the flop's
setup or clock-to-Q.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside (ps)
   * - ``stamp_*`` inputs, ``stamp_ready``
     - ``clk``
     - 445
     - 445
     - 606 in, 536 out
   * - ``cmp_*``
     - ``clk``
     - 610
     -
     - 441
   * - ``fence_*``
     - ``clk``
     -
     - 500
     - 481
   * - ``disp_credit``, ``disp_*`` outputs
     - ``clk``
     - 555
     - 555
     - 496 in, 426 out
   * - ``ctl_*``
     - ``ctl_clk_out``
     - 1,110
     - 1,110
     - 1,052 in, 982 out
   * - Other ports (``rst_n``, ``scan_en``, ``test_mode``, scan)
     - ``clk``
     - 555
     - 555
     - 496 in, 426 out

In ``shift`` every port has 3 ns in and out against the 10 ns ``clk``. The
inside paths are a pin buffer and a few microns of wire, so every port has more
than 400 ps of margin. The budgets fix instead the placement of the port
registers, which must sit by their pins.

Clock tree
~~~~~~~~~~

The tree builder builds the ``clk`` tree on the flops and clock gates, with
the SRAM clock pins held out, and leaves of at most 20 flops over 35 um. The
flow's clock scripts then finish it in this order.

1. Leaves whose flops spread over more than 25 um are cut into parts of at
   most 25 um, each with a copy of the leaf buffer on the same input net,
   which keeps the clock pin slew under the 60 ps limit at TT.
2. The 15 clock gates of ``clk`` take delay buffers (BUFx24 and BUFx4f) on
   their clock inputs until the registers behind each gate arrive 20 ps
   after the ungated register tree at SS, with placement parasitics. The
   divider's gate is left as built.
3. The SRAMs are hung on the ungated register tree (see below).

No port register is behind a clock gate, so all 572 port registers of
``clk`` sit on the ungated register tree, which holds 3,302 of the 7,928
registers. The builder left the gated branches within 13 ps of the ungated
tree, and the SRAM taps, each wire from a tapped net to its SRAM, had made
the ungated tree 78 ps later than the gated branches, which put every port
register after the mean (run *ports5-s9*). Each tap is therefore driven by a feed buffer
beside the tapped net's driver. The 20 ps lag of the gated branches moves
the mean of all registers later, towards the late end of the port
registers, which lies on the long branch wires in the middle of the block.
In run *rel17-s9* the port registers lie from -11.9 to +10.6 ps about the
mean at SS, and the sign-off puts the farthest at 22.5 ps at SS, 17.7 ps at
TT and 14.6 ps at FF.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM inputs need 50 ps of hold, or 55 ps with the 10% derate. At FF a
flop's clock-to-QN is about 35 ps (FF RVT library, small load), and the hold
uncertainty is 8 ps. A flop next to an SRAM on the same clock arrival would
miss hold by 55 + 8 - 35 = 28 ps. The SRAM clock pins are therefore placed at
least 45 ps ahead of the flops that drive them at FF, which leaves 17 ps of
margin without wire delay. The offset is made of buffer delay, so it grows to
about 80 ps at SS. Hold buffers cover what remains after the clock tree.

The offset is built from the register tree itself. Each SRAM has one buffer
beside its pins, driven by a feed buffer on the tree net nearest to it two
buffer levels above the flops, and the feed is moved up the tree one level at
a time until the SRAM leads its earliest driver by 50 ps at FF. Trim buffers in front of the SRAM's buffer then
take back any whole buffer delay of excess. The offset is thus made of the
tree's own levels and scales with the tree between corners. Because a tap
moves by whole levels and a level takes about twice as long at SS as at FF,
the offset at SS comes out at 84 to 140 ps rather than 80 (run *tree-s9*).
No tree level gives the lane 3 staging SRAMs 50 ps of lead at FF, so their
feeds climb to the delay buffers beside the tree's root, at about x = 25 um,
and cross the block to the SRAMs' buffers at x = 180 to 193 um. A feed
longer than 100 um is cut into equal steps by repeaters, because one BUFx24
driving about 245 um of such a feed gave 375 ps of slew at SS, against a
limit of 320 ps (run *rel16-s9*). The cut also shortens the feed's delay. On
the same placement the lane 3 SRAMs lead by 16 to 31 ps at FF with the
repeaters and by -5 to 24 ps without. Once routed, the SRAMs lead their
drivers by 1.1 to 70.4 ps at FF in run *rel17-s9*, and the lane 3 SRAMs by
1.1 to 19.0 ps. Hold repair covers the inputs of every SRAM that leads by
less than 50 ps.

IR drop
~~~~~~~

The sign-off computes power and static IR drop at the typical corner by
default, where the supply is 0.70 V (TT, 25 C) rather than the 0.63 V of the
timing corner. The limit of 3% per rail is therefore 21 mV on
VDD and 21 mV on VSS. The block's share is the whole 3% from its M9 pins, and
the GPU's grid must hold its own share above them, since the drops add.

The SRAMs take 21 x 3 mW = 63 mW. The cells are taken at 30 mW until the
workload run measures them (estimate), so each rail carries about 133 mA, of
which 4.3 mA enters each macro. The figures below use the flow's layer and via
resistances and are estimates for the sign-off run to confirm.

.. list-table:: IR budget per rail (mV)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Budget
     - Logic (est.)
     - Macro (est.)
   * - M1 and M2 followpins and their vias to M5, or the macro's M4 rails to M5
     - 4
     - 0.5
     - 1.8
   * - M5 and M6 straps and their vias
     - 8
     - 0.9
     - 6.9
   * - M7, M8 and M9 straps and their vias
     - 4
     - 0.3
     - 0.5
   * - Reserve
     - 5
     -
     -
   * - Total
     - 21
     - 1.7
     - 9.2

The logic column takes the cell current as 2.5 uA/um2 over the area outside the
macros. The macro column is the larger because each SRAM draws its current
through the M5 straps that cross it. The sign-off counts the SRAMs at their
Liberty power with the 3 mW on top, far above these estimates, and measures
2.03% on VDD and 2.14% on VSS in run *rel-s9*.

Cells
~~~~~

The block is planned at about 48,000 cells, of which at
most 28% may be SLVT.

Measured sizes
--------------

The figures come from the flow's synthesis at ``SLOTS`` = 9 (flat, and a
second synthesis that keeps the hierarchy for the counts per unit) and from the
placement of run *place-s9*. Cell counts include the macros, counted once each.
The counts per unit were taken before the warp timeout fix, which changed only
``pws_packer``.

.. list-table:: Sizes from the first synthesis and placement
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Planned
     - Measured
   * - ``SLOTS``
     - 16
     - 9, nearest 48,000 cells (49,059 against 46,469 at 8 in the sweep)
   * - Cells, ``pws_stamp_in``
     -
     - 6,943
   * - Cells, ``pws_tile_map``
     -
     - 1,481
   * - Cells, ``pws_resident``
     -
     - 12,364
   * - Cells, ``pws_lane_xbar``
     -
     - 2,221
   * - Cells, ``pws_packer`` (4)
     -
     - 19,012
   * - Cells, ``pws_staging_lane`` (4)
     -
     - 3,124
   * - Cells, ``pws_arbiter``
     -
     - 3,847
   * - Cells, ``pws_warp_table`` (4)
     -
     - 8 (the SRAM wrappers)
   * - Cells, ``pws_completion``
     -
     - 123
   * - Cells, ``pws_event_counters``
     -
     - 1,256
   * - Cells, ``pws_ctl``, ``pws_clock_div`` and wrappers
     -
     - 1,212 (with the top's 133)
   * - Cells, total after scan insertion
     - 48,000
     - 48,311 flat at the final RTL (49,059 before the warp timeout fix, 51,591 with the hierarchy kept)
   * - Standard-cell area (um2)
     - 6,000 (estimate)
     - 5,966 after synthesis (10,928 with macros)
   * - SLVT share
     - at most 28%
     - 7.9% of cells after placement (3,863 of 48,796)
   * - Core area (um2) and outline (um)
     - 21,891, 198.7 x 110.2 (estimate)
     - 22,417, 202.50 x 110.70 at RTL freeze (22,334, 199.80 x 111.78 in run *place-s9*)
   * - Die area (um2) and outline (um)
     - at most 23,800, 1.8:1
     - 23,788, 206.82 x 115.02, 1.798:1 at RTL freeze (23,698, 204.12 x 116.10 in run *place-s9*)
   * - Standard-cell area at RTL freeze (um2)
     -
     - 6,693.9 with every flop as its scan flop, and 4,962.5 of macros (run *final-s9*)
   * - Flops per scan chain
     -
     - 660 or 661 (7,926 flops in 12 chains)
