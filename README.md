# Marina-CSUM

Marina-CSUM is the checksum and CRC32c offload engine of a 400G SmartNIC. Two 512-bit
AXI4-Stream ports, one from the transmit path and one from the receive path, feed four identical
engines through a dispatch unit and a 2x4 crossbar. Each engine stages a frame in SRAM, reads it
back at 32 bytes per cycle, and computes the TCP/UDP ones'-complement checksum and the CRC32c
digests of NVMe/TCP and iSCSI PDUs that span segments. Results retire in arrival order on a
64-bit result stream for each port. The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top
level, `marina_csum`, that places four copies of one hardened engine partition, `csum_engine`,
with 24 SRAM macros in all.

![marina_csum after routing, run 20t, cells coloured by unit](runs/marina_csum_routed.png)

Both levels read **SIGNOFF PASS** from the project's sign-off command: the engine (run 16,
sign-off run 19e, 29 checks passed) and the top (run 20t, sign-off run 20p, 30 checks passed,
on the configuration of commit ec1577a). The design is not closed, and release 1.0 is not
complete: on run 20t, flat timing through the hierarchy misses setup by 24.9 ps at SS on a
crossbar path into `u_engine_3` over a long wire to the engine's pin, which the engine's Liberty
view, and so the top's sign-off, did not see. The engine's views now carry each input's setup and
hold as a table of the slews, measured in the engine's own timing, and follow flat timing at the
inputs within 2 ps in setup (runs/trial21_views.rst); the top has not yet been built on them.
The release run, `make signoff` from a clean checkout of commit 6ef44a0 on an empty build, is the
first top built on them. Run 20t was rebuilt from scan stitching with three
flow changes; its routed ECO now holds the clock trunk through detailed routing, and a last ECO
stage (`make top-eco-last`) buffered two long wires and moved the one cell that kept a short
through both routers. RTL freeze stands at commit 3d0cc92, with three later changes for reasons
from reports (commits 7308618, ceb062a and 8d5b13c) and assertions for two mutant survivors.

## Targets and measured results

