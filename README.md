# pws, the pixel wave scheduler

`pws` schedules pixel work for one shader cluster of a tile-based mobile GPU. It takes one 4x4-pixel stamp per cycle from the rasterizer, assigns each tile to one of four shader cores, packs the covered quads into 8-quad warps held in SRAM staging buffers, and dispatches them as 256-bit beats under credit flow control. Completions from the cores return each tile's quad count, and a finished tile raises its fence to the tile resolve unit. The block is one flat level in ASAP7 at 900 MHz (1.111 ns, closed at SS 0.63 V 100 C), about 48,000 cells and 21 SRAM macros, built from SystemVerilog RTL through OpenROAD-flow-scripts with the project's own Tcl hooks.

| release 1.2 (run `rel13-s9`) | release 1.3 (run `rel14-s9`) |
|---|---|
| ![pws release 1.2 layout by unit](runs/rel13-s9.png) | ![pws release 1.3 layout by unit](runs/rel14-s9.png) |

The routed block at `SLOTS` = 9, die 206.82 x 115.02 um, standard cells shaded by unit, the 21 SRAMs outlined with their pin side marked, power straps faint and the pins ticked on the south and west edges (`make picture`). Release 1.3 is release 1.2 with 140 cells added and 39 removed by the per-core disable ECO, in the control logic on the west edge and in `u_resident` (`runs/rel13-s9.rst`, `runs/rel14-s9.rst`).

## Status

Release 1.3 adds the per-core disable register CORE_DISABLE (offset 0x00C) as an ECO on the signed-off database of release 1.2. Its RTL, bench, interface and Murphi model change is the patch `eco/core_disable.patch`, which `make patched` applies to a copy of the checkout in `build/core_disable`, and its netlist change is the script `flow/eco_core_disable.tcl` on release 1.2's final database, routed by `flow/eco_route.tcl` and repaired by the closure ECO's passes. The change notice, its review and the limits of the change are in `doc/ecn_core_disable.rst` and rows 22 to 27 of `doc/design_review.rst`. Release 1.2 stays as it was: `rtl/` and `tb/` are locked as released, and `make flow` still builds its database.

Release 1.3 is the database of run `rel14-s9` (`runs/rel14-s9.rst`), made by `make signoff` at 8 threads from a clean clone of commit 076cc3e, which built release 1.2 and then the ECO. Release 1.3 is **signed off**: the run's sign-off step gave `SIGNOFF PASS pws-core_disable: 30 passed`, every own check of release 1.3 passed, and `signoff run signoff/pws_core_disable.toml --release` on its database, at commit 0292871, gave `SIGNOFF PASS pws-core_disable: 30 passed; not applicable: antenna, rebuilt, levels, faults`. The same run rebuilt release 1.2 with the figures of run `rel13-s9` and `SIGNOFF PASS pws: 29 passed`, and `signoff run signoff/pws.toml --release` on that database at 0292871 gave SIGNOFF PASS. The run was not started from the commit that it ended at (below), so one `make signoff` from a clean checkout of this commit is still to be run.

