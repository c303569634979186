Pixel wave scheduler interface
==============================

The pixel wave scheduler (``pws``) sits between the rasterizer and the four
shader cores of one shader cluster. It takes one 4x4-pixel stamp per ``clk``
cycle, places each tile on a shader core, packs the covered quads into warps of
up to eight quads and sends each warp to its core in two 256-bit beats under
credit flow control. The shader cores return a completion for every warp, and
when the last quad of a finished tile has completed the block raises a fence to
the tile resolve unit. An AXI4-Lite slave on the divided control clock holds the
configuration, the event counters and a window onto the home-core map.

Only behaviour that can be observed at the ports and registers is specified
here. Internal stages are named where a rule depends on them.

Conventions
-----------

Every port is sampled and driven at the rising edge of its clock. A transfer is
taken at an edge at which its valid, and its ready where it has one, are both
high. Edges are counted from the edge that takes the transfer, which is edge 0.
An output appears by edge n when it is driven from a register loaded at edge n,
so that the receiver samples it at edge n+1.

A latency bound holds without contention. This means that the stamp does not
stall, its core has a credit and a free warp ID, no other warp is ahead of it in
its core's queue or about to be granted, and no other fence is pending ahead of
it.

``SLOTS`` is the only parameter of the top module. It sets the number of
resident slots per core, is 9 in the delivered block and may be 8 to 24. It
changes only how often stamps stall. Every other rule here holds for every
legal value.

Ports
-----

The south edge carries the rasterizer, completion, fence and dispatch ports in
the order below, west to east, with bit 0 of every bus westmost. The west edge
carries the clock, resets, control port and test ports.

.. list-table:: South edge ports, west to east
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``stamp_valid``
     - in
     - 1
     - ``clk``
     - rising
     - A stamp is offered.
   * - ``stamp_ready``
     - out
     - 1
     - ``clk``
     - rising
     - The block takes the stamp at the next edge if ``stamp_valid`` is high. Driven by a register.
   * - ``stamp_tile``
     - in
     - 12
     - ``clk``
     - rising
     - Tile ID (4,096 tiles).
   * - ``stamp_tile_end``
     - in
     - 1
     - ``clk``
     - rising
     - Last stamp of this pass over the tile.
   * - ``stamp_quad``
     - in
     - 256
     - ``clk``
     - rising
     - Four quad records, quad q in bits 64q+63:64q.
   * - ``cmp_valid``
     - in
     - 1
     - ``clk``
     - rising
     - A completion is offered. It is always taken.
   * - ``cmp_core``
     - in
     - 2
     - ``clk``
     - rising
     - Core that ran the warp.
   * - ``cmp_warp``
     - in
     - 6
     - ``clk``
     - rising
     - Warp ID given at dispatch.
   * - ``fence_valid``
     - out
     - 1
     - ``clk``
     - rising
     - A fence, high for one cycle. There is no ready.
   * - ``fence_core``
     - out
     - 2
     - ``clk``
     - rising
     - Core whose slot held the tile at its end.
   * - ``fence_tile``
     - out
     - 12
     - ``clk``
     - rising
     - Tile ID.
   * - ``disp_valid``
     - out
     - 1
     - ``clk``
     - rising
     - A dispatch beat. There is no ready.
   * - ``disp_core``
     - out
     - 2
     - ``clk``
     - rising
     - Destination core.
   * - ``disp_warp``
     - out
     - 6
     - ``clk``
     - rising
     - Warp ID, unique per core among warps in flight.
   * - ``disp_beat``
     - out
     - 1
     - ``clk``
     - rising
     - 0 for warp positions 0 to 3, 1 for positions 4 to 7.
   * - ``disp_quad_valid``
     - out
     - 4
     - ``clk``
     - rising
     - Bit q is set when lane q of this beat holds a quad.
   * - ``disp_data``
     - out
     - 256
     - ``clk``
     - rising
     - Lane q in bits 64q+63:64q, the quad record as it was received.
   * - ``disp_credit``
     - in
     - 4
     - ``clk``
     - rising
     - Bit c high for one cycle returns one warp credit of core c.

