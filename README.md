# Marina-CSUM

Marina-CSUM is the checksum and CRC32c offload engine of a 400G SmartNIC. Two 512-bit
AXI4-Stream ports, one from the transmit path and one from the receive path, feed four identical
engines through a dispatch unit and a 2x4 crossbar. Each engine stages a frame in SRAM, reads it
back at 32 bytes per cycle, and computes the TCP/UDP ones'-complement checksum and the CRC32c
digests of NVMe/TCP and iSCSI PDUs that span segments. Results retire in arrival order on a
64-bit result stream for each port. The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top
level, `marina_csum`, that places four copies of one hardened engine partition, `csum_engine`,
with 24 SRAM macros in all.

![marina_csum after routing, run 14, cells coloured by unit](runs/marina_csum_routed.png)

The design is **not signed off**. The engine was rebuilt on the frozen RTL and routed in detail
to 23 router violations (run 15), and its full `signoff run --record` is on record with
every miss in signoff/pending. The top's last full sign-off is still run 14's, which was built on
run 13's engine. A trial of the top on the current RTL and flow (trial 15t) closed placement and
its clock tree and is recorded through global routing. Fixes for the engine's scan order, its
staging macro pairs and the top's clock trunk are committed with trial figures and have not yet
been through a full pass. RTL freeze stands at commit 3d0cc92, with one later change to the top
for a reason from a report (commit 7308618).

## Targets and measured results

The engine's figures come from run 15, built and signed off at commit e4af191; the top's
from run 14 (flow at commit 67cf976, sign-off configuration at commit cdeecab) unless the row
names trial 15t. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup
uncertainty, from sign-off unless the row says otherwise. runs/runs.rst has every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, engine | 941 ps in both modes, every corner | setup -70.6 ps at SS from `in_valid` to a clock-gate enable (103 of 20,545 endpoints); hold met at every corner in both modes (+4.7 ps) | run 15 |
| Core clock, top | 941 ps in both modes, every corner | run 14: setup -296 ps (AXI4-Lite reset, since synchronized), hold -47 ps at FF in mode func and -83 ps in mode shift; trial 15t: +1.4 ps after placement, +2.7 ps setup and +11.1 ps hold after the tree (flow estimate) | run 14, trial 15t |
| Throughput, lesser port | at least 47.1 bytes/cycle | 59.25 bytes/cycle | bench `+test=workload` |
| Throughput, one context | 32 bytes/cycle (one engine) | 5.33 bytes/cycle at 64 bytes, 26.32 at 1,500 bytes | bench `+test=workload` |
| Result latency, 64-byte frame | at most 24 cycles | 24 cycles | bench `+test=latency` |
| Engine cells | about 21,000 planned, 63,000 at sign-off (1.5 x 42,000) | 44,344 routed, buffers and ties aside, 58,273 without fill, tap and decap cells | run 15 |
| Top cells, engines excluded | about 18,000 planned, 54,000 at sign-off (1.5 x 36,000) | 23,569 routed, buffers and ties aside, 50,095 in all | run 14 |
| Outline | at most 29,100 um2 engine, 165,000 um2 top | 28,571 um2 and 162,369 um2 | runs 15 and 14 |
| Engine clock tree | at most 300 ps from the engine's clock pin | mean register clock arrival 199.7 ps at SS in sign-off; port register skew 39.6 ps against 47.05 passes | run 15 |
| Top trunk to each engine clock pin | at most 240 ps | 271.2 ps routed (run 14); 215.4 to 216.7 ps at global routing with the new trunk | run 14, trial 15 top clock |
| Clock insertion through the hierarchy | 595 ps on `clk`, 710 ps on `clk_lite` | 714.2 ps on `clk`, 707.3 ps on `clk_lite` | run 14, `check-clock-tree` |
| Clock skew | at most 100 ps | 548.5 ps on `clk` with the divider's toggle register, which now stays out of the `clk` group (234.9 ps without it), and 119.8 ps on `clk_lite` | run 14, `check-clock-tree` |
| Port register skew | within 47 ps of the mean | 81.6 ps routed (run 14); 20.1 ps at global routing with the new trunk | run 14, trial 15 top clock |
| SLVT share | at most 28% of cells | 3.55% in the top, 4.06% of 323,259 cells with the engines | run 14, `check-final-cells` |
| Starting utilization, engine | 54%, cells and macros | 54.0% at the floorplan | run 15 |
| Plain channels at the top | at most 12 um | 11.90 um | run 14 |
| Static IR drop | at most 3% at 1.25 x virus current (0.4% engine, 2.0% top at the virus current) | engine 0.47% on VDD and 0.418% on VSS at the tree's root buffer beside the staging macros (50.2 mW); top 2.11% on VDD and 2.24% on VSS (run 14); flat 3.235% at 1.25 x (runs 13 and 14) | runs 14 and 15 |
| Coverage | 90% of lines and branches at both levels | 100% and 100% at both levels | `.ci/run` at commit 4c4bbac |
| Mutants | 26 of 30 and 14 of 20 at each level | engine 28/30 and 20/20; top 29/30 and 19/20 with the engine's modules left to their own level | run 13; top at commit 620d702 |
| Power virus access rates | every staging, context and reorder macro every cycle | 0.500, 0.500 and 1.000 accesses per macro per cycle, the most that the function allows (runs/ir/ir_virus.rst) | bench `+test=virus` |