The engine's figures come from run 16 (flow at commit 5eb9775, ECO at c3d7a71), signed off again
as run 19e on the configuration of commit 79d0b38. The top's come from run 20t (RTL at commit
8d5b13c, floorplan and placement of run 19t at a7fc0bd, scan stitching to detailed routing at
4b83db6, the routed ECO at 190f756, the ECO's leftovers stage at 3b30e89, sign-off run 20p on the
configuration of commit ec1577a). Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, from
sign-off unless the row says otherwise. runs/runs.rst has every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, engine | 941 ps in both modes, every corner | setup +7.2 ps at SS, hold +5.9 ps at FF, in both modes | run 16 |
| Core clock, top | 941 ps in both modes, every corner | setup +5.1 ps at SS, hold +4.2 ps at FF, in both modes at every corner; output hold and the AXI4-Lite ports pass | run 20t, sign-off run 20p |
| Flat timing through the hierarchy | 941 ps, both modes, SS and FF | setup -24.9 ps at SS (crossbar register into `u_engine_3`'s ingest, over a long wire to the engine pin); hold +19.2 ps at SS and +5.9 ps at FF, both modes | run 20t, `check-flat-timing` |
| Throughput, lesser port | at least 47.1 bytes/cycle | 59.25 bytes/cycle | bench `+test=workload` |
| Throughput, one context | 32 bytes/cycle (one engine) | 5.33 bytes/cycle at 64 bytes, 26.32 at 1,500 bytes | bench `+test=workload` |
| Result latency, 64-byte frame | at most 24 cycles | 24 cycles | bench `+test=latency` |
| Engine cells | about 21,000 planned, 63,000 at sign-off (1.5 x 42,000) | 47,403 logic cells, 51,230 placed | run 16 |
| Top cells, engines excluded | about 18,000 planned, at most 54,000 in the synthesized netlist (1.5 x 36,000) | 26,068 synthesized (sign-off's `size` check passes); 55,844 logic cells after routing, with the flow's repair and hold buffers | run 20t, sign-off run 20p and `check-final-cells` |
| SLVT share | at most 28% of cells | 3.79% in the top, 2.87% of 260,764 cells with the engines | run 20t, `check-final-cells` |
| Outline | at most 29,100 um2 engine, 165,000 um2 top | 28,466 um2 and 162,400 um2 (567.972 x 285.93 um) | runs 16 and 20t |
| Engine clock tree | at most 300 ps from the engine's clock pin, without derate | 224.2 ps to the latest register (235.4 ps derated); skew 68.4 ps and port register skew 43.5 ps against 47.05 in run 16 | runs 16 and 20t, `check-clock-tree` |
| Top trunk to each engine clock pin | at most 240 ps without derate (the plan gives derate its own 55 ps) | 232.3 ps at `u_engine_0` (244.0 ps derated) | run 20t, `check-clock-tree` of commit 6ef44a0 |
| Clock insertion through the hierarchy | 595 ps on `clk`, 710 ps on `clk_lite` | 487.1 ps on `clk`, 495.1 ps on `clk_lite` | run 20t, `check-clock-tree` |
| Clock skew | at most 100 ps | 87.5 ps on `clk`, 11.7 ps on `clk_lite` | run 20t, `check-clock-tree` |
| Clock slew at TT | at most 60 ps | engine 51.2 ps; top 25.7 ps (the `clocks` check) | runs 16 and 20t |
| Port register skew | within 47 ps of the mean on `clk`, 94.1 ps on `clk_lite` | engine 43.5 ps; top 27.8 ps on `clk` and 5.8 ps on `clk_lite` at SS (the `clocks` check, every corner passes) | runs 16 and 20t |
| Slew at SS | 0.32 ns | both levels pass (sign-off's `electrical` check) | runs 16 and 20t, sign-off run 20p |
| Starting utilization, engine | 54%, cells and macros | 54.0% at the floorplan | run 16 |
| Plain channels at the top | at most 12 um | 11.448 um between the engine columns | runs 19t and 20t (same floorplan) |
| Static IR drop | at most 3% at 1.25 x virus current (0.4% engine, 2.0% top at the virus current) | engine 0.28% (50.2 mW); top 1.64% on VDD and 1.93% on VSS (280.8 mW); flat 2.764% at 1.25 x on VSS at `u_engine_0` | runs 16, 19e and 20t, `check-ir-flat` |
| Coverage | 90% of lines and branches at both levels | 100% and 100% at both levels | run 16 (engine), sign-off run 20p (top) |
| Mutants | 26 of 30 and 14 of 20 at each level | engine 28/30 and 20/20; top 29/30 and 19/20 with the engine's modules left to their own level | run 16; top in sign-off run 20p |
| Power virus access rates | every staging, context and reorder macro every cycle | 0.500, 0.500 and 1.000 accesses per macro per cycle, the most that the function allows (runs/ir/ir_virus.rst) | bench `+test=virus` |

## What is closed and what is open

Closed:
- The specification, interface and design review (doc/), the integration guide
  (doc/integration.rst), and a Python reference model with its tests.
- The full RTL of every unit of the plan, with all 24 macros behind wrappers, and the
  self-checking testbench: 12 runs pass at both levels with 100% line and branch coverage.
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS of both levels
  from committed scripts, with a timing ECO at the top on its global routes and a swap ECO on
  the routed engine. The top's ECO on its routed database (`make top-eco`) holds the clock trunk
  as fixed shapes through its detailed routing and routes again the nets that would stop its
  router (DRT-1231); in run 20t it closed setup and hold and left every trunk wire as it was.
- The engine, signed off (run 16, sign-off runs 16g and 19e, SIGNOFF PASS).
- The top, signed off (run 20t, sign-off run 20p, SIGNOFF PASS, 30 checks passed): setup and
  hold in both modes at every corner, output hold and the AXI4-Lite ports, slew, routing with
  no violation, LVS, the DRC deck's judged rules (331 of 1,653 windows), parasitics, IR (1.93%
  on VSS, 1.64% on VDD), clocks, proofs, bench, coverage, mutants and gate-level simulation;
  `clk` and `clk_lite` insertion and skew, the trunk and the engine tree pass
  `check-clock-tree`; flat IR passes `check-ir-flat`; scan shift through all 20 top and 4
  engine chains passes `check-scan-shift` on the final netlists, and `check-xprop` passes.
- CI (`make ci`, 14 steps): the model tests, the function checks of both levels, the own checks'
  bad inputs, the engine through placement with its placed and floorplan checks, and
  `signoff run --early` at both levels. `.ci/run` passed in 1,734 s (29 minutes) on a clean
  clone at commit 3792b11 on the build machine, with nothing else running, over the 20-minute
  aim (2,106 s at fae1f28 beside the top's routed ECO). The function checks and the engine's flow could run side by side, but the mutant proofs
  take tens of GB, so the steps stay one after the other.
- The hand-off views (`make handoff`) and own checks for flat timing, insertion and skew, clock
  slew, SLVT share, flat IR, scan shift, four-state reset and the hand-off views, each seen to
  fail on its bad input in tests/cases.

Open (each with its figure in signoff/pending, causes in runs/run20t_top.rst and
runs/trial21_views.rst):
- Flat setup -24.9 ps at SS on run 20t from a crossbar register into `u_engine_3`'s ingest over a
  long wire to the engine pin, which the top's sign-off did not see, since run 20t's engine views
  read that input 46.3 ps optimistic. A top built on the new views has not finished.
- `handoff-check` on run 20t with the new views: the LEF and SDC checks pass and the inputs are
  within its 10 ps but for one hold check at SS (10.2 ps). The output arcs, still as
  `write_timing_model` writes them, read up to 34.2 ps optimistic in setup at SS and 38.2 ps at
  FF, where a weak output driver feeds a long top wire, on outputs with at least 93 ps of slack.
- Two top mutant survivors that no port can show: assertions that fail on each
  (`a_entry_edge` in the reorder holding entries, `a_select_valid` in the crossbar) fire when
  the mutant is copied into the RTL, but sign-off's mutant runs strip assertions, so both still
  count as survivors (within the bars).
- One context reaches 5.33 bytes per cycle at 64 bytes, since frames of one context wait for
  the previous frame's context write-back.
- Release 1.0 (run 21, runs/run21_release.rst): `make signoff` from a clean checkout of commit
  6ef44a0 on an empty build rebuilt the engine to run 16's figures and signed it off again
  (SIGNOFF PASS, 28 checks); the top's detailed routing left 17 markers for its routed ECO,
  which had not finished when the session ended, so the README's top figures are still run 20t's. The run does not fit in one session.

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
| `make top-eco-last` | The routed ECO's leftovers at the top: a buffer halfway along each wire still over its slew limit, the cell under each short of the ECO's router one row up, and those nets routed again with the trunk held. `make top-finish` runs it. |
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