| target | required | release 1.2 (`rel13-s9`) | release 1.3 (`rel14-s9`) |
|---|---|---|---|
| clock at SS | 1.111 ns, setup and hold in `func` and `shift` | setup +15.0 ps at SS, +288 ps at FF; hold +31.1 ps at SS, +17.8 ps at TT, +0.6 ps at FF in both modes | setup +1.5 ps at SS, +287.9 ps at FF; hold +31.2 ps at SS, +17.7 ps at TT, +0.5 ps at FF in both modes |
| throughput | at least 0.99 stamps and 0.99 beats a cycle | 1.00 and 1.00 | 1.00 and 1.00 |
| stamp to warp eligible | at most 6 cycles | 5 (closing stamp to ready-queue write), RTL | 5, patched RTL (measured after the run, `runs/rel14-s9.rst`) |
| grant to first beat | at most 5 cycles | 3, RTL | 3, patched RTL (measured after the run) |
| completion to fence | at most 5 cycles | 4 on the RTL and on the final netlist | 4 on the patched RTL and on the ECO's netlist |
| closing stamp to first beat, credit to first beat | at most 11 and 6 cycles (checking bounds) | 9 and 5 on the RTL and on the final netlist | 9 and 5 on the patched RTL and on the ECO's netlist |
| cells | about 48,000 | 48,564 synthesized (macros included), 44,277 in the final netlist without buffers and ties | 48,681 synthesized from the patched RTL, 44,425 in the ECO's netlist |
| outline | 1.8:1, long side south, 52% at RTL freeze | die 206.82 x 115.02 um (1.798:1, 23,788 um2), core 202.50 x 110.70 um at 52.0% | unchanged (frozen) |
| SLVT share | at most 28% of cells | 6.85% | 6.84% |
| static IR drop | at most 3% per rail, 3 mW per SRAM | VDD 2.03%, VSS 2.14% | VDD 2.03%, VSS 2.14% |
| port registers | within 5% of the period (55.6 ps) of the mean arrival | 35.4 ps at SS, 30.7 at TT, 31.1 at FF (0 of 588 over) | 35.7 ps at SS, 30.9 at TT, 31.1 at FF (0 of 588 over) |
| clock pin slew | at most 60 ps at TT | 48.5 ps | 48.4 ps |
| scan | 12 chains, shift through every chain | 12 chains of 660 or 661 flops, no wrong bit | 12 chains of 660 to 665 flops, no wrong bit |
| DRC and LVS | no class of error beyond a stock block's | pass; router 0 violations | pass; router 0 violations |
| ECO bounds | cells added 200, removed 60, moved 0, nets routed again 600 at most | n/a | 140, 39, 0, 531; `[frozen]` keeps ports, pins, pin order, outline, placement and clock tree |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release` SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; `--release` SIGNOFF PASS at 0292871 |

The latencies read from internal events (stamp to ready-queue write, grant to first beat) can be observed only in the RTL, so on the netlists they rest on the RTL measurement and on the sign-off's equivalence checks between the RTL and the netlists. The other three are measured on the final netlists as well.

The IR figures count each SRAM at its own Liberty power at the workload's activity plus the specification's 3 mW (167.6 mW for the 21 SRAMs), against the 63 mW that the specification takes, so they lie above the specification's count. The SRAM power comes from the kit's typical-only fakeregfile views and is an estimate, and so is the timing of paths through the SRAMs.

### Release 1.3

`make signoff` builds release 1.2 (flow, closure ECO, own checks, `signoff run signoff/pws.toml`) and then release 1.3: `make patched-synth` synthesizes the patched RTL in the copy, `make core-disable` edits release 1.2's final database (flow variant `core_disable`), routes the changed nets in rounds and runs the closure ECO's three repair passes and the flow's report and GDS stages, `make core-disable-checks` runs every own check on the patched RTL and on the ECO's database and netlist (four-state, the three latencies, SLVT, scan shift, bus plan in `doc/bus_plan_core_disable.rst`, clock report at SS, FF and TT, views and LEF pin order), and `make core-disable-signoff` runs `signoff run signoff/pws_core_disable.toml`. That configuration includes the same locked limits, reads the patched copy's design (`build/core_disable/pws.json`), takes the synthesis of the patched RTL as `files.synth`, and holds the ECO to a `[frozen]` table on release 1.2's final database and to its own bounds on cells added, removed and moved and nets routed again.

The netlist change was made by hand, gate by gate: 140 cells added (the eight new registers, the control port's decode and the gates that mask the free, least-loaded, zero and flush nets), 39 removed, none of release 1.2 moved or resized, and 531 nets routed again. The sign-off's equivalence check proves it equal to the synthesis of the patched RTL. Setup at SS fell from +15.0 to +1.5 ps on the flush path into packer 1, whose buffer tree the ECO replaced by one masking gate a core (`runs/cd-s9.rst`).

Three commits reached the clone of run `rel14-s9` by `git pull` while it ran, each before make read the files that it changes: the ECO target's SDC copy (48d0566), the `nets_rerouted` bound and the record row of `pws-core_disable` from run `cd-s9` (ae89234), and the patched interface's rules for the system (f15a1ac). So the run is what a clean checkout of f15a1ac gives, but it was not started from that commit (`runs/rel14-s9.rst`).


### Release 1.2

Release 1.2 is the database of run `rel13-s9`, built by the flow of commit 5ba2f0e, with the documents of this commit: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC from `make views`, and the bus plan in `doc/bus_plan.rst`, regenerated from that run. Signed off: `pws`, flat, with all three latencies held. `signoff run signoff/pws.toml --release` on it, at commit df1e424 with the renewed record, gave `SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.

`make signoff` in `rel13-s9` ran the flow, the closure ECO, every own check and the sign-off without a stop, in 1 h 30 min, and the record was renewed with `signoff run --record` on the same database. The clean `make signoff` of run `rel14-s9` rebuilt release 1.2 with the same figures to the last digit (setup +15.036 ps, hold +0.563 ps, `SIGNOFF PASS pws: 29 passed`) before it built release 1.3.

Against release 1.1, hold in `shift` at FF went from -8.8 to +0.6 ps and setup at SS from +0.015 to +15.0 ps. In `shift` the control inputs are timed against `clk` from the mean arrival, and the kit's scan flop keeps a hold check on D while `scan_en` selects SI. The repair sessions at global route and in the ECO now read that basis as a second, hold-only input delay (`flow/shift_hold.sdc`). Setup is repaired to a 25 ps margin at global route, since detailed routing took 13.5 ps in release 1.1, and to 25 ps in the ECO, whose changed nets are timed by wire load models (`runs/margin-s9.rst`).

### RTL freeze

The RTL is frozen at commit aab8645, whose last change holds the control domain in reset from a clock stop to two edges after the restart (design review row 21). At freeze the synthesized cells take 6,693.9 um2 with every flop counted as its scan flop, and the macros 4,962.5 um2, which size the core at 52% to 202.50 x 110.70 um and the die at 1.8:1 to 206.82 x 115.02 um (23,788 um2). A later RTL change needs a reason from a report, a review or a failing test. Since release 1.2, `rtl/` and `tb/` are locked as released, and a change comes as a patch in `eco/` with an ECO on the released database.

