# Marina-CSUM

Marina-CSUM is the checksum and CRC32c offload engine of a 400G SmartNIC. Two 512-bit
AXI4-Stream ports, one from the transmit path and one from the receive path, feed four identical
engines through a dispatch unit and a 2x4 crossbar. Each engine stages a frame in SRAM, reads it
back at 32 bytes per cycle, and computes the TCP/UDP ones'-complement checksum and the CRC32c
digests of NVMe/TCP and iSCSI PDUs that span segments. Results retire in arrival order on a
64-bit result stream for each port. The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top
level, `marina_csum`, that places four copies of one hardened engine partition, `csum_engine`,
with 24 SRAM macros in all.

![marina_csum after routing, run 17t, cells coloured by unit](runs/marina_csum_routed.png)

The design is **not signed off**: the engine is, the top is not. The engine (run 16) is routed to
zero violations and its full sign-off run 16g reads **SIGNOFF PASS csum_engine** (29 checks
passed, 5 not applicable). The top (run 17t) was routed on the current RTL with a timing ECO on its
global routes, but its detailed routing stalled at 59 router markers, so it was finished by hand
from the last saved iteration and signed off without the DRC deck. It misses setup by 60.2 ps,
hold at SS by 9.8 ps, the slew limit on 185 pins, the top's IR share on VSS by 0.13 points and
clock skew by 35 ps; its `rtl`, `equiv`, crossing, gate-level, clock, port skew and SDC checks
pass. RTL freeze stands
at commit 3d0cc92, with two later changes for reasons from reports (commits 7308618 and ceb062a).

## Targets and measured results

