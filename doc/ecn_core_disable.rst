Engineering change: per-core disable
====================================

Release 1.3 adds one control register, CORE_DISABLE, that keeps new tiles off
chosen shader cores, so that a cluster whose core fails test can ship with
three. The change is made as an ECO on the signed-off database of release 1.2.
The RTL, testbench and scripts of release 1.2 stay as they are and still
rebuild its database. The RTL and testbench change is the patch
``eco/core_disable.patch``, which ``make`` applies to a copy of the checkout
under ``build/``, and the netlist change is the script ``flow/eco_core_disable.tcl``
on release 1.2's final database. These run at commit 52b402f. Release 1.4
carries the change in its RTL and is laid out from it, with the rules below.

Register
--------

.. list-table:: New register
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00C
     - CORE_DISABLE
     - RW
     - 0x0000_0000
     - Bit c (c = 0 to 3) DISABLE of core c. Bits 31:4 are reserved.

Before this change offset 0x00C was outside the register map and answered
SLVERR. CORE_DISABLE answers OKAY to reads and writes, in every state of the
core domain, like CTRL. It ignores ``ctl_wstrb`` and takes the whole word.
Reserved bits read as zero and ignore writes. The control reset alone resets
it, and a write taken at the edge that first samples ``ctl_rst_n`` low is
undone, as for CTRL. The core applies the value of the last write as its mask
of disabled cores, which only a reset of both domains together clears.

Placement
---------

A disabled core is given no new tile. Everything else about it runs as before:
a tile already resident on it keeps its slot until its fence is raised or the
slot is released, and the tile's stamps, warps, dispatch, completions and
fence go on as before. Disabling therefore drains a core at tile boundaries.

A stamp of a tile that is not resident is placed by these rules, in order:

1. If its home core is enabled and has a free slot, in the lowest free slot of
   the home core.
2. Otherwise, if an enabled core has a free slot, in the lowest free slot of
   the enabled core with the fewest occupied slots (the lowest core index on a
   tie). MIGRATIONS counts one and the tile's map entry is rewritten with that
   core. A tile whose home core is disabled is placed by this rule.
3. Otherwise, if at least one core is enabled, the release rule applies to the
   enabled cores only. One open warp of each enabled core is closed every
   cycle while the stamp waits, and the first unfinished slot of an enabled
   core whose count reaches zero is released (the lowest enabled core, then
   the lowest slot). RELEASES counts one, and the tile is placed in the next
   cycle by rules 1 and 2. Free slots, open warps and unfinished slots of
   disabled cores take no part.
4. Otherwise every core is disabled. The stamp waits. It releases no slot,
   closes no warp and changes no counter, and it is placed by the rules above
   in the cycle after a core is enabled. Stamps are handled in order, so the
   stamps behind it wait too, and STALLS counts the edges at which
   ``stamp_valid`` is high and ``stamp_ready`` low, as for every other stall.

Occupied slots are counted on the enabled cores only. A stamp of a resident
tile is handled as before, whether or not its core is enabled, including the
wait of a stamp of a finished tile for its fence. That stamp then starts a new
pass, placed by the rules above.

Timing of a write
-----------------

Let A be the ``clk`` edge that takes a write of CORE_DISABLE (a ``ctl_clk``
edge). The core domain holds the mask, which it loads from the register on
each write, so it takes the new value at edge A+1.

* A placement taken at edge A+1 or earlier uses the old value.
* A placement taken at edge A+2 or later uses the new value. A stamp that waits
  is decided again at every edge, so a waiting stamp follows the new value from
  edge A+2.
* ``ctl_bvalid`` for the write appears by edge A, and the master can take the
  response at edge A+2 at the earliest. Every placement taken at or after the
  edge that takes the response therefore uses the new value.
* The release closes of rule 3 happen in the cycle after the decision that
  asks for them, and use the value in force in that cycle.

Resets
------

A core reset alone leaves CORE_DISABLE and the mask as they are. It discards
every stamp that was taken, including one that waits for placement, as
before, and the rasterizer offers them again after the reset. Once the map is
initialized, new tiles are placed by the mask at once.

A control reset alone returns CORE_DISABLE to 0 at the edge at which the rest
of the control domain is reset (edge E+1 of that domain), as the change
request asks. The mask in the core domain stays as it was until the next
write, so no placement changes. Stamps taken before the reset can wait for
placement behind a fence, a staging stall or a release for as long as the
shader cores take, and they stay off a disabled core. Stamps, warps and fences
keep flowing through the control reset, and a stamp that waits because every
core is disabled keeps waiting until a write enables a core.

A reset of both domains together clears the mask. The system then follows
one rule: at power-up the boot code writes CORE_DISABLE while the map is
initialized, so that its response appears by edge R+131 (``rst_n`` released
at R). ``stamp_ready`` rises at edge R+130, the first stamp is taken at R+131
and placed at R+134, and a write taken at edge A is used from A+2. After a
control reset alone no write is needed. CORE_DISABLE reads 0 until it is
written again, so software that reads it back writes it again with the same
value.