.. list-table:: West edge ports
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 900 MHz.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - rising
     - Core reset, active low.
   * - ``ctl_rst_n``
     - in
     - 1
     - ``ctl_clk_out``
     - rising
     - Control reset, active low. It is also ARESETn of the AXI master.
   * - ``ctl_clk_out``
     - out
     - 1
     -
     -
     - Control clock, ``clk`` divided by two, forwarded to the AXI master.
   * - ``ctl_awvalid``, ``ctl_awready``
     - in, out
     - 1, 1
     - ``ctl_clk_out``
     - rising
     - Write address handshake. ``ctl_awready`` is driven by a register.
   * - ``ctl_awaddr``
     - in
     - 12
     - ``ctl_clk_out``
     - rising
     - Write byte address.
   * - ``ctl_wvalid``, ``ctl_wready``
     - in, out
     - 1, 1
     - ``ctl_clk_out``
     - rising
     - Write data handshake. ``ctl_wready`` is driven by a register.
   * - ``ctl_wdata``
     - in
     - 32
     - ``ctl_clk_out``
     - rising
     - Write data.
   * - ``ctl_wstrb``
     - in
     - 4
     - ``ctl_clk_out``
     - rising
     - Byte strobes, used by the map window only.
   * - ``ctl_bvalid``, ``ctl_bready``
     - out, in
     - 1, 1
     - ``ctl_clk_out``
     - rising
     - Write response handshake.
   * - ``ctl_bresp``
     - out
     - 2
     - ``ctl_clk_out``
     - rising
     - OKAY (0) or SLVERR (2).
   * - ``ctl_arvalid``, ``ctl_arready``
     - in, out
     - 1, 1
     - ``ctl_clk_out``
     - rising
     - Read address handshake. ``ctl_arready`` is driven by a register.
   * - ``ctl_araddr``
     - in
     - 12
     - ``ctl_clk_out``
     - rising
     - Read byte address.
   * - ``ctl_rvalid``, ``ctl_rready``
     - out, in
     - 1, 1
     - ``ctl_clk_out``
     - rising
     - Read data handshake.
   * - ``ctl_rdata``
     - out
     - 32
     - ``ctl_clk_out``
     - rising
     - Read data.
   * - ``ctl_rresp``
     - out
     - 2
     - ``ctl_clk_out``
     - rising
     - OKAY (0) or SLVERR (2).
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - rising
     - Scan shift enable. Low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test mode. Low in functional operation.
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - rising
     - Scan chain inputs, chain i on bit i.
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - rising
     - Scan chain outputs. Tied low in the RTL, connected when the chains are inserted. In a netlist with chains each bit follows the last flop of its chain, so it has no reset value.

The south edge has 569 pins and the west edge 136. The AXI port has no AxPROT
signals. ``ctl_clk_out`` is the clock of every ``ctl_`` port, including
``ctl_rst_n``.

Stamps
------

The rasterizer offers a stamp with ``stamp_valid``, and the block takes it at
every edge at which ``stamp_valid`` and ``stamp_ready`` are both high.
``stamp_valid`` may rise and fall at any edge, and the stamp fields are used
only at an edge that takes a stamp. The block holds up to five stamps that
have been taken and not yet placed, one in the input register and four in a
stamp buffer, which includes the stamps in the lookup and decision stages.
``stamp_ready`` is a register output. It is high exactly when the core is out
of reset, the map is initialized, ENABLE is set and at most one stamp waited
behind the lookup stage at the edge before, so while the lookup and decision
stages are held at most three more stamps are taken. Stamps are
handled strictly in the order taken, and a stamp that stalls holds every stamp
behind it.

Each stamp carries four quad records.

.. list-table:: Quad record
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Use in the block
   * - 63:52
     - Draw ID
     - Quad 0's draw ID is the draw ID of the whole stamp. The other three are not read.
   * - 51:28
     - Primitive ID
     - Passed through.
   * - 27:24
     - Coverage
     - A quad is covered when this field is not zero. Uncovered quads are dropped.
   * - 23:16
     - Position in the tile
     - Passed through.
   * - 15:0
     - Attributes
     - Passed through.

Every covered quad is sent to the shader core unchanged, as one 64-bit lane of
``disp_data``.

Tiles and slots
---------------

Each core has ``SLOTS`` resident slots. A slot holds one tile pass, which
starts with a stamp of a tile that is not resident and ends when that tile's
fence is raised. Every slot keeps a count of the tile's covered quads that have
been taken and not yet completed. A tile is resident in at most one slot at a
time.

