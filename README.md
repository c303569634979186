# pws, the pixel wave scheduler

`pws` schedules pixel work for one shader cluster of a tile-based mobile GPU. It takes one 4x4-pixel stamp per cycle from the rasterizer, assigns each tile to one of four shader cores, packs the covered quads into 8-quad warps held in SRAM staging buffers, and dispatches them as 256-bit beats under credit flow control. Completions from the cores return each tile's quad count, and a finished tile raises its fence to the tile resolve unit. The block is one flat level in ASAP7 at 900 MHz (1.111 ns, closed at SS 0.63 V 100 C), about 48,000 cells and 21 SRAM macros, built from SystemVerilog RTL through OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed pws](runs/final-s9.png)

The routed block at `SLOTS` = 9, die 206.82 x 115.02 um, signal layers M2 to M7 (run `final-s9`, `runs/final-s9.rst`). The 21 SRAMs stand along the north edge and in the middle, and the 569 wide-interface pins sit on the south edge.

## Status

The design is **not signed off**. The full-size block has been taken from RTL to a routed database and GDS, and the whole `signoff run signoff/pws.toml` has run on it (`runs/final-s9.rst`). Setup is met in both modes at every corner, DRC, LVS, equivalence, gate-level simulation, coverage, mutants and the outline goals pass (antenna is not applicable, since ASAP7 has no antenna rules), and `signoff/pending` lists what is still open with its figure: hold at FF (-6.0 ps on two endpoints), five data pins over the slew limit, the port-register spread and the clock pin slew of two gated leaves, and the static IR drop (3.17%). RTL freeze is declared below.

| target | required | measured | run (commit) |
|---|---|---|---|
| clock at SS | 1.111 ns, setup and hold in `func` and `shift` | setup +5.9 ps at SS, +280 ps at FF; hold +14.2 ps at SS, -6.0 ps at FF (2 endpoints) | `final-s9` sign-off (f84bdee) |
| throughput | at least 0.99 stamps and 0.99 beats a cycle | 1.00 and 1.00 | sign-off bench, `test=workload` (f84bdee) |
| stamp to warp eligible | at most 6 cycles | 5 (closing stamp to ready-queue write) | `make check-latency`, RTL (f84bdee) |
| grant to first beat | at most 5 cycles | 3 | `make check-latency`, RTL (f84bdee) |
| completion to fence | at most 5 cycles | 4 | `make check-latency`, RTL (f84bdee) |
| closing stamp to first beat, credit to first beat | at most 11 and 6 cycles (checking bounds) | 9 and 5 | `make check-latency`, RTL (f84bdee) |
| cells | about 48,000 | 48,564 synthesized at `SLOTS` = 9 (macros included), 53,518 placed with taps, tree and repair | `final-s9` (f84bdee) |
| outline | 1.8:1, long side south, 52% at RTL freeze | die 206.82 x 115.02 um (1.798:1, 23,788 um2), core 202.50 x 110.70 um at 52.0% | `final-s9` (f84bdee) |
| SLVT share | at most 28% of cells | 8.26% of the final cells | `make check-vt` on the final database (f84bdee) |
| static IR drop | at most 3% per rail, 3 mW per SRAM | VDD 3.17%, VSS 3.03% (at the warp table SRAM of core 0) | `final-s9` sign-off (f84bdee) |
| port registers | within 5% of the period of the mean arrival | 58.6 ps at SS against 55.6 (3 of 591 port registers) | `final-s9` sign-off (f84bdee) |
| scan | 12 chains, shift through every chain | 12 chains of 660 or 661 flops shifted on the final netlist, no wrong bit | `make check-scan` on `6_final.v` (f84bdee) |
| DRC and LVS | no class of error beyond a stock block's | pass; router 0 violations | `final-s9` sign-off (f84bdee) |
| sign-off | SIGNOFF PASS | not signed off: 24 checks pass, ir, slack, clocks and electrical are open with their misses listed, and record failed only on its own pending row, which the run's `--record` made stale and which is now removed | `final-s9`, second sign-off run (98d29de) |

`make signoff` from a clean checkout was started at commit 334a2fc. It reached detailed routing with the same floorplan, SRAM taps and repair figures as run `final-s9` and was then stopped to give the ECO its memory, so no complete `make signoff` run exists yet. The ECO stage (`make eco`) ran on the final database of `final-s9` and repaired hold at FF to +7.0 ps, but its detailed routing ended with 161 spacing violations at clock gate outputs, so the figures above are those of the database before the ECO (`runs/final-s9.rst`). Until the ECO routes clean, `make signoff` reads a database that fails DRC, and `signoff run signoff/pws.toml -D variant=base` reads the one before it.

The latencies are measured on the RTL with the bench's internal-event build (`scripts/check_latency.sh`); on the final netlist only the pin-level bench runs of the sign-off's gate-level simulation cover them, which pass.

### RTL freeze

The RTL is frozen at commit aab8645, whose last change holds the control domain in reset from a clock stop to two edges after the restart (design review row 21). At freeze the synthesized cells take 6,693.9 um2 with every flop counted as its scan flop, and the macros 4,962.5 um2, which size the core at 52% to 202.50 x 110.70 um and the die at 1.8:1 to 206.82 x 115.02 um (23,788 um2). A later RTL change needs a reason from a report, a review or a failing test.

### Known weaknesses

- Two drawn mutants survive the sign-off's mutant check: the count clock gates of `pws_resident` with their enable forced on. They change no output, and the sign-off's bench reads only ports, so it cannot see them. The project's own latency build counts slot clock pulses at idle edges and fails on such a gate (`make check-gating-bad`).
- The SRAM clock lead is 82 to 149 ps at SS against the plan's 80 ps, because a tap on the register tree moves by whole buffer levels (`runs/tree-s9.rst`).
- The stall for a slot count above 1019 cannot be reached in operation (at most 768 quads of one tile are in flight), so `test=stalls` drives the count to 768 instead.
- The IR check adds the specification's 3 mW per SRAM to the SRAMs' own Liberty power at the workload's activity (167.6 mW for the 21 SRAMs against the 63 mW that the specification takes).

## Test command

    make ci

`make ci` runs `signoff run signoff/pws.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and its failing counterpart, `signoff run --early` on the placed database, and the latency, clock gating, four-state, SLVT and clock report checks with their failing cases. `make model` runs the Murphi models (outside CI). `make signoff` rebuilds everything from a clean checkout, ECO included, runs the own checks on the final database (`make final-checks`: four-state, SLVT, latencies, scan shift, bus plan, clock report, hand-off views and the LEF pin order) and then the whole sign-off. `make views` writes the hand-off views from a final database.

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
