# Marina-CSUM

Marina-CSUM is the checksum and CRC32c offload engine of a 400G SmartNIC. Two 512-bit
AXI4-Stream ports, one from the transmit path and one from the receive path, feed four identical
engines through a dispatch unit and a 2x4 crossbar. Each engine stages a frame in SRAM, reads it
back at 32 bytes per cycle, and computes the TCP/UDP ones'-complement checksum and the CRC32c
digests of NVMe/TCP and iSCSI PDUs that span segments. Results retire in arrival order on a
64-bit result stream for each port. The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top
level, `marina_csum`, that places four copies of one hardened engine partition, `csum_engine`,
with 24 SRAM macros in all.

![marina_csum after routing, run 18t, cells coloured by unit](runs/marina_csum_routed.png)

The design is **not signed off**: the engine is, the top is not. The engine (run 16) is routed to
zero violations and its full sign-off run 16g reads **SIGNOFF PASS csum_engine** (29 checks
passed, 5 not applicable). The top (run 18t) was rebuilt from synthesis on the current RTL and
routed to zero router markers, and its layout passes LVS, extraction, routing, gate-level
simulation, the `rtl` and `equiv` proofs, crossings, bench, coverage and mutants. It misses
setup by 29.4 ps and hold by 56.3 ps in mode shift and 29.7 ps at an output, all in the AXI4-Lite
slave, whose clock tree came out with 163.7 ps of skew; the slew limit on 51 pins; and the IR
limit on VSS, where the power grid leaves the first row beside each engine's pin halo without a
strap (65.9%). The routed-top ECO closed most of the timing but broke the clock trunk, so sign-off
judged the routed database from before it, where the DRC deck passes too. RTL freeze
stands at commit 3d0cc92, with three later changes for reasons from reports (commits 7308618,
ceb062a and 8d5b13c) and assertions for two mutant survivors.

## Targets and measured results

The engine's figures come from run 16 (flow at commit 5eb9775, ECO at c3d7a71, sign-off runs 16f
and 16g on the scripts of commit c3d7a71 and the configuration of commit 5dda8f9). The top's come
from run 18t (RTL at commit 8d5b13c, flow to detailed routing at 361a152 with the grt and route
stamps of 47ea7c9, finish by hand from the routing stage's database, sign-off run 18b without
the DRC deck and run 18drc with it, on the configuration of commit 47ea7c9). Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, from sign-off
unless the row says otherwise. runs/runs.rst has every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, engine | 941 ps in both modes, every corner | setup +7.2 ps at SS, hold +5.9 ps at FF, in both modes | run 16 |
| Core clock, top | 941 ps in both modes, every corner | setup -29.4 ps at SS (26 endpoints, in the AXI4-Lite slave); hold -56.3 ps at FF in mode shift (12 AXI4-Lite address inputs) and -29.7 ps at the output `s_axil_rdata[16]` at FF; register hold in mode func passes | run 18t |
| Flat timing through the hierarchy | 941 ps, both modes, SS and FF | setup -32.1 ps at SS; hold +1.2 ps at SS, -29.7 ps at FF in mode func and -42.5 ps at FF in mode shift | run 18t, `check-flat-timing` |
| Throughput, lesser port | at least 47.1 bytes/cycle | 59.25 bytes/cycle | bench `+test=workload` |
| Throughput, one context | 32 bytes/cycle (one engine) | 5.33 bytes/cycle at 64 bytes, 26.32 at 1,500 bytes | bench `+test=workload` |
| Result latency, 64-byte frame | at most 24 cycles | 24 cycles | bench `+test=latency` |
| Engine cells | about 21,000 planned, 63,000 at sign-off (1.5 x 42,000) | 47,403 logic cells, 51,230 placed | run 16 |
| Top cells, engines excluded | about 18,000 planned, 54,000 at sign-off (1.5 x 36,000) | 52,663 logic cells | run 18t, `check-final-cells` |
| SLVT share | at most 28% of cells | 3.81% in the top, 2.86% of 257,583 cells with the engines | run 18t, `check-final-cells` |
| Outline | at most 29,100 um2 engine, 165,000 um2 top | 28,466 um2 and 162,400 um2 (567.972 x 285.93 um) | runs 16 and 18t |
| Engine clock tree | at most 300 ps from the engine's clock pin | 235.1 ps to the latest register; mean arrival 207.3 ps at SS; skew 68.4 ps; port register skew 43.5 ps against 47.05 | runs 16 and 18t |
| Top trunk to each engine clock pin | at most 240 ps | 240.1 ps at `u_engine_1` | run 18t, `check-clock-tree` |
| Clock insertion through the hierarchy | 595 ps on `clk`, 710 ps on `clk_lite` | 478.6 ps on `clk`, 639.8 ps on `clk_lite` | run 18t, `check-clock-tree` |
| Clock skew | at most 100 ps | 84.5 ps on `clk`, 163.7 ps on `clk_lite` (read data registers at 476.1 ps, address registers at 639.8 ps) | run 18t, `check-clock-tree` |
| Clock slew at TT | at most 60 ps | engine 51.2 ps, top 27.3 ps | runs 16 and 18t |
| Port register skew | within 47 ps of the mean on `clk`, 94.1 ps on `clk_lite` | engine 43.5 ps; top 36.1 ps at SS on `clk` (2,930 port registers), 132.0 ps on `clk_lite` (12 AXI4-Lite address registers over) | runs 16 and 18t |
| Slew at SS | 0.32 ns | engine passes; top 51 pins over, worst 0.56 ns (a wire buffer) | runs 16 and 18t |
| Starting utilization, engine | 54%, cells and macros | 54.0% at the floorplan | run 16 |
| Plain channels at the top | at most 12 um | 11.448 um between the engine columns | run 18t |
| Static IR drop | at most 3% at 1.25 x virus current (0.4% engine, 2.0% top at the virus current) | engine 0.28% (50.2 mW); top 1.64% on VDD and 65.9% on VSS at one row beside `u_engine_3`'s pin halo whose rail crosses no strap (279.9 mW), 1.93% on VSS at the engines' pins; flat 2.762% at 1.25 x on VSS at `u_engine_0` | runs 16 and 18t, `check-ir-flat` |
| Coverage | 90% of lines and branches at both levels | 100% and 100% at both levels | run 16 (engine), sign-off run 18b (top) |
| Mutants | 26 of 30 and 14 of 20 at each level | engine 28/30 and 20/20; top 29/30 and 19/20 with the engine's modules left to their own level | run 16; top in sign-off run 18b |
| Power virus access rates | every staging, context and reorder macro every cycle | 0.500, 0.500 and 1.000 accesses per macro per cycle, the most that the function allows (runs/ir/ir_virus.rst) | bench `+test=virus` |