A core can be disabled in CORE_DISABLE. A disabled core is given no new tile,
and everything else about it runs as before: a tile resident on it keeps its
slot, and its stamps, warps, completions and fence go on. In the placement
rules below, a disabled core has no free slot, is never the least-loaded core
and has no slot that can be released, and occupied slots are counted on the
enabled cores only.

A stamp of a tile that is not resident reads the tile's home core from the map.
It is placed in the lowest free slot of the home core. When the home core has no
free slot it is placed in the lowest free slot of the enabled core with the
fewest occupied slots (the lowest core index on a tie), the map entry of the
tile is rewritten with that core, and MIGRATIONS counts one. A tile whose home
core is disabled is therefore always migrated. A slot is occupied from its
allocation until its fence is raised or it is released.

When no enabled core has a free slot, the open warps of unfinished slots of
the enabled cores are closed, one warp a core in every cycle while the stamp
waits, and the first unfinished slot of an enabled core whose count reaches
zero is released (the lowest core, then the lowest slot, when several reach
zero in one cycle). A release can therefore come before
every open warp has been closed, and those warps close by the ordinary rules.
RELEASES counts one and the slot is freed at that edge. The new tile is placed
in the next cycle by the ordinary rule, so it can take another slot if a fence
freed one at the same edge. If the slot lies outside the new
tile's home core, the placement counts as a migration and the map entry is
rewritten as above. A released tile raises no fence for the part already done,
because all of its quads have completed. Its next stamp starts a new allocation
of the same pass. A release can come in the cycle in which a fence frees
another slot, because the placement does not yet see that slot, and RELEASES
counts it. If a fence frees a slot while a new tile waits for a release,
whether the tile takes that slot or a released one is left free.

When every core is disabled, a stamp of a tile that is not resident waits. It
releases no slot and closes no warp, and it is placed by the rules above from
the cycle after a core is enabled. The stamps behind it wait too, and STALLS
counts as for any other stall.

A stamp of a resident tile is added to its slot's count (the number of covered
quads) and its covered quads go to the slot's open warp. The stamp at the head
stalls while any of these holds:

* its slot's count plus 4 exceeds 1023 (the count is 10 bits),
* its core's staging holds fewer than two free warps, not counting the one
  that the stamp placed in the cycle before may take, where the core is that
  of its slot or, for a tile that is not resident, the core that the placement
  rules choose (such a tile waits, and is not migrated for lack of staging),
* its tile is resident and finished, and its fence has not yet been raised,
* its tile is not resident and no slot is free,
* an AXI map access holds the map lookup in that cycle (one cycle per access).

The stall conditions apply to every stamp, covered or not. A core holds at most
32 staged and 64 dispatched warps, which is 768 quads, so the first condition
is a guard that ordinary traffic cannot reach.

With ``TIMEOUT`` at 0 an open warp closes only when it is full, at tile end or
on a release, and each open warp holds one staging warp. An open warp takes
its staging warp with its first covered quad. A core therefore needs
at least ``SLOTS`` + 2 staging warps, or a stamp can wait for ever for two free
ones while every slot of its core holds an open warp. The 32 staging warps of a
core meet this for every legal ``SLOTS``.

A stamp of a finished tile waits for that tile's fence and then starts a new
pass in a new allocation. It is placed as a new tile in the cycle that begins
at the edge by which ``fence_valid`` for the earlier pass appears, unless
another stall condition holds. ``stamp_tile_end`` marks the tile finished after its stamp is counted,
whether or not the stamp has covered quads.

Warps
-----

Every resident slot has its own open warp, so stamps of several tiles can
interleave on one core without closing each other's warps. An open warp takes
its staging warp with its first covered quad. Covered quads fill
the open warp in order, so a warp of n quads holds them in positions 0 to n-1. A
warp holds quads of one tile and one draw ID only. An open warp closes when one
of these happens:

.. list-table:: Warp closing rules
   :header-rows: 1
   :widths: 18 82

   * - Rule
     - Closes
   * - Full
     - When its eighth quad is written. The rest of that stamp's quads open the next warp.
   * - Tile end
     - After the quads of a stamp with ``stamp_tile_end``, with or without covered quads in that stamp.
   * - Draw change
     - When a stamp of its tile, covered or not, carries another draw ID. The warp closes before that stamp's quads, which open the next warp.
   * - Timeout
     - When no quad has reached it for ``TIMEOUT`` cycles. ``TIMEOUT`` = 0 disables this rule.
   * - Release
     - While a new tile finds no free slot in any core, one open warp a core each cycle, as described above.