The engine's figures come from run 16 (flow at commit 5eb9775, ECO at c3d7a71, sign-off runs 16f
and 16g on the scripts of commit c3d7a71 and the configuration of commit 5dda8f9). The top's come
from run 17t (flow at commit 1fd6aa0, finish by hand from the router's fifteenth iteration,
sign-off without the DRC deck on the configuration of commit eba80ff). Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, from sign-off
unless the row says otherwise. runs/runs.rst has every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, engine | 941 ps in both modes, every corner | setup +7.2 ps at SS, hold +5.9 ps at FF, in both modes | run 16 |
| Core clock, top | 941 ps in both modes, every corner | setup -60.2 ps at SS (54 endpoints, `rx_axis_tvalid` to the receive ingress's gate enables); hold -9.8 ps at SS in mode func and -9.0 ps in mode shift (port registers), FF passes | run 17t |
| Flat timing through the hierarchy | 941 ps, both modes, SS and FF | setup -182.1 ps at SS (seed data into the engines), hold -40.0 ps at SS and -2.8 ps at FF | run 17t, `check-flat-timing` |
| Throughput, lesser port | at least 47.1 bytes/cycle | 59.25 bytes/cycle | bench `+test=workload` |
| Throughput, one context | 32 bytes/cycle (one engine) | 5.33 bytes/cycle at 64 bytes, 26.32 at 1,500 bytes | bench `+test=workload` |
| Result latency, 64-byte frame | at most 24 cycles | 24 cycles | bench `+test=latency` |
| Engine cells | about 21,000 planned, 63,000 at sign-off (1.5 x 42,000) | 47,403 logic cells, 51,230 placed | run 16 |
| Top cells, engines excluded | about 18,000 planned, 54,000 at sign-off (1.5 x 36,000) | 46,954 logic cells | run 17t, `check-final-cells` |
| SLVT share | at most 28% of cells | 3.97% in the top, 2.87% of 251,874 cells with the engines | run 17t, `check-final-cells` |
| Outline | at most 29,100 um2 engine, 165,000 um2 top | 28,466 um2 and 162,400 um2 (567.972 x 285.93 um) | runs 16 and 17t |
| Engine clock tree | at most 300 ps from the engine's clock pin | 235.2 ps to the latest register; mean arrival 207.3 ps at SS; skew 68.4 ps; port register skew 43.5 ps against 47.05 | runs 16 and 17t |
| Top trunk to each engine clock pin | at most 240 ps | 231.4 ps | run 17t, `check-clock-tree` |
| Clock insertion through the hierarchy | 595 ps on `clk`, 710 ps on `clk_lite` | 522.0 ps on `clk`, 592.3 ps on `clk_lite` | run 17t, `check-clock-tree` |
| Clock skew | at most 100 ps | 134.9 ps on `clk` (reorder banks' `rclk` latest), 62.7 ps on `clk_lite` | run 17t, `check-clock-tree` |
| Clock slew at TT | at most 60 ps | engine 51.2 ps, top 31.5 ps | runs 16 and 17t |
| Port register skew | within 47 ps of the mean | engine 43.5 ps, top 31.7 ps at SS (2,930 port registers) | runs 16 and 17t |
| Slew at SS | 0.32 ns | engine passes; top 185 pins over, worst 0.58 ns | runs 16 and 17t |
| Starting utilization, engine | 54%, cells and macros | 54.0% at the floorplan | run 16 |
| Plain channels at the top | at most 12 um | 11.448 um between the engine columns | run 17t |
| Static IR drop | at most 3% at 1.25 x virus current (0.4% engine, 2.0% top at the virus current) | engine 0.28% (50.2 mW); top 1.95% on VDD and 2.13% on VSS (279.7 mW); flat 3.007% at 1.25 x on VSS at `u_engine_0` | runs 16 and 17t, `check-ir-flat` |
| Coverage | 90% of lines and branches at both levels | 100% and 100% at both levels | run 16 (engine), `.ci/run` at commit 4c4bbac |
| Mutants | 26 of 30 and 14 of 20 at each level | engine 28/30 and 20/20; top 29/30 and 19/20 with the engine's modules left to their own level | run 16; top at commit 620d702 |
| Power virus access rates | every staging, context and reorder macro every cycle | 0.500, 0.500 and 1.000 accesses per macro per cycle, the most that the function allows (runs/ir/ir_virus.rst) | bench `+test=virus` |

## What is closed and what is open

Closed:
- The specification, interface and design review (doc/), the integration guide
  (doc/integration.rst), and a Python reference model with its tests.
- The full RTL of every unit of the plan, with all 24 macros behind wrappers, and the
  self-checking testbench: 12 runs pass at both levels with 100% line and branch coverage.
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS of both levels
  from committed scripts, with a timing ECO at the top on its global routes and a swap ECO on
  the routed engine. The same timing ECO on the routed top is scripted (`make top-eco`) but has
  not been run.
- The engine, signed off (run 16g, SIGNOFF PASS).
- At the top, on run 17t: the `rtl` and `equiv` proofs, crossings, gate-level simulation, grid,
  placement, macros, corners, parasitics, power, clocks (port register skew and clock slew), SDC,
  constraints and exceptions pass in sign-off; clock insertion on both clocks, the
  trunk to the engines and the engine tree pass `check-clock-tree`.
- CI (`make ci`, 12 steps): the model tests, the function checks of both levels, the own checks'
  bad inputs, the engine through placement with its placed and floorplan checks, and
  `signoff run --early` at both levels. `.ci/run` passed in 1,638 s (27 minutes) on its landing
  run at commit a784f30, over the 20-minute aim.
- The hand-off views (`make handoff`) and own checks for flat timing, insertion and skew, clock
  slew, SLVT share, flat IR, scan shift, four-state reset and the hand-off views, each seen to
  fail on its bad input in tests/cases.

Open (each with its figure in signoff/pending, causes in runs/run17t_top.rst):
- The top's detailed routing stalls near 60 markers, all in one spot of the crossbar at
  `u_engine_3`'s pin edge (5 LVS shorts in run 17t) but 33 on the clock trunk's M5 wire, and
  resuming from a saved iteration stops on DRT-1231 at the top.
- Setup at the receive ingress's gate enables, whose clock pins sit 138 ps before the mean arrival
  that the input budget counts from; the fix is in the RTL and not made yet.
- Slew on 185 pins at SS, and behind it the flat setup miss into the engines' seed registers.
- Hold at SS at the transmit ingress's port registers; the ECO measures hold at FF only.
- Clock skew from the reorder banks' clock pins, IR on VSS at the top (2.13%), and the flat IR on
  VSS (3.007% and 3.000% at `u_engine_0` and `u_engine_1`).
- The engine's Liberty views ignore input slew in their setup and hold checks (`handoff-check`,
  up to 229.6 ps optimistic on runs 13 and 14).
- The top's mutant survivors that no port can show have no assertion yet.
- One context reaches 5.33 bytes per cycle at 64 bytes, since frames of one context wait for
  the previous frame's context write-back.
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
| `make engine-cts`, `make engine-grt`, `make engine-route`, `make engine-finish` | Scan stitching and clock gate split, the clock tree with repair at the slow and fast corners, global routing with repair, detailed routing (`ENGINE_ROUTE_END_ITERATION` and `TOP_ROUTE_END_ITERATION`, default 64), and GDS. The same targets exist for the top (`top-`). |
| `make engine-eco` | The engine's ECO on the routed database: the driver of each net whose loads are over their slew limit becomes the SLVT cell of the same size, which keeps the routing, and the stage fails if a miss remains or hold gets worse. |
| `make top-grt`, `make top-eco` | The top's timing ECO, on its global routes and on its extracted routed database: SLVT swaps for setup, `repair_design`, and buffer chains in front of the hold endpoints of both modes, timed one corner a session; on the routed top, new cells are routed in detail. |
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