## What is closed and what is open

Closed:
- The specification, interface and design review (doc/), the integration guide
  (doc/integration.rst), and a Python reference model with its tests.
- RTL freeze at commit 3d0cc92, with the top's reset copies kept apart at commit 7308618.
- The full RTL of every unit of the plan, with all 24 macros behind wrappers.
- The self-checking testbench: 12 runs pass at both levels with 100% line and branch coverage.
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS of both levels
  from committed scripts. Detailed routing saves every iteration and resumes from the last one.
- CI (`make ci`, 12 steps): the model tests, the function checks of both levels, the own checks'
  bad inputs, the engine through placement with its placed and floorplan checks, and
  `signoff run --early` at both levels. `.ci/run` passed in 35 minutes on 8 threads from an
  empty build folder with an empty HOME at commit 4c4bbac, over the 20-minute aim.
- The hand-off views (`make handoff`): GDS of both levels, the engine's LEF and Liberty at three
  corners, netlists, SPEF and SDC of both levels. Their LEF and SDC checks pass on runs 13 and 14.
- Own checks for flat timing, insertion and skew, clock slew, SLVT share, flat IR, scan shift,
  four-state reset and the hand-off views, each seen to fail on its bad input in tests/cases.

Open (each with its figure in signoff/pending):
- The engine (run 15) is not signed off. Detailed routing left 23 markers, all on the clock nets of the
  tree's top four levels, which carried double width and spacing, and four of them are open (routing, drc,
  lvs, parasitics). The deck's only errors beyond a stock block's are 6 wires of an even multiple
  of the minimum width on the same nets. The tree's rule now doubles spacing only, not yet built.
- The engine's setup misses by 70.6 ps from `in_valid` to clock-gate enables. IR drop is 0.47%
  against its 0.4% share, at the tree's root buffers; clock slew at TT is 68.0 ps on 9 pins
  against 60; 112 pins are over the 0.32 ns slew limit at SS, the worst at the placement buffers
  in front of the staging macros; `scan_out[2:0]` have no port buffer.
- The `rtl` check of the engine now pairs all but one of 9,375 registers and proves every output,
  `slot_free` included. The last one, `u_result.open_held[62]`, was merged by synthesis with an
  equal flop, which synthesis no longer does (not yet built).
- The top has not been rebuilt in full on the current RTL and engine. Trial 15t closed placement
  (+1.4 ps, -445 ps before the reset copies were kept apart) and the tree (+2.7 ps setup, +11.1 ps
  hold with 7,105 hold buffers). Its repair after global routing took over two hours for hold,
  because each move is legalised and rerouted.
- Clock trees. The trunk, the port register balance and the divider's own tap are reworked
  (runs/trial15_top_clock.rst) and not yet built in full. Insertion through the hierarchy misses
  595 ps mostly because of the engine's own tree, and skew misses 100 ps for the same reason.