A warp that has no quads is never dispatched. The timeout is seen at the pins as
follows. Let s be the edge that took the last stamp bringing quads to the open
warp. A stamp of that tile with covered quads, taken at edge s+TIMEOUT with no
stall on the way, reaches the warp in the cycle its timeout expires, joins it
and restarts the count. If no such stamp is taken by edge s+TIMEOUT the warp
closes, and the next covered stamp of the tile opens a new warp. The expiry then
counts as a closing stamp taken at edge s+TIMEOUT for the latency bound.

Timeout and release closes of one core are made one a cycle, and none in a
cycle in which a stamp closes two warps of that core. A warp whose timeout
close is held back by these limits closes in a later cycle and takes no
further quads. If a stamp of its tile reaches it first, the warp closes
before that stamp's quads, as on a draw change, and those quads open the next
warp. A held-back close has no latency bound of its own, since it waits for
other closes of its core.

A new ``TIMEOUT`` value applies to counts that start after it is written. For a
warp already open when ``TIMEOUT`` changes the close time is left free, so the
testbench changes ``TIMEOUT`` only while no warp is open. A write of the same
value, or a control reset with ``TIMEOUT`` already 64, changes nothing.

Quad order is kept within a tile. Covered quads go out in stamp order, and
within a stamp in the order quad 0 to quad 3. Each core dispatches its closed
warps in the order in which they closed, and warps of different tiles that
close in one cycle may go out in either order. All warps of one tile pass go to
one core, except that after a release the rest of the pass can go to another
core once all earlier quads have completed.

Dispatch and credits
--------------------

A warp is sent as two beats in consecutive cycles, beat 0 then beat 1, with the
same ``disp_core`` and ``disp_warp``. Every warp takes both beats, however few
quads it holds. In beat b, lane q (``disp_data`` bits 64q+63:64q) carries warp
position 4b+q, and ``disp_quad_valid`` bit q is set when that position holds a
quad. ``disp_data`` lanes whose ``disp_quad_valid`` bit is clear, and every
dispatch field while ``disp_valid`` is low, carry no meaning.

The block grants a warp every second cycle, so ``disp_valid`` can stay high
every cycle. A grant goes round-robin to the next core after the last granted
one that has a closed warp, at least one credit and a free warp ID. After a
core reset the first grant goes to the lowest core that can be granted. At the grant
the core's credit count falls by one and a warp ID is taken from the core's 64.
Which free ID is taken is left free. An ID stays in flight until its completion
is taken and is not given to another warp before then.

Each core has a credit counter of 6 bits, zero after a core reset. Bit c of
``disp_credit`` high at an edge adds one credit to core c. A credit that would
take a counter beyond 63 is dropped and ERRORS counts one for it.

Completions and fences
----------------------

A completion (``cmp_core``, ``cmp_warp``) is taken at every edge with
``cmp_valid`` high. It subtracts the warp's quad count from the count of the
slot that the warp was packed for and frees the warp ID. A completion for a warp
ID that is not in flight is dropped and ERRORS counts one.

A slot raises its fence when it is finished and its count is zero, whether the
count reached zero by a completion or the tile end came with nothing in flight.
At most one fence is raised per cycle, from the lowest core and then the lowest
slot when several are pending, and the slot is free from the cycle after. The
tile resolve unit must take a fence in every cycle, because there is no ready.
Every tile pass that is not cut by a core reset raises exactly one fence, with
the core of the slot that held it at the end, and only after every completion
for its quads has been taken.

Latencies
---------

.. list-table:: Latency bounds without contention
   :header-rows: 1
   :widths: 36 40 24

   * - Edge 0 takes
     - Output
     - Appears by edge
   * - The stamp that closes a warp, or the timeout expiry
     - First beat of that warp
     - 11
   * - A credit for a core with a warp waiting only for a credit, and with a free warp ID
     - First beat of that warp
     - 6
   * - A completion that brings a finished tile's count to zero
     - ``fence_valid`` for that tile
     - 5
   * - A tile-end stamp that leaves its tile's count at zero
     - ``fence_valid`` for that tile
     - 6

