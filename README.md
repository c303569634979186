# pws, the pixel wave scheduler

`pws` schedules pixel work for one shader cluster of a tile-based mobile GPU. It takes one 4x4-pixel stamp per cycle from the rasterizer, assigns each tile to one of four shader cores, packs the covered quads into 8-quad warps held in SRAM staging buffers, and dispatches them as 256-bit beats under credit flow control. Completions from the cores return each tile's quad count, and a finished tile raises its fence to the tile resolve unit. A control register, CORE_DISABLE, keeps new tiles off chosen cores, so that a cluster whose core fails test can ship with three. The block is one flat level in ASAP7 at 900 MHz (1.111 ns, closed at SS 0.63 V 100 C), about 48,000 cells and 21 SRAM macros, built from SystemVerilog RTL through OpenROAD-flow-scripts with the project's own Tcl hooks.

![pws release 1.4 layout by unit](runs/rel17-s9.png)

The routed block of release 1.4 at `SLOTS` = 9, die 206.82 x 115.02 um, standard cells shaded by unit, the 21 SRAMs outlined with their pin side marked, power straps faint and the pins ticked on the south and west edges (`make picture`, run `rel17-s9`, whose layout `rel18-s9` rebuilt).

## Status

Release 1.4 is signed off. Its RTL carries the per-core disable and the mends of the timeout close, the AXI map handshake and CORE_DISABLE across a control reset alone (design review rows 28 to 30). Run `rel18-s9` (`runs/rel18-s9.rst`) is `make signoff` at 8 threads from a clean clone of ce7723b, which took 1 h 45 min. Every own check passed with all three latencies held, the sign-off gave `SIGNOFF PASS`, and `signoff run signoff/pws.toml --release` on that database gave `SIGNOFF PASS`. The outline, floorplan and limits are those of release 1.2.

| target | required | release 1.4 (`rel18-s9`) |
|---|---|---|
| clock at SS | 1.111 ns, setup and hold in `func` and `shift` | setup +24.8 ps at SS, +284.9 ps at FF; hold +27.7 ps at SS, +20.5 ps at TT, +5.5 ps at FF in both modes |
| throughput | at least 0.99 stamps and 0.99 beats a cycle | 1.00 and 1.00 |
| stamp to warp eligible | at most 6 cycles | 5 (closing stamp to ready-queue write), RTL |
| grant to first beat | at most 5 cycles | 3, RTL |
| completion to fence | at most 5 cycles | 4 on the RTL and on the final netlist |
| closing stamp to first beat, credit to first beat | at most 11 and 6 cycles (checking bounds) | 9 and 5 on the RTL and on the final netlist |
| cells | about 48,000 | 48,859 synthesized (macros included), 44,563 in the final netlist without buffers and ties |
| outline | 1.8:1, long side south, 52% at RTL freeze | die 206.82 x 115.02 um (1.798:1, 23,788 um2), core 202.50 x 110.70 um, 52.1% with the synthesis of release 1.4 |
| SLVT share | at most 28% of cells | 6.51% (3,786 of 58,173 cells) |
| static IR drop | at most 3% per rail, 3 mW per SRAM | VDD 2.03%, VSS 2.13% |
| port registers | within 5% of the period (55.6 ps) of the mean arrival | 11.9 ps at SS, 11.2 at TT, 11.7 at FF (clock report), 22.5, 17.7 and 14.6 ps in the sign-off |
| clock pin slew | at most 60 ps at TT | 39.6 ps |
| scan | 12 chains, shift through every chain | 12 chains of 661 or 662 flops, no wrong bit |
| DRC and LVS | no class of error beyond a stock block's | pass; router 0 violations |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release` SIGNOFF PASS |

The latencies read from internal events (stamp to ready-queue write, grant to first beat) can be observed only in the RTL, so on the netlist they rest on the RTL measurement and on the sign-off's equivalence check between the RTL and the netlist. The other three are measured on the final netlist as well.

The IR figures count each SRAM at its own Liberty power at the workload's activity plus the specification's 3 mW (167.6 mW for the 21 SRAMs), against the 63 mW that the specification takes, so they lie above the specification's count. The SRAM power comes from the kit's typical-only fakeregfile views and is an estimate, and so is the timing of paths through the SRAMs.

### Earlier releases

| release | run | content | built by |
|---|---|---|---|
| 1.2 | `rel13-s9` | the block without CORE_DISABLE, signed off | `make signoff` at commit 52b402f (first half) |
| 1.3 | `rel14-s9` | 1.2 with CORE_DISABLE as an ECO, 140 cells added and 39 removed, signed off by `--release` | `make signoff` at commit 52b402f (second half) |

Release 1.4 is laid out afresh from its RTL, not as an ECO on release 1.3's database. The release 1.3 ECO (`eco/core_disable.patch`, `flow/eco_core_disable.tcl`, `flow/eco_route.tcl` and `signoff/pws_core_disable.toml`) stays in the tree, outside the build and CI. It runs at commit 52b402f, where `make signoff` builds releases 1.2 and 1.3.

### RTL freeze

The outline was fixed at RTL freeze (commit aab8645) from the cell area measured then: 6,693.9 um2 with every flop counted as its scan flop, and 4,962.5 um2 of macros, which size the core at 52% to 202.50 x 110.70 um and the die at 1.8:1 to 206.82 x 115.02 um (23,788 um2). The floorplan sizes the core from that figure (`PWS_FREEZE_CELL_AREA` in `flow/config.mk`), so later RTL is laid out in the same outline. Release 1.4's RTL synthesizes to 6,720.5 um2 on that count, 52.1% of the core. Its changes after freeze are the per-core disable and the mends of design review rows 28 to 32. A later RTL change needs a reason from a report, a review or a failing test.