Limits of the change
--------------------

.. list-table:: Cases at the limits
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Home core disabled, another core enabled with a free slot
     - Rule 2, a migration, whatever the home core's occupancy.
   * - Home core disabled and every enabled core full
     - Rule 3 on the enabled cores. A free slot of the disabled home core stays unused.
   * - A core disabled while its tiles stream
     - Its resident tiles keep joining their slots and fence as before. Each tile's next pass after its fence, or its next stamp after a release, goes to an enabled core.
   * - A finished tile on a disabled core
     - Its next stamp waits for the fence, then starts a new pass on an enabled core.
   * - Every core disabled, stamps of resident tiles only
     - They are placed as before. Only a stamp of a tile that is not resident waits.
   * - Every core disabled and the head stamp waits
     - Nothing is released or closed, and the stamp buffer fills, so ``stamp_ready`` falls and STALLS counts. A resident stamp behind it waits as well.
   * - A core enabled again
     - It takes part in rules 1 to 3 from edge A+2. Its occupied slots are those of tiles that stayed resident on it while it was disabled, so once drained it is the least-loaded core and takes the migrations until the counts meet.
   * - A write that disables and enables in consecutive writes
     - Each write acts from its own edge A+2. A stamp decided between them sees the first value.
   * - Liveness
     - With at least one core enabled the block is live by the release rule, as before. With every core disabled a new tile waits until a core is enabled, by design.

The Murphi pipeline model of the resident table carries the mask as a rule
that can change it a bounded number of times, at any step. Once the changes
are spent the mask stays, so the model checker's deadlock search applies to
every final mask with a core enabled. The model checks that no new tile is
placed on a disabled core and that a core disabled since a step gains no
occupied slot after it.

Implementation
--------------

RTL
~~~

``pws_ctl`` holds CORE_DISABLE on ``ctl_clk`` beside CTRL, decodes word 3 for
write, read and both responses, and drives the value to the core domain.
``pws_resident`` keeps the mask ``core_disabled`` on ``clk``, loaded from the
register by a write strobe from ``pws_ctl`` and cleared when both resets are
asserted, and masks with it, and with nothing else:

* the free flag of each core (``free_core``), which feeds the home-core test,
  the any-free test and so the release request,
* the least-loaded vote, where a disabled core drops out of every pairwise
  comparison and cannot win,
* the release candidates, through each slot's zero flag, which nothing else
  reads,
* the flush that closes open warps for a release, per core at the packer
  input,
* the release request itself, which needs an enabled core. Without this
  term a stamp that waits with every core disabled still raised the request,
  and the flush of the next cycle closed an open warp on a core enabled in
  that cycle.

The mask is a registered, already-masked view for the decision stage, so the
mask adds one gate after a register output or a comparison, and no gate after
the slot compare that sets the block's worst path.

Netlist change
~~~~~~~~~~~~~~

The netlist is edited by hand, gate by gate, in ``flow/eco_core_disable.tcl``.
Copying the fan-in cones of the changed registers from a synthesis of the
patched RTL was not chosen, because the mask reaches the decision logic, and
through ``take`` every slot register, the stamp buffer and the lookup stage:
about 1,500 registers whose cones hold most of ``pws_resident``. The hand edit
finds the few nets of release 1.2 that carry the masked functions and puts one
gate in front of their loads.

The nets were found by simulating release 1.2's final netlist on random
register values and comparing every net with the functions that the change
masks. Release 1.2 carries each core's free flag, its least-loaded flag and
each pairwise occupancy comparison on nets of their own, some in both
polarities. Two further gates merge a least-loaded flag with other terms
straight from the comparisons and are rebuilt. Each core's release-candidate
flag has a net too, but synthesis drops it from the release of the core's
own slots, where a candidate already implies it, so the mask goes on each
slot's zero flag instead, whose only reader is the release candidate term. The
script names every net that it edits, checks the cell that drives it, and
stops on a database that does not match. With ``PWS_PATCH_LOGIC_ONLY=1`` it
writes the edited netlist before placement. That netlist was simulated against
the synthesis of the patched RTL on random register states during the change
(a scratch script that is not part of the project), and the sign-off's
equivalence check of the ECO proves it.

.. list-table:: Cells of the netlist change
   :header-rows: 1
   :widths: 36 14 50

   * - Part
     - Cells
     - Placed next to
   * - CORE_DISABLE registers and their inverters
     - 8
     - CTRL's register in the control logic
   * - Core-domain copies and their inverters
     - 8
     - the occupancy counters of ``pws_resident``
   * - Decode of word 3, write enable, read data, responses
     - 28
     - the control logic
   * - Free flags (both polarities)
     - 7
     - the free flag gates
   * - Least-loaded vote
     - 21
     - the occupancy comparisons
   * - Zero flags of the release candidates, in the polarity that each load reads
     - 58
     - each slot's zero flag
   * - Flush per core (both polarities), and the release request's enable term
     - 10
     - the packers' close logic and the flush register

