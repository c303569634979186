Design review
=============

The plan was reviewed against the requirements before design work began, and
each finding below was shown with a failing case and fixed in the plan. Rows 1
to 15 came from the first review, which covered ordinary operation, limits and
mode changes, and the budgets. Rows 16 to 20 came from a second review of the
fixed plan. Row 21 came from the gate-level simulation of the first routed
run (*route-s9*). Rows 22 to 26 came from the review of the change notice for
the per-core disable (release 1.3, ``doc/ecn_core_disable.rst``) by a reviewer
who had the requirements, the released specification and the notice only, and
row 27 from the bench of that change. Rows 28 to 30 are faults of release 1.3
found at the ports, mended in the RTL of release 1.4, and rows 31 to 33 came
from the runs of that RTL (*t15-s9*, *rel15-s9* and *rel16-s9*). Bench runs are named by their ``test`` plusarg. Model runs are
named as in ``model/run_models.sh``, where ``fence_msg`` checks the message
model ``model/murphi/pws_fence_msg.m`` and ``resident_pipe`` the pipeline model
``model/murphi/pws_resident_pipe.m``. The other model runs remove one rule
from a model and must end in a counterexample. Physical rows name the flow
stage or sign-off run that checks them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one open warp per core, tiles T and T+64 share home core 0 and their alternating stamps close each other's warps. Every warp holds 4 quads and still takes two beats, so intake falls to 0.5 stamps per cycle.
     - High
     - One open warp per resident slot, staging entries from a free list of 32 per core, and no close on a change of tile.
     - ``test=interleave``, ``test=workload``, ``test=stalls`` (an open warp in every slot of a core with ``TIMEOUT`` at 0), model runs ``fence_msg`` and ``fence_msg_small_staging``
   * - 2
     - A stamp that does not close its warp cannot meet the stamp latency. With 2-quad stamps its quads wait for three more stamps, and after a timeout close for 64 cycles.
     - High
     - The latency is counted from the stamp that closes the warp, or from the timeout expiry.
     - ``test=latency`` (closing stamp to first beat within 11 cycles), ``test=timeout``
   * - 3
     - A tile end one cycle before the decision is missed. The next stamp of the tile, compared one cycle early, joins the finished slot, and the stamp after it stalls with that warp open, which deadlocks with ``TIMEOUT`` at 0.
     - Medium
     - The decision takes valid, finished and count from the current registers and compares the stamp with the tile of the stamp decided in the previous cycle, which finds a slot allocated at the last edge.
     - ``test=fence`` (tile end then next pass back to back, two stamps of a new tile back to back), model runs ``resident_pipe`` and ``resident_pipe_no_previous_compare``
   * - 4
     - Credits return long before completions, so after 64 grants a warp ID still in flight is reused and its warp table entry overwritten.
     - Medium
     - A grant needs a ready warp, a credit and a free warp ID.
     - ``test=credits`` (completions delayed past 64 warps)
   * - 5
     - A map row holds 32 tiles, so a migration's masked write and the next stamps' reads meet on one row in ordinary traffic.
     - Medium
     - A forwarding register for the row written in the last two cycles, and an SRAM model that returns the old row on a read in the write cycle.
     - ``test=migration`` (a migrated tile that ends at once and starts again), model runs ``resident_pipe`` and ``resident_pipe_no_map_forward``
   * - 6
     - With 4 x ``SLOTS`` + 1 tiles begun and none ended, the last tile's stamp waits for a free slot while the tile ends that would free one wait behind it, so the block deadlocks.
     - High
     - With no free slot anywhere, the open warps of all unfinished slots are closed and the first unfinished slot whose count reaches zero is released.
     - ``test=migration`` (4 x ``SLOTS`` + 8 open tiles at ``SLOTS`` = 9), ``test=fence`` (slot reuse after a release), model runs ``fence_msg`` and ``fence_msg_no_release``
   * - 7
     - After a core reset alone, credits restart at 16 while the shader buffers are still full, and an old completion frees a reallocated warp ID, so a tile is fenced early.
     - High
     - Credits are zero after reset and the shader cores return theirs. A core reset comes with a reset of the shader cores' dispatch state.
     - ``test=core_reset`` (shader model reset alongside), ``test=credits`` (credits after a core reset)
   * - 8
     - A slot whose clock gate stays closed through a core reset keeps its valid bit and count, so the slot is lost.
     - High
     - Every clock gate's enable includes its domain's reset.
     - ``test=core_reset`` (no stamps during the reset, then the same tiles again)
   * - 9
     - An uncovered tile-end stamp never raises its fence, because the count is already zero and only completions set fence pending.
     - Medium
     - Fence pending is also set when a tile end leaves the count at zero, including with a decrement in the same cycle.
     - ``test=fence`` (uncovered last stamp, tile end and completion in one cycle), model runs ``fence_msg`` and ``resident_pipe``
   * - 10
     - An AXI map write in the first cycle after reset is overwritten by the initialization, and a read of a row not yet written returns unknown data.
     - Medium
     - The map window answers SLVERR until initialization is done, and an AXI map access takes the map for one cycle so that stamps cannot starve it.
     - ``test=axi`` (access in the first cycle after reset, access under sustained stamps)
   * - 11
     - A registered ready output stays high in the cycle a reset arrives, and the forwarded control clock runs at 900 MHz through a control reset with one short cycle at release.
     - Medium
     - Ready outputs fall with the reset, and the divider toggle is cleared only while both resets are asserted. Rows 19 and 20 replace both mechanisms.
     - ``test=core_reset``, ``test=ctl_reset``
   * - 12
     - The band below the 56 um macro groups holds about 8,900 um2, so 6,000 um2 of cells would stand at 67% there before scan and repair, while the space between the groups stays empty.
     - Medium
     - Logic is placed around the macros, and density is checked by region at placement.
     - ``make place``, density read by region from the placed design
   * - 13
     - The write bus of a higher lane crosses the read bus of a lower one, six pairs of 64-bit buses 175 to 250 um long.
     - Low
     - The bus plan gives write and read buses their own layers.
     - global route of the flow, congestion report
   * - 14
     - The AXI master runs on the forwarded clock, whose gated waveform has a 25% duty cycle, so delays counted from ``clk`` are wrong.
     - Low
     - AXI delays are given against ``ctl_clk_out`` as a generated clock with edges 1, 2 and 5 of ``clk``.
     - sign-off timing, mode ``func``
   * - 15
     - An SRAM clock offset of 60 ps at SS shrinks to about 34 ps at FF, below the 50 ps macro hold (suspected).
     - Low
     - The offset is set for at least 45 ps at FF, and hold buffers cover the rest.
     - hold slack after the clock tree (``flow/post_cts.tcl``), sign-off timing, mode ``func``
   * - 16
     - A stamp's early lookup hits slot s for tile A, and in the next cycle s is released and given to tile B. The stamp joins B's slot, so A's quads are counted against B and packed into B's warp, and B's fence comes at the wrong time.
     - High
     - The early hit is cancelled when its slot was allocated or released since the compare, unless the stamp matches the tile just written into it. The stamp then takes the miss path and is placed afresh.
     - ``test=fence`` (slot reuse after a release, a release and a fence in one cycle), model runs ``resident_pipe`` and ``resident_pipe_no_cancel``
   * - 17
     - One tile with heavy overdraw on one core can have 768 quads in flight (32 staged and 64 dispatched warps of 8 quads), but an 8-bit count stalls its stamps at 252 while staging and credits still have room, so throughput drops under long shader latency.
     - Medium
     - The count is 10 bits and a stamp stalls only when the count plus 4 exceeds 1023, which ordinary traffic cannot reach.
     - ``test=stalls``, ``test=workload``, model run ``fence_msg`` (no deadlock on the count stall with ``TIMEOUT`` at 0)
   * - 18
     - A shader core that returns its credits right after its own reset sends them while the block's reset sampler still holds the core domain in reset. The credits are lost, so that core has fewer credits than buffer entries from then on, or none at all.
     - High
     - Credits and completions are ignored while the core domain is in reset, and the shader cores send none before the fourth ``clk`` edge after the first edge that samples ``rst_n`` high. A credit at that edge is counted.
     - ``test=credits`` (first credit exactly at that edge), ``test=core_reset``
   * - 19
     - With the divider gate held open while both resets are asserted, ``ctl_clk_out`` passes every ``clk`` pulse and runs at 900 MHz, twice the AXI master's clock.
     - Medium
     - While both resets are asserted, and once the control domain has seen its reset on two ``ctl_clk`` edges, the toggle is cleared with the gate closed, so the clock stops low. It restarts at 450 MHz only when ``rst_n`` is sampled high, and the control reset is then held for at least two more edges. A release of ``ctl_rst_n`` alone is seen only after the restart.
     - ``test=ctl_reset`` (``ctl_clk_out`` period never below two ``clk`` periods across control, core and full resets)
   * - 20
     - A ready output gated by the asynchronously asserted reset forms an untimed path from the reset pin to the ready pin. A reset arriving late in a cycle drops ready just before the edge, so the master and the block can disagree on whether a transfer was taken.
     - Medium
     - Both reset pins are timed inputs sampled on their clock. Each ready output is a register that also takes the reset pin, so it falls at the edge that first samples the reset, and a transfer taken at that edge is discarded in the block and in the master, which shares the reset.
     - ``test=core_reset``, ``test=ctl_reset``, sign-off timing, mode ``func``
   * - 21
     - At power-up the divider's count of control reset edges can already read full, so with both resets asserted from time zero ``ctl_clk`` stops before any edge has sampled ``ctl_rst_n`` low. The control domain leaves the stop with its power-up values, and the AXI port shows responses that were never requested.
     - High
     - A register on ``clk`` holds the control domain in reset, and every AXI output except ``ctl_rdata`` low, from a stop until the second ``ctl_clk`` edge after the restart. A stop that follows the rule of row 19 sees no change at the pins.
     - Sign-off gate-level simulation (random and all-ones power-up states), every bench run on the RTL with ``+verilator+rand+reset+1`` and ``+2``
   * - 22
     - Core 3 failed test and CORE_DISABLE reads 0x8. A control reset alone returns the register to 0 while stamps keep flowing, and no AXI access is possible until the reset ends, so new tiles homed on core 3 are placed there. Their warps go to the failed core, their fences never come, and the block stalls. Power-up has the same hole, since ENABLE resets to 1.
     - High
     - The register's reset value and domain are those of the change request and stay. The core applies the value of the last write as its mask, which a control reset alone leaves as it was and only a reset of both domains clears (release 1.4, row 30). At power-up the boot code writes CORE_DISABLE while the map is initialized, with its response by edge R+131.
     - ``test=ctl_reset`` (register 0 and mask kept after a control reset alone in mid-traffic, write in the first cycle after the reset), ``test=axi`` (writes during map initialization)
   * - 23
     - The nets to edit are found by random simulation. A net whose function differs from the flag only in rare states, such as a fence term next to a slot's zero flag, could be taken for it, and masking all its loads would keep a disabled core's finished tile from ever raising its fence.
     - Medium
     - Loads are chosen by the RTL's function: the zero flag is read only by the release candidates, and the free and least-loaded flags only by the placement. Before placement the edited netlist was simulated against the synthesis of the patched RTL at every register input on 4,096 random register states at three seeds (a scratch script, not part of the project), and the sign-off's equivalence check of the ECO proves it.
     - Sign-off ``equiv`` of ``pws-core_disable``, ``test=fence`` (a core disabled while its tiles stream, each tile fences)
   * - 24
     - The notice gave no slack for the decision paths that the mask lengthens, against the +15.0 ps of release 1.2's worst path, and an inserted gate takes every load of the net that it replaces.
     - Medium
     - The worst setup slack at SS through every edited net was read on release 1.2's database (the least is +64.4 ps, core 2's free flag) and is in the notice. The closure ECO's setup pass at SS follows the edit.
     - Sign-off ``slack`` of ``pws-core_disable`` (run record of the ECO)
   * - 25
     - The bounds of the ECO did not follow from their basis (``nets_rerouted`` 400 against about 460 by the notice's own count), the repair passes could move cells of release 1.2, and the clock leaves that gain the new registers are routed again without a check.
     - Medium
     - ``nets_rerouted`` is 500, counted from the new cells' pins. The repair passes lock every cell that they do not change, and a resized cell that moves fails the ``placement`` item of ``[frozen]``. The leaves' sink counts are in the notice, and the clock slew and port skew of the ECO's database are judged by the sign-off and the clock report.
     - Sign-off ``frozen`` and ``goals`` of ``pws-core_disable``, ``make clock-report`` at SS, TT and FF on the ECO's database
   * - 26
     - A Murphi rule that can change the mask at any step is always enabled and always leads to a new state, so the deadlock search never fires and a bug that hangs one core with the others disabled would pass.
     - Medium
     - A hold rule freezes the mask at any step, and liveness is proved from held states only. One held run with every core disabled must fail, which shows that the check can.
     - Model runs ``resident_pipe_held_all_on``, ``resident_pipe_held_core0_off``, ``resident_pipe_held_core1_off`` and ``resident_pipe_held_all_off`` (must fail)
   * - 27
     - With every core disabled and ``TIMEOUT`` at 0, a new tile waits. Its decision still raised the release request, so the flush register was set, and when a write enabled core 2 the flush of the next cycle closed an open warp of a tile resident on core 2, a short warp with no closing event.
     - Medium
     - The release request needs an enabled core, so a stamp that waits with every core disabled closes no warp.
     - ``test=stalls`` (no warp closes across the enable write)
   * - 28
     - ``TIMEOUT`` = 7, tiles X and W new on one core. X has one covered quad at edge t0, and W's stamp at t0+7 fills its warp and ends its tile, so its two closes fall in X's expiry cycle and the picker closes nothing. X's stamp at t0+8 joined the expired warp and restarted its count, so X went out as one warp of two quads instead of two of one.
     - Medium
     - A warp whose count has reached 0 with quads in it is expired and takes no further quads. A stamp of its tile closes it first, as on a draw change, and the picker never closes a warp that its stamp closes.
     - ``test=timeout`` (the sequence above on cores 0 and 3, and an expiry beside a draw-change and tile-end close followed by a covered stamp at gap ``TIMEOUT`` + 1), ``make bench-slots`` at ``SLOTS`` = 24
   * - 29
     - After an odd number of map accesses the acknowledge toggle is 1, and a control reset alone set the request toggle to 0. The core then read map word 0 of its own accord and held the stamp lookup for a cycle, so ``stamp_ready`` fell for two edges and a stamp taken at its expiry edge opened a new warp. A reset that cut an access did the same when the core answered after it.
     - Medium
     - A control reset copies the acknowledge toggle into the request toggle, and the core starts no access and holds its toggle while ``ctl_rst`` is high, so both sides agree when the reset ends.
     - ``test=ctl_reset`` (a control reset after a map read under stamps at every edge, resets that cut a map read one to three edges after it is taken, and a read held from Rc), ``make bench-slots`` at ``SLOTS`` = 24
   * - 30
     - Core 3 disabled at power-up, core 0 holds its completions and new tiles of core 3 wait behind a fence. A control reset alone set the core's mask to 0 from the second edge after E+1, so the waiting tiles were placed on core 3 after the reset even with ``stamp_valid`` held low until the rewrite of CORE_DISABLE. No rule for the system can close this, since stamps already taken can wait for as long as the shader cores take.
     - High
     - The core loads its mask on each CORE_DISABLE write and keeps it through a reset of either domain alone. Only a reset of both domains clears it. The register still reads 0 after a control reset.
     - ``test=ctl_reset`` (the sequence above with a rewrite after the reset, and with stamps flowing through it and no rewrite), ``make bench-slots`` at ``SLOTS`` = 24
   * - 31
     - The mend of row 29 made the map acknowledge read the control reset. With ``test_mode`` free, as in the flow's repair sessions, a path ran from the ``ctl_rst_n`` pin through the reset sampler's test bypass into that flop and was timed against ``ctl_clk_out``. It missed hold by 22.4 ps at FF and left the repair no setup room, so the real path from ``map_req_toggle`` missed hold by 12.7 ps at FF in the sign-off.
     - Medium
     - The core logic takes the control reset from the sampler's flops without the bypass (``ctl_rst_core``), so no path runs from the pin into core logic. Functional behaviour is unchanged.
     - Sign-off ``slack`` (hold at FF in ``func`` and ``shift``), run *t15-s9*
   * - 32
     - At power-up the control clock can stop before any ``ctl_clk`` edge has reset the CORE_DISABLE write strobe (row 21). The mask of row 30 was cleared while both resets were high and then loaded the strobe's power-up value after the core reset ended, so a core could start disabled. The final netlist showed it from one random start.
     - High
     - The mask takes the strobe only while the control reset is low, by which time the control domain has seen its reset on two edges.
     - Sign-off gate-level simulation (random and all-ones power-up states), run *rel15-s9*
   * - 33
     - The lane 3 staging SRAMs lead their drivers by less than 50 ps at FF from every tree level, so their feeds climb to the net beside the tree's root and cross the block. In run *rel16-s9* one BUFx24 drove 245 um of feed wire to each of two of them, and their buffers' inputs reached 375 and 365 ps of slew at SS, against a limit of 320 ps.
     - Medium
     - A feed longer than 100 um is cut into equal steps by repeaters. The closure ECO leaves clock nets alone, so it reports such a miss for the clock tree stage.
     - Sign-off ``electrical`` (slew at SS), run *rel17-s9*