The first three are requirements of the design. The fourth is a checking bound.
A warp closed by a release has no latency bound, and its beats are only required
to follow.

The first two bounds are made of two parts, each of which is a requirement of
its own. A warp becomes eligible for dispatch at the edge at which it is
written into its core's ready queue (``g_packer[c].u_packer.write_pointer``
advances past it), and it is granted at the edge at which the arbiter's grant
register takes it (``u_arbiter.grant_valid`` rises with ``grant_beat`` low and
``grant_core`` equal to c).

.. list-table:: Latency bounds of the internal events
   :header-rows: 1
   :widths: 36 40 24

   * - Edge 0 takes
     - Event
     - By edge
   * - The stamp that closes a warp, or the timeout expiry
     - The warp is written into its core's ready queue
     - 6
   * - The grant of a warp
     - First beat of that warp at ``disp_valid``
     - 5

Without contention the grant follows the ready-queue write at the next edge at
which the arbiter can grant, so the sum of the two parts can exceed the
combined bound by the grant's wait.

Control registers
-----------------

The AXI4-Lite slave decodes byte addresses on ``ctl_awaddr`` and ``ctl_araddr``
bits 11:2. Bits 1:0 are ignored. All registers are 32 bits wide, and reserved
bits read as zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 12 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0001
     - Bit 0 ENABLE. When 0, ``stamp_ready`` is held low and everything behind it keeps running.
   * - 0x004
     - TIMEOUT
     - RW
     - 0x0000_0040
     - Bits 7:0 warp timeout in ``clk`` cycles, 0 disables.
   * - 0x008
     - STATUS
     - RO
     - see text
     - Bit 0 MAP_READY (core out of reset and map initialized, from edge R+130 under Resets), bit 1 CORE_RESET (core held in reset).
   * - 0x00C
     - CORE_DISABLE
     - RW
     - 0x0000_0000
     - Bit c (c = 0 to 3) disables core c for new tiles.
   * - 0x010
     - STAMPS
     - RO
     - 0
     - Stamps taken.
   * - 0x014
     - STALLS
     - RO
     - 0
     - ``clk`` edges with ``stamp_valid`` high and ``stamp_ready`` low while the core is out of reset, including map initialization and ENABLE = 0.
   * - 0x018
     - MIGRATIONS
     - RO
     - 0
     - Tiles placed away from their home core.
   * - 0x01C
     - RELEASES
     - RO
     - 0
     - Unfinished slots released for lack of a free slot.
   * - 0x020
     - WARPS
     - RO
     - 0
     - Warps granted.
   * - 0x024
     - FENCES
     - RO
     - 0
     - Fences raised.
   * - 0x028
     - ERRORS
     - RO
     - 0
     - Credits beyond 63 plus completions for a warp ID not in flight, one per event (up to five in a cycle).
   * - 0x400 to 0x7FC
     - MAP
     - RW
     - 0xE4E4_E4E4
     - Home-core map, 2 bits per tile. Tile t is at 0x400 + 4*(t/16), bits 2*(t%16)+1 : 2*(t%16).

CTRL, TIMEOUT and CORE_DISABLE are reset by the control reset only. The core
applies the value of the last CORE_DISABLE write as its mask of disabled cores.
A control reset alone returns the register to 0 and leaves that mask as it
was until the next write, and only a reset of both domains together clears
the mask. STATUS reads 0x2 while
the core is in reset, 0x0 while the map is initialized and 0x1 after that. The
counters are 32 bits, wrap, and are reset by the core reset only. A counter
read accepted at ``clk`` edge A returns the count as it stood before that edge.
It includes every stamp taken, stall edge, migration, release and grant at
edge A-2 or earlier, and every fence that appears, credit and completion
taken by edge A-3, and no later event.

Map word w holds half w[0] of map row w[7:1], where half 0 is row bits 31:0.
After a core reset every entry holds bits 1:0 of its tile ID, so every word reads
0xE4E4E4E4. A map write changes only the bytes whose ``ctl_wstrb`` bit is set
(four tiles a byte), and a write with no strobe set changes nothing and answers
OKAY. CTRL, TIMEOUT and CORE_DISABLE ignore ``ctl_wstrb`` and take the whole
word.