That makes 140 cells. Cells of release 1.2 whose outputs
reach no pin once their loads have moved are removed, back through their
inputs, and listed.

Registers, scan and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight new registers are scan flops (SDFHx1, with QN only), named as in the
patched RTL's synthesis (``u_ctl.cfg_core_disable[b]``,
``u_resident.core_disabled[b]``). Each takes an existing leaf net of its own
clock tree: CORE_DISABLE the ``ctl_clk`` leaf of CTRL's register, and each copy
the ``clk`` leaf of its core's occupancy counter. The tree's buffers and every
other sink are left as they are. Each new register is stitched into the chain
of the first register on its leaf, in front of that register, and takes its
scan enable, so the chains stay at 12. The four control registers go into one
chain in a row, in front of the same register, so that chain grows by four,
and the copies join the chains of their occupancy leaves. The CTRL
leaf has 16 sinks and takes the four control registers. The occupancy leaves
have 20 each, and the leaf shared by cores 2 and 3 takes two copies. The
leaves' wires are routed again, and the tree's buffers stay in place, so the
clock slew at TT and the port skew are judged again by the sign-off. The ECO
writes the new chain map beside its database, and ``make check-scan`` shifts
through it on the ECO's netlist.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new cell starts at the mean place of the cells that it connects to, and
legalization moves only new cells: every cell of release 1.2 is LOCKED around
``detailed_placement`` and PLACED after it, and the script stops if one has
moved. Fill cells are removed first and placed again at the end. The wires
of every net that gained or lost a pin are destroyed, and
``flow/eco_route.tcl`` routes them in rounds, each an OpenROAD session of its
own with global routes for the whole block. The detailed router keeps its own
copy of the design once it has read it, so a round that leaves violations
takes the wires off every net that they name, and the next session routes
those as well. Antennas are repaired in the round that routes clean. The
result is the fill
stage of the flow variant ``core_disable``. The three repair passes of the
closure ECO (setup at SS, hold at SS, hold at FF, one corner a session) run on
it unchanged, and the flow's report and GDS stages follow.

Timing
~~~~~~

Release 1.2's worst setup path at SS (+15.0 ps) runs from the decision stage's
slot compare into the slot counters. The new gates sit one gate after the nets
below, none of which lies on that path. Their worst setup slack at SS in
release 1.2, read with ``find_timing_paths -through`` on its final database
and SPEF, leaves room for one gate of about 20 ps at SS:

.. list-table:: Worst setup slack at SS through the edited nets, release 1.2
   :header-rows: 1
   :widths: 50 20 30

   * - Nets
     - Slack (ps)
     - Worst endpoint
   * - free flags of cores 0 to 3 (positive)
     - +72.4, +97.8, +64.4, +117.8
     - ``g_slot[10].count_q[5]``
   * - free flags, negative polarity (cores 1 to 3)
     - +210.4, +147.0, +78.4
     - slot counters and zero flags
   * - least-loaded flags and the two merged gates
     - +88.6 to +264.3
     - ``g_slot[0].tile_q[1]``, counters
   * - flush
     - +173.1
     - packer close records
   * - control reset, map handshake (``ctl_clk``)
     - above +400
     - read data and responses

The tightest, core 2's free flag at +64.4 ps, keeps about 45 ps after its
gate. The flush did not keep its margin: it reached its 160 loads through a
tree of three buffers, which lost their loads to the masked flush gates and
were removed, so one gate a core drives a whole packer's close logic. In run
*cd-s9* that path is the worst at SS, at +1.5 ps. The control registers' paths run at 450 MHz, and the copy's input path
is a single-cycle ``ctl_clk`` to ``clk`` path with one inverter.

Hold: the copy takes the control register's output straight, from a
``ctl_clk`` leaf to a ``clk`` leaf, and is repaired by the hold passes where
needed.

Sign-off and budgets
~~~~~~~~~~~~~~~~~~~~

``signoff/pws_core_disable.toml`` includes ``signoff/pws.limits.toml``, so the
limits are those of release 1.2. Its ``[frozen]`` table starts from release
1.2's final database and keeps ports, pins, pin order, outline, placement and
clock tree. These bounds were set from this notice before the first run, and one was
raised after it, with its reason:

.. list-table:: Bounds of the ECO
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Basis
   * - ``cells_added``
     - 200
     - 151 by the first count of the table above, with room for hold cells
   * - ``cells_removed``
     - 60
     - old gates of the edited nets and the buffers of the flush and zero-flag trees
   * - ``cells_moved``
     - 0
     - every cell of release 1.2 is locked
   * - ``nets_rerouted``
     - 600 (500 before the first run)
     - the nets on the pins of the new cells, about three a gate and five a register, shared in part, the nets of the removed cells, and the five clock leaves and the scan nets that gain a pin. The first run routed 531 nets: its first routing round left violations on nets of release 1.2 next to the new cells, and the second round routed those again as well, which the basis of 500 did not count.

Area: the added cells take under 20 um2 against 7,773 um2 of cells, and the
utilization stays at 52% of the core at RTL freeze.
