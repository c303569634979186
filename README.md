# pws, the pixel wave scheduler

`pws` schedules pixel work for one shader cluster of a tile-based mobile GPU. It takes one 4x4-pixel stamp per cycle from the rasterizer, assigns each tile to one of four shader cores, packs the covered quads into 8-quad warps held in SRAM staging buffers, and dispatches them as 256-bit beats under credit flow control. Completions from the cores return each tile's quad count, and a finished tile raises its fence to the tile resolve unit. The block is one flat level in ASAP7 at 900 MHz (1.111 ns, closed at SS 0.63 V 100 C), about 48,000 cells and 21 SRAM macros, built from SystemVerilog RTL through OpenROAD-flow-scripts with the project's own Tcl hooks.

![pws layout by unit](runs/rel12-s9.png)

The routed block at `SLOTS` = 9 from run `rel12-s9`, die 206.82 x 115.02 um, standard cells shaded by unit, the 21 SRAMs outlined with their pin side marked, power straps faint and the pins ticked on the south and west edges (`make picture`, `runs/rel12-s9.rst`).

## Status

Release 1.1 is the database of run `rel12-s9` (`runs/rel12-s9.rst`), made by `make signoff` at 8 threads from a clean checkout at commit 7c8cd5b. The design is **not signed off**. The sign-off of that database (`signoff run --record`, commit 241d75e) passes 27 checks and fails only slack, on hold in the `shift` mode: three endpoints from `ctl_awaddr[9]` miss by 8.8 ps at FF and one by 1.1 ps at TT. That miss is listed in `signoff/pending` with its cause. Every other timing item passes at SS, TT and FF in both modes, and the port registers now lie within 36.6 ps of the mean arrival at every corner. The release verdict is given below the table.

| target | required | measured | run (commit) |
|---|---|---|---|
| clock at SS | 1.111 ns, setup and hold in `func` and `shift` | setup +0.015 ps at SS, +288 ps at FF; hold in `func` +31.8 ps at SS, +1.4 ps at FF; hold in `shift` -8.8 ps at FF and -1.1 ps at TT (`ctl_awaddr[9]`) | `rel12-s9` (7c8cd5b), sign-off at 241d75e |
| throughput | at least 0.99 stamps and 0.99 beats a cycle | 1.00 and 1.00 | sign-off bench, `test=workload` (241d75e) |
| stamp to warp eligible | at most 6 cycles | 5 (closing stamp to ready-queue write), RTL | `make check-latency` in `rel12-s9` |
| grant to first beat | at most 5 cycles | 3, RTL | `make check-latency` in `rel12-s9` |
| completion to fence | at most 5 cycles | 4 on the RTL and on the final netlist | `make check-latency`, `make check-latency-netlist` in `rel12-s9` |
| closing stamp to first beat, credit to first beat | at most 11 and 6 cycles (checking bounds) | 9 and 5 on the RTL and on the final netlist | `make check-latency`, `make check-latency-netlist` in `rel12-s9` |
| cells | about 48,000 | 48,564 synthesized at `SLOTS` = 9 (macros included), 44,277 in the final netlist without buffers and ties | `rel12-s9` (7c8cd5b) |
| outline | 1.8:1, long side south, 52% at RTL freeze | die 206.82 x 115.02 um (1.798:1, 23,788 um2), core 202.50 x 110.70 um at 52.0% | `rel12-s9` (7c8cd5b) |
| SLVT share | at most 28% of cells | 6.84% of the final cells | `make check-vt` in `rel12-s9` |
| static IR drop | at most 3% per rail, 3 mW per SRAM | VDD 2.03%, VSS 2.14% (at the lane 3 staging SRAMs) | `rel12-s9`, sign-off at 241d75e |
| port registers | within 5% of the period (55.6 ps) of the mean arrival | 36.6 ps at SS, 31.7 at TT, 30.9 at FF (0 of 588 over) | `rel12-s9`, sign-off at 241d75e |
| clock pin slew | at most 60 ps at TT | 49.2 ps | `rel12-s9`, sign-off at 241d75e |
| scan | 12 chains, shift through every chain | 12 chains of 660 or 661 flops shifted on the final netlist, no wrong bit | `make check-scan` in `rel12-s9` |
| DRC and LVS | no class of error beyond a stock block's | pass; router 0 violations, ECO router 0 violations | `rel12-s9`, sign-off at 241d75e |
| sign-off | SIGNOFF PASS | not signed off: 27 checks pass, slack fails on hold in `shift` | `rel12-s9`, sign-off `--record` at 241d75e |