### Known weaknesses

- Two drawn mutants survive the sign-off's mutant check: a count clock gate of `pws_resident` with its enable forced on, in the draw over all modules and in the control draw. They change no output, and the sign-off's bench reads only ports, so it cannot see them. The project's own latency build counts slot clock pulses at idle edges and fails on such a gate (`make check-gating-bad`).
- Hold at FF is met by +5.5 ps (u_lane_xbar.pack_quad[42]$_DFF_P_/QN to u_lane_xbar.lane_data[42]$_DFF_P_/D).
- The worst setup path at SS (+24.8 ps) runs from g_packer[0].u_packer.fill[3]$_SDFFE_PP0P_/QN into u_lane_xbar.lane_data[233]$_DFF_P_/D.
- The margin pass at global route adds 3,828 delay cells for 20 ps of hold at FF.
- Once routed, 12 of the 21 SRAMs lead their drivers by less than the planned 50 ps at FF in `rel18-s9`, and the lane 3 staging SRAMs, whose feeds come from beside the tree's root, by only 1.1 to 19.0 ps. Hold repair covers their inputs. The feed repeaters (at most 100 um apart) were judged on that run and on `rel16-s9`'s placement only.
- The scan enable split at global route (32 SE pins a net at most) was judged on run `t15-s9`'s global route and four routed runs (`rel15-s9` to `rel18-s9`), none with a slew violation on a scan enable net. The ratio of extracted to estimated slew of a net is not known before routing.
- The closure ECO's routing rounds ran only on `rel16-s9`'s database (its FF hold pass, clean in the second round). In the release run no pass had anything to repair.
- The delay cells that `flow/hold_mend.tcl` adds are named from `[clock clicks]`, so two builds of one commit give the same layout under other cell names, and databases whose checksums differ (runs `rel17-s9` and `rel18-s9`).
- The setup margins were judged at 4 and 8 threads on this machine only. A rebuild elsewhere can differ in detailed routing.
- After a control reset alone CORE_DISABLE reads 0 while the core keeps applying the mask of the last write, so software that reads the register back must write it again after the reset.
- The Murphi pipeline model applies a release's closes and the next placement at the decision edge with one mask value, while the RTL closes a cycle later under the mask of that cycle. It does not model the resets. `resident_pipe` took 231 s of its 300 s limit.
- The bench's reference model checks a placement over the span from the stamp to its first beat or fence, and relaxes its placement checks while a CORE_DISABLE write is in flight. It exempts from the stamp-to-beat bound only the timeout closes that the bench marks as held back, and lets a warp queued behind another of its core go out two edges after it, which assumes one core with waiting warps. STALLS during traffic is checked within a margin of 90.
- Of the control reset cases beside a map access, the reset one edge after a map read and the read held from Rc also pass on release 1.3's RTL, and the allowance of two stall edges for an access was measured on the RTL, not taken from the interface.
- `SLOTS` other than 9 is tested by `make bench-slots` at 24 in three runs only. `test=migration` fails at 24, because its fixed tile numbers collide with the tiles it uses to fill core 0 once a core has more than 16 slots. No other `SLOTS` was run.
- The mutant check was not run at another seed on this RTL. On release 1.3's RTL, `--seed 4` caught 25 of 30.
- The stall for a slot count above 1019 cannot be reached in operation (at most 768 quads of one tile are in flight), so `test=stalls` drives the count to 768 instead.

## Test command

    make ci

`make ci` runs `signoff run signoff/pws.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and its failing counterpart, `signoff run --early` on the placed database, the latency, clock gating and four-state checks with their failing cases, `make bench-slots` (the bench and the design built at `SLOTS` = 24, runs `test=timeout`, `test=ctl_reset` and `test=random`), and the clock report, layout picture and SLVT checks with their failing cases. `make model` runs the Murphi models (outside CI). `make signoff` rebuilds everything from a clean checkout at 8 threads (`NUM_CORES` in the Makefile, since detailed routing and repair give another database at another thread count): the flow with its closure ECO, the own checks on the final database (`make final-checks`: four-state, SLVT, latencies on the RTL and on the final netlist, scan shift, bus plan, the runs at `SLOTS` = 24, clock report at SS, FF and TT, hand-off views and the LEF pin order) and the sign-off. `make views` writes the hand-off views from a final database, and `make picture` draws the layout picture.

`scripts/bench_slots.sh` refuses a `SLOTS` outside 8 to 24.

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3. `make model` also needs Rumur (Debian package `rumur`). The release 1.3 ECO at commit 52b402f also needs `patch`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | the patch of release 1.3, which runs at commit 52b402f |
| `model/` | macro models and the Murphi models of the fence protocol |
| `tb/` | self-checking testbench and reference model |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), change notice of the per-core disable (`ecn_core_disable.rst`), design review table, bus plan (generated), integration notes |
| `flow/` | ORFS configuration, SDC by mode, Tcl hooks, the closure ECO, and the ECO scripts of release 1.3 |
| `scripts/` | the project's own checks, the runs at another `SLOTS` and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items, and the configuration of release 1.3 |
| `runs/` | run table and run records |
| `tests/` | inputs for the checks' failing cases |