### Known weaknesses

- Two drawn mutants survive the sign-off's mutant check: the count clock gates of `pws_resident` with their enable forced on. They change no output, and the sign-off's bench reads only ports, so it cannot see them. The project's own latency build counts slot clock pulses at idle edges and fails on such a gate (`make check-gating-bad`).
- Hold at FF is met by 0.6 ps (`u_lane_xbar.pack_quad[203]` into `lane_data[139]`, the same in both modes). The ECO repairs hold only below zero in the flow's own view, which in run `margin-s9` read the worst `shift` path at least 1.3 ps above the sign-off.
- The worst setup paths (+15.0 ps at SS) update the slot counters of `u_resident` from the decision stage and from completions. The path from `decide_tile` into the slots' tile registers still carries a 121 ps hold cell put by the FF hold repair at global route, whose session does not load SS.
- The margin pass at global route adds 3,345 delay cells for 20 ps of hold at FF, 7,143 HB cells in the final netlist with those of the clock tree stage.
- The lane 3 staging SRAMs of cores 2 and 3 lead their drivers by 12.4 and 11.1 ps at FF once routed (plan: 50 ps), because the router takes part of their 220 um feed wires down to M2 to M4 (`runs/margin-s9.rst`). Hold repair covers their inputs.
- The setup margins were judged at 4 and 8 threads on this machine only. A rebuild elsewhere can differ in detailed routing.
- Release 1.3 meets setup at SS by 1.5 ps (aim 5 ps). The ECO moved the flush's loads from a tree of three buffers to one masking gate a core, and the closure ECO's setup pass repairs only a violation (`runs/cd-s9.rst`).
- A control reset alone sets CORE_DISABLE to 0 while stamps flow, as the change request asks, so the system must follow the rules of the integration notes at power-up and around a control reset. The bench checks the register's reset, not those rules.
- The Murphi pipeline model applies a release's closes and the next placement at the decision edge with one mask value, while the RTL closes a cycle later under the mask of that cycle. The bench, not the model, found the all-disabled flush fault of design review row 27. The held runs use four stamps, and `resident_pipe` took 227 s of its 300 s limit.
- The bench's reference model checks a placement over the span from the stamp to its first beat or fence, and relaxes its placement checks while a CORE_DISABLE write is in flight. The write timing is checked to the edge only in `test=axi`, `test=stalls` and `test=ctl_reset`, the least-loaded choice among enabled cores only in the directed cases, and STALLS during traffic within a margin of 90. Not tested: a write at the edge that first samples a control reset, a change of the register while a tile waits for a release, and `SLOTS` other than 9.
- At other mutant seeds than the sign-off's, `--seed 4` catches 25 of 30. Its survivors lie in logic of release 1.2 (packer timeout arming, map window constants, the `ctl_rresp` load condition, counter high bits, SRAM read enables, the divider's restart).
- The ECO's routing needed two rounds, and the second routed 236 nets again, release 1.2 nets next to the new cells among them (531 nets in all).
- The stall for a slot count above 1019 cannot be reached in operation (at most 768 quads of one tile are in flight), so `test=stalls` drives the count to 768 instead.

## Test command

    make ci

`make ci` runs `signoff run signoff/pws.toml --only lock,design,bench,coverage,mutants`, applies the release 1.3 patch to a copy of the checkout (`make patched`) and runs `signoff run signoff/pws_core_disable.toml --only lock,design,bench` on it, the flow through global placement with the floorplan check and its failing counterpart, `signoff run --early` on the placed database, and the latency, clock gating, four-state, SLVT, clock report and layout picture checks with their failing cases. `make model` runs the Murphi models (outside CI). `make signoff` rebuilds everything from a clean checkout at 8 threads (`NUM_CORES` in the Makefile, since detailed routing and repair give another database at another thread count): release 1.2 with its closure ECO, the own checks on its final database (`make final-checks`: four-state, SLVT, latencies on the RTL and on the final netlist, scan shift, bus plan, clock report at SS, FF and TT, hand-off views and the LEF pin order) and its sign-off, then release 1.3 as described above, with its own checks and sign-off. `make views` writes the hand-off views from a final database, and `make picture` draws the layout picture.

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3. `make model` also needs Rumur (Debian package `rumur`), and `make patched` needs `patch`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.2, one module per file |
| `eco/` | the patch of release 1.3 (RTL, bench and reference model, interface, Murphi model) |
| `model/` | macro models and the Murphi models of the fence protocol |
| `tb/` | self-checking testbench and reference model |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), change notice of release 1.3 (`ecn_core_disable.rst`), design review table, bus plans of both releases (generated), integration notes |
| `flow/` | ORFS configuration, SDC by mode, Tcl hooks, the ECO scripts of release 1.3 |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations of both releases, locked limits and open items |
| `runs/` | run table and run records |
| `tests/` | inputs for the checks' failing cases |