Let A be the edge that takes a CORE_DISABLE write. A placement taken at edge
A+1 or earlier uses the old value, and one taken at edge A+2 or later the new
value, so every placement taken at or after the edge that takes the write
response uses it. A stamp that waits for placement is decided again at every
edge. The release closes of a waiting stamp take effect in the cycle after its
decision and use the value in force in that cycle.

AXI behaviour
-------------

``ctl_awready`` and ``ctl_wready`` rise together, for one cycle, after an edge
at which ``ctl_awvalid`` and ``ctl_wvalid`` are both high and no write response
is waiting (a response taken at that edge no longer waits, and a map write
whose response has not appeared still does). The slave therefore takes
address and data at one edge and waits for both. ``ctl_arready`` rises for one
cycle after an edge at which ``ctl_arvalid`` is high and no read response is
waiting (a response taken at that edge no longer waits, and a map read whose
response has not appeared still does). One write and one read
can be outstanding at a time.

``ctl_bvalid`` or ``ctl_rvalid`` rises by the edge after acceptance for every
access except the map window, and within 16 ``ctl_clk_out`` cycles of
acceptance for a map access. It holds, with its response and data, until the
edge at which ``ctl_bready`` or ``ctl_rready`` is high. Accesses take effect in
the order of the edges that accept them, and a read accepted at the same edge as
a write takes effect first, so it returns the value from before the write.

An access answers SLVERR, and a write then changes nothing, in these cases:

* the address is not in the register map,
* a write to STATUS or to a counter,
* a read of a counter, or any map access, while the core is in reset or the map
  is being initialized (STATUS.MAP_READY = 0).

Every other access answers OKAY. ``ctl_rdata`` carries no meaning with SLVERR.
After a read of STATUS has returned MAP_READY = 1, counter and map accesses
answer OKAY until the next core reset. An access in progress when a core reset
arrives answers either OKAY or SLVERR.

A stamp looks up the map in one cycle, and a map access from the AXI port takes
the map for one ``clk`` cycle and holds the stamp lookup for that cycle, so
neither can starve the other. A map write becomes visible to every stamp taken
after its write response appears. The placement of a stamp taken earlier that
looks up its tile after the write is left free.

Clocks
------

``ctl_clk`` is ``clk`` with every second pulse removed by a clock gate, and
``ctl_clk_out`` is the same gated clock at the pin. Each ``ctl_clk_out`` pulse
is one ``clk`` high phase, so the period is 2.222 ns with a 25% duty cycle, and
its rising edges coincide with every second rising edge of ``clk``.
In functional operation (``test_mode`` low) these rules hold at all times:

* two rising edges of ``ctl_clk_out`` are never closer than two ``clk``
  periods, and no pulse is shorter than a ``clk`` high phase,
* a reset of either domain alone leaves ``ctl_clk_out`` running at 450 MHz,
* while both resets are asserted, ``ctl_clk_out`` stops low. It has no rising
  edge after the later of two edges, the third consecutive ``ctl_clk`` edge
  that samples ``ctl_rst_n`` low and the ``clk`` edge that follows the first
  ``clk`` edge to sample ``rst_n`` low,
* once stopped, ``ctl_clk_out`` starts again at 450 MHz only when ``rst_n`` is
  sampled high. With R the first ``clk`` edge that samples ``rst_n`` high, its
  first rising edge is at ``clk`` edge R+3, and the control domain then stays
  in reset for at least two more ``ctl_clk`` edges. ``ctl_rst_n`` is sampled on
  ``ctl_clk`` only, so a release of ``ctl_rst_n`` while the clock is stopped
  takes effect only after ``rst_n`` is released. The AXI master is clocked by
  ``ctl_clk_out`` and sees no edge in that time.

With ``test_mode`` high every clock gate is open, so ``ctl_clk`` and
``ctl_clk_out`` follow ``clk``. All paths between the two clocks are synchronous.

Clock gating
~~~~~~~~~~~~

The slot fields and counters of each core are clocked through clock gates
(``u_resident.g_gate[c].u_field_gate`` and ``u_count_gate``). In functional
operation, once both resets have been high for two edges, these clocks pulse
only at edges at which their registers load:

* the field clock of every core pulses at the edge at which a stamp's decision
  is taken, and at every edge while the head stamp stalls, since a decision can
  allocate or release a slot in any core,
* the count clock of core c pulses at those edges too, and at edge 3 of every
  completion of core c, when its decrement is applied.