- Hold buffers. The engine took 8,519 after its tree, 5,904 of them on scan inputs whose chain
  crossed clock-gate groups. Stitching by gate group takes 3,124
  (runs/trial15_engine_scan_order.rst), committed and not yet built in full.
- The engine's staging macros were paired against their data bits, so every data bit ran 114 um
  between two pin channels. Pairing them by net took setup after global routing from -71.5 to
  -0.1 ps in a trial (runs/trial15_engine_channels.rst), committed and not yet built in full.
- The engine's remaining setup misses start at `in_valid` and need a register there or a new
  split of its budget with the top, which is an RTL or interface change.
- The Liberty views of the engine ignore input slew in their setup and hold checks, so at SS they
  read up to 229.6 ps more optimistic than flat timing on inputs driven with slow slews
  (`handoff-check` fails on runs 13 and 14).
- Static IR drop at the top and flat, and DRC and LVS at the top, from run 14.
- The top's mutant survivors that no port can show (an inverted clock on one reorder holding gate
  and the crossbar target reset) have no assertion: the mutants and gate-level builds flatten the
  top, where a hierarchical reference in the bench fails.
- Frames of one context that arrive back to back wait for the previous frame's context
  write-back, so one context reaches 5.33 bytes per cycle at 64 bytes (26.32 at 1,500).
- The latency of a 64-byte frame is exactly the 24-cycle limit.

## Using the repository

The tools that the project needs are installed on the build machine, not in the repository:
`signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, and Python 3.

Make `build/` a link to a cache folder before the first run, for example
`ln -s /var/cache/marina-csum/build build`. Without it the flow writes into `build/` in the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command (see above). |
| `make signoff` | Both levels from a clean checkout to GDS, the engine's abstract, a full `signoff run` of each level, every own check with its bad input, and the hand-off views. |
| `make model-test` | Reference model tests, and a check that the generated vectors in tests/cases are current. |
| `make function-csum_engine`, `make function-marina_csum` | Lock, design, bench, coverage and mutants at one level. |
| `make engine-place`, `make top-place` | Synthesis, floorplan, power grid and placement with timing repair. A stage reruns only when the content of its inputs changes. |
| `make engine-cts`, `make engine-grt`, `make engine-route`, `make engine-finish` | Scan stitching and clock gate split, the clock tree with repair at the slow and fast corners, global routing with repair, detailed routing (`DETAILED_ROUTE_END_ITERATION`, default 64), and GDS. The same targets exist for the top (`top-`). |
| `make engine-views-grt` | The engine's LEF and Liberty views from its global routes, one corner a session. The top is synthesized, placed, given its tree and routed on these while the engine is routed in detail. |
| `make engine-abstract` | The engine's LEF and its Liberty views at the slow, typical and fast corners from the routed database, one corner a session. It fails if the LEF differs from the one that the top was built on. |
| `make ci-flow`, `make ci-early` | The engine through placement with its checks, and `signoff run --early` at both levels, as CI runs them. |
| `make own-checks` | Flat timing, clock tree, clock slew, final cells, scan shift, four-state, flat IR and hand-off checks on the final layouts, and their bad inputs. |
| `make handoff` | The hand-off views in build/handoff, with a MANIFEST of hashes. |
| `make pictures`, `make pictures-routed`, `make pictures-congestion` | Layout pictures with cells coloured by unit, and global-routing congestion maps, in runs/. |
| `make stage-times` | Each flow step's time and peak memory into runs/stage_times.rst. |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/top, rtl/engine, rtl/lib | SystemVerilog, one module a file; rtl/lib holds the only instances of kit cells and macros |
| models | Behavioural models of the three macro types |
| tb | The testbench, the scan shift bench (tb/scan) and the four-state bench (tb/xprop) |
| model | Python reference model, its tests and the vector generator |
| tests/cases | Vectors and bad inputs that the project writes |
| flow | ORFS configurations, Tcl hooks, constraints by mode, the own checks (flow/checks), CI, hand-off and picture rules |
| designs, signoff | Design descriptions and sign-off configurations of both levels; signoff/pending lists open items |
| doc | Specification, interface, design review and integration guide |
| runs | Run table, run records, stage times, layout, congestion and IR pictures |