The latencies read from internal events (stamp to ready-queue write, grant to first beat) can be observed only in the RTL, so on the netlists they rest on the RTL measurement and on the sign-off's equivalence checks between the RTL and the netlists. The other three are measured on the final netlist as well.

The IR figures count each SRAM at its own Liberty power at the workload's activity plus the specification's 3 mW (167.6 mW for the 21 SRAMs in run `rel12-s9`, against the 63 mW that the specification takes), so they lie above the specification's count. The SRAM power comes from the kit's typical-only fakeregfile views and is an estimate.

`make signoff` in `rel12-s9` ran the flow, the ECO, every own check (`make final-checks`, bus plan and pin order included) and the sign-off without a stop. Its own sign-off step read the pending list and `runs/signoff.csv` of its checkout (7c8cd5b) and gave `SIGNOFF FAIL pws (not signed off): 27 passed; failed: slack, clocks`. Slack failed on the `shift` hold miss, and clocks only on that checkout's pending row for the port registers, under which nothing failed any more. Record passed. The record was then renewed with `signoff run --record` on the same database at 241d75e, with an empty pending list, and it gave `SIGNOFF FAIL pws (not signed off): 27 passed; failed: slack`.

### Release 1.1

Release 1.1 is the database of run `rel12-s9`, built by the flow of commit 7c8cd5b, with the documents of this commit: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC from `make views`, and the bus plan in `doc/bus_plan.rst`, regenerated from that run. Signed off: nothing, since only SIGNOFF PASS counts. Met on it: setup in both modes at every corner, hold in `func` at every corner, the port registers against the mean arrival, clock pin slew, IR drop, DRC, LVS, equivalence, gate-level simulation, the bench with coverage and mutants, and the own checks. Open: hold in `shift` at FF and TT on the control inputs. `signoff run signoff/pws.toml --release` on it, at commit 80cb336 with that miss in `signoff/pending`, gave `SIGNOFF FAIL pws (not signed off): 28 passed; failed: slack`, since the release bars fail every open item, and record passed there against the figures written at 241d75e.

Against release 1.0, the port registers moved from +5.2..+77.0 ps about the mean at SS to -36.6..+27.3 ps. The cause was the SRAM taps, whose wires loaded the ungated register tree that carries every port register. Each tap now has a feed buffer, and the branches behind clock gates are set 20 ps after the ungated tree (`runs/ports5-s9.rst`, and the plan's clocking section). The ECO repairs setup first, to a 10 ps margin, and hold last.

### RTL freeze

The RTL is frozen at commit aab8645, whose last change holds the control domain in reset from a clock stop to two edges after the restart (design review row 21). At freeze the synthesized cells take 6,693.9 um2 with every flop counted as its scan flop, and the macros 4,962.5 um2, which size the core at 52% to 202.50 x 110.70 um and the die at 1.8:1 to 206.82 x 115.02 um (23,788 um2). A later RTL change needs a reason from a report, a review or a failing test.

### Known weaknesses

- Two drawn mutants survive the sign-off's mutant check: the count clock gates of `pws_resident` with their enable forced on. They change no output, and the sign-off's bench reads only ports, so it cannot see them. The project's own latency build counts slot clock pulses at idle edges and fails on such a gate (`make check-gating-bad`).
- In `shift` the control inputs are timed against `clk` from the register nearest the mean arrival, which the control registers on the divider's branch follow by about 52 ps at FF. The flow and the ECO repair hold on them only against `ctl_clk_out`, as in `func`, which leaves the `shift` hold miss of `rel12-s9`.
- Setup at SS is met by 0.015 ps. The ECO's setup pass repairs to a 10 ps margin in its own session, and routing and extraction took the margin back.
- The lane 3 staging SRAMs of some builds lead their drivers by less than the plan's 50 ps at FF once routed (10.5 ps the least in `rel12-s9`), and hold repair covers their inputs with delay cells. The cause was not traced.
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
