# pws, the pixel wave scheduler

`pws` schedules pixel work for one shader cluster of a tile-based mobile GPU. It takes one 4x4-pixel stamp per cycle from the rasterizer, assigns each tile to one of four shader cores, packs the covered quads into 8-quad warps held in SRAM staging buffers, and dispatches them as 256-bit beats under credit flow control. Completions from the cores return each tile's quad count, and a finished tile raises its fence to the tile resolve unit. The block is one flat level in ASAP7 at 900 MHz (1.111 ns, closed at SS 0.63 V 100 C), about 48,000 cells and 21 SRAM macros, built from SystemVerilog RTL through OpenROAD-flow-scripts with the project's own Tcl hooks.

![pws layout by unit](runs/rel-s9.png)

The routed block at `SLOTS` = 9 from run `rel-s9`, die 206.82 x 115.02 um, standard cells shaded by unit, the 21 SRAMs outlined with their pin side marked, power straps faint and the pins ticked on the south and west edges (`make picture`, `runs/rel-s9.rst`).

## Status

Release 1.0 is the database of run `rel-s9` (`runs/rel-s9.rst`), made by `make signoff` from a clean checkout at commit 43be18c. The design is **not signed off**: `signoff run signoff/pws.toml` gives SIGNOFF FAIL with 26 checks passing, hold at FF missed by 20.0 ps on two scan endpoints, and the port-register spread (77.0 ps at SS against 55.6) open. Both are listed in `signoff/pending` with their causes. The release verdict (`signoff run --release`, commit 1c72fb6) is given below the table.

| target | required | measured | run (commit) |
|---|---|---|---|
| clock at SS | 1.111 ns, setup and hold in `func` and `shift` | setup +0.3 ps at SS, +267 ps at FF; hold +16.1 ps at SS, -20.0 ps at FF (2 scan endpoints) | `rel-s9` (43be18c), sign-off at 3748b9c |
| throughput | at least 0.99 stamps and 0.99 beats a cycle | 1.00 and 1.00 | sign-off bench, `test=workload` (43be18c) |
| stamp to warp eligible | at most 6 cycles | 5 (closing stamp to ready-queue write), RTL | `make check-latency` (43be18c) |
| grant to first beat | at most 5 cycles | 3, RTL | `make check-latency` (43be18c) |
| completion to fence | at most 5 cycles | 4 on the RTL and on the final netlist | `make check-latency`, `make check-latency-netlist` (43be18c) |
| closing stamp to first beat, credit to first beat | at most 11 and 6 cycles (checking bounds) | 9 and 5 on the RTL and on the final netlist | `make check-latency`, `make check-latency-netlist` (43be18c) |
| cells | about 48,000 | 48,564 synthesized at `SLOTS` = 9 (macros included), 44,277 in the final netlist without buffers and ties | `rel-s9` (43be18c) |
| outline | 1.8:1, long side south, 52% at RTL freeze | die 206.82 x 115.02 um (1.798:1, 23,788 um2), core 202.50 x 110.70 um at 52.0% | `rel-s9` (43be18c) |
| SLVT share | at most 28% of cells | 6.80% of the final cells | `make check-vt` on the final database (43be18c) |
| static IR drop | at most 3% per rail, 3 mW per SRAM | VDD 2.03%, VSS 2.14% (at the lane 3 staging SRAMs) | `rel-s9` (43be18c), sign-off at 3748b9c |
| port registers | within 5% of the period of the mean arrival | 77.0 ps at SS against 55.6 (16 of 588), 71.2 at TT, 67.9 at FF | `rel-s9` (43be18c), sign-off at 3748b9c |
| clock pin slew | at most 60 ps at TT | 46.6 ps | `rel-s9` (43be18c), sign-off at 3748b9c |
| scan | 12 chains, shift through every chain | 12 chains of 660 or 661 flops shifted on the final netlist, no wrong bit | `make check-scan` on `6_final.v` (43be18c) |
| DRC and LVS | no class of error beyond a stock block's | pass; router 0 violations, ECO router 0 violations | `rel-s9` (43be18c), sign-off at 3748b9c |
| sign-off | SIGNOFF PASS | not signed off: 26 checks pass, slack fails on the two hold endpoints, clocks is open on the port registers | `rel-s9` sign-off, `--record` (3748b9c) |

The latencies read from internal events (stamp to ready-queue write, grant to first beat) can be observed only in the RTL, so on the netlists they rest on the RTL measurement and on the sign-off's equivalence checks between the RTL and the netlists. The other three are measured on the final netlist as well.

The IR figures count each SRAM at its own Liberty power at the workload's activity plus the specification's 3 mW (167.6 mW for the 21 SRAMs in run `final-s9`, against the 63 mW that the specification takes), so they lie above the specification's count. The SRAM power comes from the kit's typical-only fakeregfile views and is an estimate.

`make signoff` at 43be18c ran the flow, the ECO and the own checks up to the bus plan, whose script stopped on a net that the ECO's router had passed through one of its pins. The script was fixed at 8edf710, and the bus plan, the clock reports, the views and the pin-order check were then run by hand on the same database, as was the sign-off. No flow file changed between those commits.

### Release 1.0

Release 1.0 is the database of run `rel-s9`, built by the flow of commit 43be18c, with the documents of this commit: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC from `make views`, and the bus plan in `doc/bus_plan.rst`. Signed off: nothing, since only SIGNOFF PASS counts. Open: hold at FF on two scan endpoints and the port-register spread. `signoff run signoff/pws.toml --release` on it, at commit 1c72fb6, gave `SIGNOFF FAIL pws (not signed off): 27 passed; failed: slack, clocks`, since the release bars fail every open item.

From commit 1072ee2 on, after the release database was built, the ECO repairs hold last. Applied to the release database (run `eco2-s9` in `runs/rel-s9.rst`) it brings hold at FF to +10.0 ps with setup at +0.3 ps at SS, so the next `make signoff` is expected to leave only the port-register spread open; that run has not been made.

### RTL freeze

The RTL is frozen at commit aab8645, whose last change holds the control domain in reset from a clock stop to two edges after the restart (design review row 21). At freeze the synthesized cells take 6,693.9 um2 with every flop counted as its scan flop, and the macros 4,962.5 um2, which size the core at 52% to 202.50 x 110.70 um and the die at 1.8:1 to 206.82 x 115.02 um (23,788 um2). A later RTL change needs a reason from a report, a review or a failing test.

### Known weaknesses

- Two drawn mutants survive the sign-off's mutant check: the count clock gates of `pws_resident` with their enable forced on. They change no output, and the sign-off's bench reads only ports, so it cannot see them. The project's own latency build counts slot clock pulses at idle edges and fails on such a gate (`make check-gating-bad`).
- The port registers along the south edge arrive late on the clock tree as a group. Four attempts at the tree did not bring them within the limit (`runs/ports-s9.rst`).
- The ECO of `rel-s9` repaired setup after its hold passes, and its slew repair turned HB4xp67 hold cells into BUFx2, which left the two hold misses. The ECO now repairs hold last (`runs/rel-s9.rst`); that order has not yet run in a whole `make signoff`.
- The SRAM clock lead is 79 to 138 ps at SS against the plan's 80 ps, because a tap on the register tree moves by whole buffer levels (`runs/tree-s9.rst`).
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
