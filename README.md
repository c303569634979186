# pws, the pixel wave scheduler

`pws` schedules pixel work for one shader cluster of a tile-based mobile GPU. It takes one 4x4-pixel stamp per cycle from the rasterizer, assigns each tile to one of four shader cores, packs the covered quads into 8-quad warps held in SRAM staging buffers, and dispatches them as 256-bit beats under credit flow control. Completions from the cores return each tile's quad count, and a finished tile raises its fence to the tile resolve unit. The block is one flat level in ASAP7 at 900 MHz (1.111 ns, closed at SS 0.63 V 100 C), about 48,000 cells and 21 SRAM macros, built from SystemVerilog RTL through OpenROAD-flow-scripts with the project's own Tcl hooks.

![pws layout by unit](runs/rel13-s9.png)

The routed block at `SLOTS` = 9 from run `rel13-s9`, die 206.82 x 115.02 um, standard cells shaded by unit, the 21 SRAMs outlined with their pin side marked, power straps faint and the pins ticked on the south and west edges (`make picture`, `runs/rel13-s9.rst`).

## Status

Release 1.2 is the database of run `rel13-s9` (`runs/rel13-s9.rst`), made by `make signoff` at 8 threads from a clean checkout at commit 5ba2f0e. The block is **signed off**: the sign-off step of that `make signoff` gave `SIGNOFF PASS pws: 29 passed`, every own check of the run passed, and `signoff run signoff/pws.toml --release` on its database gave SIGNOFF PASS (below the table). All three latencies are held.

| target | required | measured | run (commit) |
|---|---|---|---|
| clock at SS | 1.111 ns, setup and hold in `func` and `shift` | setup +15.0 ps at SS, +288 ps at FF; hold +31.1 ps at SS, +17.8 ps at TT, +0.6 ps at FF in both modes | `rel13-s9` (5ba2f0e), sign-off of `make signoff` |
| throughput | at least 0.99 stamps and 0.99 beats a cycle | 1.00 and 1.00 | sign-off bench, `test=workload`, `rel13-s9` |
| stamp to warp eligible | at most 6 cycles | 5 (closing stamp to ready-queue write), RTL | `make check-latency` in `rel13-s9` |
| grant to first beat | at most 5 cycles | 3, RTL | `make check-latency` in `rel13-s9` |
| completion to fence | at most 5 cycles | 4 on the RTL and on the final netlist | `make check-latency`, `make check-latency-netlist` in `rel13-s9` |
| closing stamp to first beat, credit to first beat | at most 11 and 6 cycles (checking bounds) | 9 and 5 on the RTL and on the final netlist | `make check-latency`, `make check-latency-netlist` in `rel13-s9` |
| cells | about 48,000 | 48,564 synthesized at `SLOTS` = 9 (macros included), 44,277 in the final netlist without buffers and ties | `rel13-s9` (5ba2f0e) |
| outline | 1.8:1, long side south, 52% at RTL freeze | die 206.82 x 115.02 um (1.798:1, 23,788 um2), core 202.50 x 110.70 um at 52.0% | `rel13-s9` (5ba2f0e) |
| SLVT share | at most 28% of cells | 6.85% of the final cells | `make check-vt` in `rel13-s9` |
| static IR drop | at most 3% per rail, 3 mW per SRAM | VDD 2.03%, VSS 2.14% (at the lane 3 staging SRAMs) | `rel13-s9`, sign-off of `make signoff` |
| port registers | within 5% of the period (55.6 ps) of the mean arrival | 35.4 ps at SS, 30.7 at TT, 31.1 at FF (0 of 588 over) | `rel13-s9`, sign-off of `make signoff` |
| clock pin slew | at most 60 ps at TT | 48.5 ps | `rel13-s9`, sign-off of `make signoff` |
| scan | 12 chains, shift through every chain | 12 chains of 660 or 661 flops shifted on the final netlist, no wrong bit | `make check-scan` in `rel13-s9` |
| DRC and LVS | no class of error beyond a stock block's | pass; router 0 violations | `rel13-s9`, sign-off of `make signoff` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release` SIGNOFF PASS | `rel13-s9`, `make signoff` at 5ba2f0e, `--release` at df1e424 |

The latencies read from internal events (stamp to ready-queue write, grant to first beat) can be observed only in the RTL, so on the netlists they rest on the RTL measurement and on the sign-off's equivalence checks between the RTL and the netlists. The other three are measured on the final netlist as well.

The IR figures count each SRAM at its own Liberty power at the workload's activity plus the specification's 3 mW (167.6 mW for the 21 SRAMs in run `rel13-s9`, against the 63 mW that the specification takes), so they lie above the specification's count. The SRAM power comes from the kit's typical-only fakeregfile views and is an estimate, and so is the timing of paths through the SRAMs.