A stamp that does not stall is decided at edge 3. So once every stamp that was
taken has been decided, and no completion of core c was taken at the three
edges before, neither clock of core c pulses.

Resets
------

Both reset pins are timed inputs sampled on a clock edge. ``rst_n`` is sampled
on ``clk`` and ``ctl_rst_n`` on ``ctl_clk``, and each must be held low for at
least two edges of its clock. Each reset affects only its own domain.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Returns to reset state
     - Keeps running
   * - Core (``rst_n``)
     - Map (initialized again), every slot, warp, queue, credit, warp ID and event counter. ``stamp_ready`` is low, and completions and credits are ignored.
     - The control domain and ``ctl_clk_out``. CTRL, TIMEOUT and CORE_DISABLE keep their values, and so does the mask of disabled cores. STATUS reads CORE_RESET, and counter and map accesses answer SLVERR.
   * - Control (``ctl_rst_n``)
     - CTRL, TIMEOUT, CORE_DISABLE and the AXI slave. The ready outputs are low and no response is pending. ENABLE becomes 1, TIMEOUT 64 and CORE_DISABLE 0.
     - Stamps, warps, completions, fences, the mask of disabled cores and ``ctl_clk_out``.
   * - Both
     - Everything above, and every core is enabled. ``ctl_clk_out`` stops low as stated under Clocks.
     - Nothing.