## What is closed and what is open

Closed:
- The specification, interface and design review (doc/), the integration guide
  (doc/integration.rst), and a Python reference model with its tests.
- The full RTL of every unit of the plan, with all 24 macros behind wrappers, and the
  self-checking testbench: 12 runs pass at both levels with 100% line and branch coverage.
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS of both levels
  from committed scripts, with a timing ECO at the top on its global routes and a swap ECO on
  the routed engine. The top's ECO on its routed database is scripted and ran once (run 18t),
  where it broke the clock trunk (see Open).
- The engine, signed off (run 16g, SIGNOFF PASS).
- At the top, on run 18t: detailed routing to zero router markers; LVS, extraction, the routing
  check, the `rtl` and `equiv` proofs, crossings, gate-level simulation, bench, coverage,
  mutants, grid, placement, macros, corners, power, SDC, constraints and exceptions pass in
  sign-off, and so does the DRC deck in a run of its own (run 18drc, 331 of 1,653 windows, with
  591,484 markers in rules that stock blocks break too, which it does not judge); `clk` insertion and skew, `clk_lite` insertion and the engine tree pass
  `check-clock-tree`; flat IR passes `check-ir-flat` (2.762%).
- CI (`make ci`, 12 steps): the model tests, the function checks of both levels, the own checks'
  bad inputs, the engine through placement with its placed and floorplan checks, and
  `signoff run --early` at both levels. `.ci/run` passed in 1,890 s (32 minutes) on a clean
  clone at commit 6883b0c on the build machine, beside other runs, over the 20-minute aim.
- The hand-off views (`make handoff`) and own checks for flat timing, insertion and skew, clock
  slew, SLVT share, flat IR, scan shift, four-state reset and the hand-off views, each seen to
  fail on its bad input in tests/cases.

Open (each with its figure in signoff/pending, causes in runs/run18t_top.rst):
- The AXI4-Lite slave's clock tree: 163.7 ps of `clk_lite` skew, behind every timing miss of the
  top (setup -29.4 ps, hold -56.3 ps in mode shift, output hold -29.7 ps at `s_axil_rdata`,
  `clk_lite` port register skew 132.0 ps). The address registers beside the `s_axil` pins at
  the southwest corner hang on one long branch from the `clk_lite` root in the strip, which the
  tree builder did not balance.
- IR on VSS at the top (65.9%): the engines' own halo ends the core grid's M5 straps above the
  first row beside the south engines' pin edges (`u_engine_1`, `u_engine_3`), so that row's VSS
  rail crosses no strap; the north engines' edge rail is VDD and crosses its straps. The fix
  needs a new floorplan.
- The routed-top ECO (`make top-eco`) rips up and breaks the clock trunk (two nets open in run
  18), so run 18t's sign-off used the routed database from before it; the trunk nets must be
  held through its detailed routing.
- Slew on 51 pins at SS; the trunk to `u_engine_1` at 240.1 ps against 240.
- The engine's sign-off report (run 16g) predates the ingress RTL change, which the `levels`
  check flags.
- The engine's Liberty views ignore input slew in their setup and hold checks (`handoff-check`,
  up to 155.9 ps optimistic in setup at SS on run 18t's top, 203.6 ps on run 17t's).
- Two top mutant survivors that no port can show: assertions that fail on each
  (`a_entry_edge` in the reorder holding entries, `a_select_valid` in the crossbar) fire when
  the mutant is copied into the RTL, but sign-off's mutant runs strip assertions, so both still
  count as survivors (29 of 30 and 19 of 20, within the bars).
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
| `make engine-cts`, `make engine-grt`, `make engine-route`, `make engine-finish` | Scan stitching and clock gate split, the clock tree with repair at the slow and fast corners, global routing with repair, detailed routing (`ENGINE_ROUTE_END_ITERATION`, default 64, and `TOP_ROUTE_END_ITERATION`, default 16), and GDS. The same targets exist for the top (`top-`). |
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