`make signoff` in `rel13-s9` ran the flow, the ECO, every own check (`make final-checks`, bus plan and pin order included) and the sign-off without a stop, in 1 h 30 min. Its own sign-off step read the empty pending list and `runs/signoff.csv` of its checkout, which held the figures of release 1.1, and record passed against them. The record was then renewed with `signoff run --record` on the same database at 5ba2f0e, which gave `SIGNOFF PASS pws: 28 passed` (record not compared while it is written), and `runs/signoff.csv` holds its figures.

### Release 1.2

Release 1.2 is the database of run `rel13-s9`, built by the flow of commit 5ba2f0e, with the documents of this commit: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC from `make views`, and the bus plan in `doc/bus_plan.rst`, regenerated from that run. Signed off: `pws`, flat, with all three latencies held. `signoff run signoff/pws.toml --release` on it, at commit df1e424 with the renewed record, gave `SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.

Against release 1.1, hold in `shift` at FF went from -8.8 to +0.6 ps and setup at SS from +0.015 to +15.0 ps. In `shift` the control inputs are timed against `clk` from the mean arrival, and the kit's scan flop keeps a hold check on D while `scan_en` selects SI. The repair sessions at global route and in the ECO now read that basis as a second, hold-only input delay (`flow/shift_hold.sdc`). Setup is repaired to a 25 ps margin at global route, since detailed routing took 13.5 ps in release 1.1, and to 25 ps in the ECO, whose changed nets are timed by wire load models (`runs/margin-s9.rst`).

### RTL freeze

The RTL is frozen at commit aab8645, whose last change holds the control domain in reset from a clock stop to two edges after the restart (design review row 21). At freeze the synthesized cells take 6,693.9 um2 with every flop counted as its scan flop, and the macros 4,962.5 um2, which size the core at 52% to 202.50 x 110.70 um and the die at 1.8:1 to 206.82 x 115.02 um (23,788 um2). A later RTL change needs a reason from a report, a review or a failing test.

### Known weaknesses

- Two drawn mutants survive the sign-off's mutant check: the count clock gates of `pws_resident` with their enable forced on. They change no output, and the sign-off's bench reads only ports, so it cannot see them. The project's own latency build counts slot clock pulses at idle edges and fails on such a gate (`make check-gating-bad`).
- Hold at FF is met by 0.6 ps (`u_lane_xbar.pack_quad[203]` into `lane_data[139]`, the same in both modes). The ECO repairs hold only below zero in the flow's own view, which in run `margin-s9` read the worst `shift` path at least 1.3 ps above the sign-off.
- The worst setup paths (+15.0 ps at SS) update the slot counters of `u_resident` from the decision stage and from completions. The path from `decide_tile` into the slots' tile registers still carries a 121 ps hold cell put by the FF hold repair at global route, whose session does not load SS.
- The margin pass at global route adds 3,345 delay cells for 20 ps of hold at FF, 7,143 HB cells in the final netlist with those of the clock tree stage.
- The lane 3 staging SRAMs of cores 2 and 3 lead their drivers by 12.4 and 11.1 ps at FF once routed (plan: 50 ps), because the router takes part of their 220 um feed wires down to M2 to M4 (`runs/margin-s9.rst`). Hold repair covers their inputs.
- The setup margins were judged at 4 and 8 threads on this machine only. A rebuild elsewhere can differ in detailed routing.
- The stall for a slot count above 1019 cannot be reached in operation (at most 768 quads of one tile are in flight), so `test=stalls` drives the count to 768 instead.

## Test command

    make ci

`make ci` runs `signoff run signoff/pws.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and its failing counterpart, `signoff run --early` on the placed database, and the latency, clock gating, four-state, SLVT, clock report and layout picture checks with their failing cases. `make model` runs the Murphi models (outside CI). `make signoff` rebuilds everything from a clean checkout at 8 threads (`NUM_CORES` in the Makefile, since detailed routing and repair give another database at another thread count), ECO included, runs the own checks on the final database (`make final-checks`: four-state, SLVT, latencies on the RTL and on the final netlist, scan shift, bus plan, clock report at SS, FF and TT, hand-off views and the LEF pin order) and then the whole sign-off. `make views` writes the hand-off views from a final database, and `make picture` draws the layout picture.

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3. `make model` also needs Rumur (Debian package `rumur`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | macro models and the Murphi models of the fence protocol |
| `tb/` | self-checking testbench and reference model |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review table, bus plan (generated), integration notes |
| `flow/` | ORFS configuration, SDC by mode, Tcl hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
| `tests/` | inputs for the checks' failing cases |
