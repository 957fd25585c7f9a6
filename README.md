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

The design is **not signed off**: the engine is, the top is not. The engine (run 16) is routed to
zero violations, the scripted ECO stage repaired its last 4 slew pins, and its full sign-off run
16g reads **SIGNOFF PASS csum_engine** (29 checks passed, 5 not applicable). The top was rebuilt on the current RTL and on views of the
engine's global routes (run 16t) through global routing; its last full sign-off is still run 14's,
built on run 13's engine. RTL freeze stands at commit 3d0cc92, with two later changes
for reasons from reports (commits 7308618 and ceb062a).

## Targets and measured results

The engine's figures come from run 16 (flow at commit 5eb9775, ECO at c3d7a71, sign-off runs 16f
and 16g on the scripts of commit c3d7a71 and the configuration of commit 5dda8f9, whose figures
equal run 16's); the top's from run 14 (flow at commit 67cf976, sign-off configuration at commit
cdeecab) unless the row names run 16t. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 28 ps of setup uncertainty, from sign-off unless the row says otherwise. runs/runs.rst has
every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, engine | 941 ps in both modes, every corner | setup +7.2 ps at SS, hold +5.9 ps at FF, in both modes | run 16 |
| Core clock, top | 941 ps in both modes, every corner | run 14: setup -296 ps, hold -47 ps at FF in mode func and -83 ps in mode shift; run 16t: -10.5 ps setup and +12.4 ps hold after the tree (flow estimate, 29 endpoints at the transmit ingress's gate enables) | runs 14 and 16t |
| Throughput, lesser port | at least 47.1 bytes/cycle | 59.25 bytes/cycle | bench `+test=workload` |
| Throughput, one context | 32 bytes/cycle (one engine) | 5.33 bytes/cycle at 64 bytes, 26.32 at 1,500 bytes | bench `+test=workload` |
| Result latency, 64-byte frame | at most 24 cycles | 24 cycles | bench `+test=latency` |
| Engine cells | about 21,000 planned, 63,000 at sign-off (1.5 x 42,000) | 47,403 logic cells, 51,230 placed | run 16 |
| Top cells, engines excluded | about 18,000 planned, 54,000 at sign-off (1.5 x 36,000) | 23,569 routed, buffers and ties aside, 50,095 in all | run 14 |
| Outline | at most 29,100 um2 engine, 165,000 um2 top | 28,466 um2 and 162,369 um2 | runs 16 and 14 |
| Engine clock tree | at most 300 ps from the engine's clock pin | mean register clock arrival 207.3 ps at SS; skew 68.4 ps; port register skew 43.5 ps against 47.05 | run 16 |
| Top trunk to each engine clock pin | at most 240 ps | 271.2 ps routed (run 14); 238 ps after the tree in run 16t (flow estimate) | runs 14 and 16t |
| Clock insertion through the hierarchy | 595 ps on `clk`, 710 ps on `clk_lite` | 714.2 ps on `clk`, 707.3 ps on `clk_lite` | run 14, `check-clock-tree` |
| Clock skew | at most 100 ps | 548.5 ps on `clk` with the divider's toggle register, which now stays out of the `clk` group (234.9 ps without it), and 119.8 ps on `clk_lite` | run 14, `check-clock-tree` |
| Clock slew at TT | at most 60 ps | engine 51.2 ps | run 16 |
| Port register skew | within 47 ps of the mean | engine 43.5 ps; top 81.6 ps routed (run 14) | runs 16 and 14 |
| SLVT share | at most 28% of cells | 3.55% in the top, 4.06% of 323,259 cells with the engines | run 14, `check-final-cells` |
| Starting utilization, engine | 54%, cells and macros | 54.0% at the floorplan | run 16 |
| Plain channels at the top | at most 12 um | 11.448 um between the engine columns in the committed floorplan (checked at the floorplan, not yet built through placement); run 16t was built with 12.636 um, over the limit; 11.90 um in run 14 | run 14, floorplan at this commit |
| Static IR drop | at most 3% at 1.25 x virus current (0.4% engine, 2.0% top at the virus current) | engine 0.28% (50.2 mW); top 2.11% on VDD and 2.24% on VSS (run 14); flat 3.235% at 1.25 x (runs 13 and 14) | runs 14 and 16 |
| Coverage | 90% of lines and branches at both levels | 100% and 100% at both levels | run 16 (engine), `.ci/run` at commit 4c4bbac |
| Mutants | 26 of 30 and 14 of 20 at each level | engine 28/30 and 20/20; top 29/30 and 19/20 with the engine's modules left to their own level | run 16; top at commit 620d702 |
| Power virus access rates | every staging, context and reorder macro every cycle | 0.500, 0.500 and 1.000 accesses per macro per cycle, the most that the function allows (runs/ir/ir_virus.rst) | bench `+test=virus` |

## What is closed and what is open

Closed:
- The specification, interface and design review (doc/), the integration guide
  (doc/integration.rst), and a Python reference model with its tests.
- RTL freeze at commit 3d0cc92, with the top's reset copies kept apart (7308618) and the engine's
  input register taken without a clock gate (ceb062a).
- The full RTL of every unit of the plan, with all 24 macros behind wrappers.
- The self-checking testbench: 12 runs pass at both levels with 100% line and branch coverage.
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS of both levels
  from committed scripts. Detailed routing saves every iteration and resumes from the last one.
- The engine, signed off (run 16g, SIGNOFF PASS): routing, DRC, LVS, parasitics, setup and hold in both modes at
  every corner, slew, clock slew and skew, port skew, IR drop, power, the `rtl` and `equiv` proofs,
  gate-level simulation, coverage and mutants all pass in sign-off.
- CI (`make ci`, 12 steps): the model tests, the function checks of both levels, the own checks'
  bad inputs, the engine through placement with its placed and floorplan checks, and
  `signoff run --early` at both levels. `.ci/run` passed in 35 minutes on 8 threads from an
  empty build folder with an empty HOME at commit 4c4bbac, over the 20-minute aim.
- The hand-off views (`make handoff`): GDS of both levels, the engine's LEF and Liberty at three
  corners, netlists, SPEF and SDC of both levels. Their LEF and SDC checks pass on runs 13 and 14.
- Own checks for flat timing, insertion and skew, clock slew, SLVT share, flat IR, scan shift,
  four-state reset and the hand-off views, each seen to fail on its bad input in tests/cases.

Open (each with its figure in signoff/pending):
- The ECO stage fixes slew by same-footprint swaps only. Hold repair on the routed top, which
  needs new cells, is not built yet.
- The top has not had a full pass on the current engine. Run 16t reached global routing with no
  overflow; its tree left -10.5 ps of setup at the transmit ingress's gate enables. Its repair
  after global routing is left to the ECO stage, since in trial 15t each move was legalised and
  rerouted and hold repair ran for hours.
- Clock insertion and skew through the hierarchy, top port skew and the top trunk, from run 14,
  until the top is rebuilt in full.
- Static IR drop at the top and flat, and DRC and LVS at the top, from run 14. The top grid's M7
  pairs now cross the middle of every engine and M8 is denser; a study on run 14's routed top
  read 1.86% on both rails for that grid (engines at 46.1 mW), not yet signed off.
- The Liberty views of the engine ignore input slew in their setup and hold checks, so at SS they
  read up to 229.6 ps more optimistic than flat timing on inputs driven with slow slews
  (`handoff-check` fails on runs 13 and 14).
- The top's mutant survivors that no port can show (an inverted clock on one reorder holding gate
  and the crossbar target reset) have no assertion: the mutants and gate-level builds flatten the
  top, where a hierarchical reference in the bench fails.
- Frames of one context that arrive back to back wait for the previous frame's context
  write-back, so one context reaches 5.33 bytes per cycle at 64 bytes (26.32 at 1,500).
- The latency of a 64-byte frame is exactly the 24-cycle limit.
- No release has been run.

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
| `make engine-eco`, `make top-eco` | The ECO stage on the routed database: the driver of each net whose loads are over their slew limit becomes the SLVT cell of the same size, which keeps the routing, and the stage fails if a miss remains or hold gets worse. |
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