Let E be the first edge that samples a reset pin low, with edges counted on the
clock of that reset's domain. Every ready output of that domain (``stamp_ready``
for the core, ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` for the
control domain) is low from edge E, because its register also takes the pin. The
logic behind it is reset at edge E+1 and every edge after while the reset lasts.
A transfer taken at edge E is therefore discarded, and no port takes a transfer
from edge E+1 while its domain is in reset. In particular:

* a stamp, completion or credit taken at edge E has no effect,
* a CTRL, TIMEOUT or CORE_DISABLE write taken at edge E is undone by the
  reset, and a map write taken at edge E may or may not reach the map. A map
  write accepted earlier whose response has not appeared may or may not reach
  the map either,
* ``fence_valid`` and ``disp_valid`` are low from edge E+1. A fence that
  appears by edge E is genuine. A beat 0 that appears by edge E may lack its
  beat 1, and the shader cores, which reset their dispatch state at the same
  edge, discard it,
* ``ctl_bvalid`` and ``ctl_rvalid`` are low from edge E+1,
* a control reset causes no map access of its own.

Every output except ``disp_data`` and ``ctl_rdata`` is at a known level from
edge E+1 and stays known. The reset value of every output other than
``ctl_clk_out`` is 0. The divider that makes ``ctl_clk_out`` has no reset, and
only a stop during a full reset sets it to a known state. A four-state
simulation must therefore hold ``rst_n`` and ``ctl_rst_n`` low together from
time zero for at least four ``clk`` cycles.

At power-up the registers can hold any values, so the divider can stop
``ctl_clk_out`` before any ``ctl_clk`` edge has sampled ``ctl_rst_n`` low. The
control domain is therefore held in reset from a stop until the second
``ctl_clk`` edge after the restart, and every AXI output except ``ctl_rdata``
is low from the first edge after the restart. The values that the AXI outputs
show before that edge are undefined, so at power-up ``ctl_rst_n`` must stay low
until at least the second ``ctl_clk_out`` edge after the restart, which is edge
R+5 below. The AXI master shares ``ctl_rst_n`` and ignores the port until then.
In a reset sequence that follows the rules under Clocks the hold changes
nothing at the pins, because the control domain is in reset over the same
edges.

Let R be the first ``clk`` edge that samples ``rst_n`` high. The core runs from
edge R+2. Credits and completions are counted from edge R+4 (the shader cores
send none earlier). The map is initialized in the 128 cycles after the core
leaves reset. From edge R+130 STATUS reads MAP_READY = 1, counter and map
accesses answer OKAY, and with ENABLE set ``stamp_ready`` is high. Stamps of
every tile then start new passes, and tiles that were in flight at the reset
never raise their fence.

A core reset discards a stamp that waits for placement with every other stamp
taken before it, and the mask of disabled cores applies to the placements
after the reset as it stands. A control reset alone changes no placement,
because the mask stays as it was. A stamp that waits because every core is
disabled keeps waiting until a CORE_DISABLE write enables a core.

Let Rc be the first ``ctl_clk`` edge that samples ``ctl_rst_n`` high. The AXI
ready outputs stay low through edge Rc+1, and a request that the master holds
from edge Rc is taken by edge Rc+8.

Connected units
---------------

The rasterizer must:

* give every stamp of one tile pass in order, with ``stamp_tile_end`` on the
  last one, and put the same draw ID in all four quad records,
* treat every tile pass not fenced before a core reset as lost, and offer its
  stamps again after the reset.

The shader cores must:

* reset their dispatch state with ``rst_n``,
* after each core reset, return their buffer depth as credits, no earlier than
  edge R+4 (an edge R+4 credit is counted), and never hold more than 63
  credits with the block,
* take both beats of every warp without backpressure, as each credit
  guarantees buffer space for one warp,
* return exactly one completion for each warp, after its beat 1, with the
  ``disp_core`` and ``disp_warp`` of the dispatch, one completion per cycle for
  the four cores together, and none before edge R+4,
* return one credit for each warp whose buffer entry has been freed.

The tile resolve unit must take a fence in every cycle in which
``fence_valid`` is high.

The AXI master must be clocked by ``ctl_clk_out`` and reset by ``ctl_rst_n``,
so that no AXI transfer survives a control reset, and must keep its valid
outputs low while ``ctl_rst_n`` is low.

On a cluster with a disabled core the boot code must write CORE_DISABLE at
power-up while the map is initialized, so that its response appears by edge
R+131. ``stamp_ready`` rises at edge R+130, the first stamp is taken at R+131
and placed at R+134, and a write taken at edge A is used by placements from
edge A+2. A control reset alone needs no write,
since the core keeps its mask and stamps may flow through it. CORE_DISABLE then
reads 0 until it is written again, so software that reads the register back
writes it again after the reset, with the same value.

Concurrent requests
-------------------

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A stamp's increment and a completion's decrement on one slot in one cycle
     - Both apply, and the next stamp sees the result, including for its stall check.
   * - A tile end and a completion that together leave a slot's count at zero in one cycle
     - The fence is raised as if either had come last.
   * - A stamp reaching a warp in the cycle its timeout expires
     - The stamp joins the warp and the count restarts.
   * - A timeout expiry in a cycle in which other closes of the same core hold its close back
     - The warp closes in a later cycle and takes no further quads. A later stamp of its tile opens a new warp.
   * - A stamp looks up a map row written in the same or one of the two previous cycles
     - The lookup sees the written entry, and the other entries of the row keep their contents.
   * - An AXI map access and the stamp lookup in one cycle
     - The AXI access takes the map and the stamp looks up one cycle later.
   * - An AXI map write and a migration write to one entry close together
     - The order is free, and the entry ends with one of the two values. Other entries are unchanged.
   * - Two fences ready in one cycle
     - The lower core goes first, then the lower slot. The other follows in a later cycle.
   * - A credit and a grant of one core in one cycle
     - The counter takes both. A counter at 63 stays at 63 and counts no error.
   * - A credit for a core whose counter is at 63 with no grant
     - The counter stays at 63 and ERRORS counts one.
   * - A completion for a warp ID not in flight
     - It is dropped, no slot changes and ERRORS counts one. If the same ID is granted within three cycles of it, the outcome is free.
   * - A completion freeing a warp ID and a grant of that core in one cycle
     - Whether the grant can take the freed ID is free. It can from the next cycle.
   * - A fence or release freeing a slot in the cycle a new tile is placed
     - Whether the placement sees the freed slot is free. It does from the next cycle.
   * - Two stamps of a new tile in consecutive cycles
     - The second joins the slot the first allocated.
   * - A tile end followed at once by the next stamp of that tile
     - The next stamp sees the tile finished and waits for its fence.
   * - A stamp whose tile's slot is released and given to another tile between the stamp's lookup and its placement
     - The stamp never joins another tile's slot. It is placed as a new tile, unless the slot was just given to its own tile, in which case it joins it.
   * - An AXI read and write accepted at one edge
     - The read returns the value from before the write.
   * - A CORE_DISABLE write and a placement close together
     - A placement taken at edge A+1 or earlier after the write's edge A uses the old value, one taken at A+2 or later the new value.
   * - A CTRL write of ENABLE = 0
     - No stamp is taken after edge A+1, where A takes the write, so none once the master can take the response. Stamps already taken drain.
