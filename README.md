# Marina-CSUM

Marina-CSUM is the checksum and CRC32c offload engine of a 400G SmartNIC. Two 512-bit
AXI4-Stream ports, one from the transmit path and one from the receive path, feed four identical
engines through a dispatch unit and a 2x4 crossbar. Each engine stages a frame in SRAM, reads it
back at 32 bytes per cycle, and computes the TCP/UDP ones'-complement checksum and the CRC32c
digests of NVMe/TCP and iSCSI PDUs that span segments. Results retire in arrival order on a
64-bit result stream for each port. The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top
level, `marina_csum`, that places four copies of one hardened engine partition, `csum_engine`,
with 24 SRAM macros in all.

![marina_csum after routing, release run 22, cells coloured by unit](runs/marina_csum_routed.png)

The RTL on main differs from release 1.0 at the top level. The AXI4-Lite slave clears CTRL and
its outputs in every reset, a joint one included, and takes the divider's phase from its toggle
register, so its outputs are 0 from the first `s_axil_aclk` edge of a reset after power-on. Each
engine has a store of two beats in front of it that both ports share. The testbench checks all
of these. The top of this RTL has not been laid out to the end (see the open items), so the
last finished layout is release 1.0's, of commit c72d9b9, the layout figures below are that
run's, and the RTL on main is not the one laid out. The engine's RTL is unchanged, and its
rebuild in run 41 gave release 1.0's engine figures exactly.

Release 1.0 is run 22: `make signoff` from a clean checkout of commit c72d9b9 on an empty build.
Both levels read **SIGNOFF PASS** from the project's sign-off command in that run, the engine
with 28 checks passed and the top with 29. Every own check passes on the final layouts but one:
`handoff-check` finds the engine's Liberty view up to 35.7 ps optimistic at the engine's
outputs, against flat timing, on outputs with at least 92.5 ps of slack. The design is therefore
**not signed off**, and release 1.0 stands with that miss listed below. Flat timing through the
hierarchy, which missed setup by 24.9 ps on the previous top (run 20t), now passes in both modes
at SS and FF (+1.4 ps setup at SS), since the top was built on engine views whose input checks
are slew tables. RTL freeze stands at commit 3d0cc92, with three later changes for reasons from
reports (commits 7308618, ceb062a and 8d5b13c) and assertions for two mutant survivors.

## Targets and measured results

Every figure comes from run 22 at commit c72d9b9 (runs/run22_release.rst), whose flow inputs are
those of commit 6ef44a0, except the bench rows marked main, which come from the function check
of the current RTL (commit 57bc575). The engine reproduced run 16 exactly. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, from sign-off unless the row says
otherwise. runs/runs.rst has every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, engine | 941 ps in both modes, every corner | setup +7.2 ps at SS, hold +5.9 ps at FF, in both modes | sign-off |
| Core clock, top | 941 ps in both modes, every corner | setup +2.6 ps at SS, hold +3.5 ps at FF, in both modes at every corner; output hold and the AXI4-Lite ports pass | sign-off |
| Flat timing through the hierarchy | 941 ps, both modes, SS and FF | setup +1.4 ps at SS; hold +15.3 ps at SS and +5.8 ps at FF, both modes | `check-flat-timing` |
| Engine views at the top | within 10 ps of flat timing | inputs -12.4 to +2.0 ps in setup, one SS hold check at 10.2 ps; outputs up to 33.4 ps (SS) and 35.7 ps (FF) optimistic in setup | `handoff-check` (fails) |
| Throughput, lesser port | at least 47.1 bytes/cycle | 59.25 bytes/cycle (main: 59.54) | bench `+test=workload` |
| 400G line rate with spread contexts, both ports saturated | at every frame size, the least rate that 400G line rate, one beat a cycle and one reserved result word a cycle allow | main: least 0.946 of that bound, at 65 bytes (74 B 0.953, 75 B 0.949, 129 B 0.972, 133 B 0.986; 64, 80, 97 and 140 B meet it; sizes from 65 to 79 and from 129 to 134 B fall short), with two store entries; four entries reached 0.959 but exceed the size check (64,168 cells) | bench `+test=small` (fails) |
| Throughput, one context | 32 bytes/cycle (one engine) | 5.33 bytes/cycle at 64 bytes, 26.32 at 1,500 bytes | bench `+test=workload` |
| Result latency, 64-byte frame | at most 24 cycles | 24 cycles (main: 24) | bench `+test=latency` |
| Engine cells | about 21,000 planned, 63,000 at sign-off (1.5 x 42,000) | 47,403 logic cells, 51,230 placed | sign-off |
| Top cells, engines excluded | about 18,000 planned, at most 54,000 in the synthesized netlist (1.5 x 36,000) | 26,068 synthesized (sign-off's `size` check passes); 56,295 cells after routing, with the flow's repair and hold buffers | sign-off, `check-final-cells` |
| SLVT share | at most 28% of cells | 3.87% in the top, 2.89% of 261,215 cells with the engines | `check-final-cells` |
| Outline | at most 29,100 um2 engine, 165,000 um2 top | 28,466 um2 and 162,400 um2 (567.972 x 285.93 um) | sign-off |
| Engine clock tree | at most 300 ps from the engine's clock pin, without derate | 224.2 ps to the latest register (235.4 ps derated); port register skew 43.5 ps against 47.05 | `check-clock-tree`, sign-off |
| Top trunk to each engine clock pin | at most 240 ps without derate (the plan gives derate its own 55 ps) | 225.3 ps at `u_engine_1` (236.6 ps derated) | `check-clock-tree` |
| Clock insertion through the hierarchy | 595 ps on `clk`, 710 ps on `clk_lite` | 480.1 ps on `clk`, 477.8 ps on `clk_lite` | `check-clock-tree` |
| Clock skew | at most 100 ps | 87.4 ps on `clk`, 11.9 ps on `clk_lite` | `check-clock-tree` |
| Clock slew at TT | at most 60 ps | engine 51.2 ps; top 26.8 ps | sign-off's `clocks` check |
| Port register skew | within 47 ps of the mean on `clk`, 94.1 ps on `clk_lite` | engine 43.5 ps; top 28.6 ps on `clk` and 5.7 ps on `clk_lite` at SS, every corner passes | sign-off's `clocks` check |
| Slew at SS | 0.32 ns | both levels pass | sign-off's `electrical` check |
| Starting utilization, engine | 54%, cells and macros | 54.0% at the floorplan | run 16, the same floorplan |
| Plain channels at the top | at most 12 um | 11.448 um between the engine columns | the floorplan of run 19t on |
| Static IR drop | at most 3% at 1.25 x virus current (0.4% engine, 2.0% top at the virus current) | engine 0.28% (50.2 mW); top 1.64% on VDD and 1.93% on VSS (280.9 mW); flat 2.764% at 1.25 x on VSS at `u_engine_0` | sign-off, `check-ir-flat` |
| Coverage | 90% of lines and branches at both levels | 100% and 100% at both levels (main, top: not judged, since `+test=small` fails; a copy of the bench at commit c0bc575 whose sweep reports its misses without failing reached 100% of lines and 99.8% of branches) | sign-off |
| Mutants | 26 of 30 and 14 of 20 at each level | engine 28/30 and 20/20; top 29/30 and 19/20 with the engine's modules left to their own level (main, top: not judged, since `+test=small` fails; the same copy of the bench caught 28/30 and 20/20) | sign-off |
| Power virus access rates | every staging, context and reorder macro every cycle | 0.500, 0.500 and 1.000 accesses per macro per cycle, the most that the function allows (runs/ir/ir_virus.rst) | bench `+test=virus` |
| Release run time | one session of 8 hours, with room to land | 5 h 28 min from an empty build to the end of the own checks, on a build machine of 15 cores | run 22 |

## What is closed and what is open

Closed:
- The specification, interface and design review (doc/), the integration guide
  (doc/integration.rst), and a Python reference model with its tests.
- The full RTL of every unit of the plan, with all 24 macros behind wrappers, and the
  self-checking testbench: in release 1.0 its 12 runs pass at both levels with 100% line and
  branch coverage; on main every run but `+test=small` passes (see the open items).
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS of both levels
  from committed scripts, with a timing ECO at the top on its global routes, a swap ECO on the
  routed engine, and two ECO stages on the routed top (`make top-eco`, `make top-eco-last`),
  which hold the clock trunk through their detailed routing.
- Both levels signed off in the release run: SIGNOFF PASS for `csum_engine` (28 checks) and
  `marina_csum` (29 checks: setup and hold in both modes at every corner, output hold and the
  AXI4-Lite ports, slew, routing with no violation, LVS, the DRC deck's judged rules,
  parasitics, IR, clocks, proofs, bench, coverage, mutants and gate-level simulation).
- The own checks on the release run's layouts: flat timing in both modes at SS and FF, `clk` and
  `clk_lite` insertion and skew with the trunk and the engine tree, SLVT share, flat IR, scan
  shift through all 20 top and 4 engine chains on the final netlists, and four-state reset; each
  own check is seen to fail on its bad input in tests/cases.
- CI (`make ci`, 14 steps): the model tests, the function checks of both levels, the own checks'
  bad inputs, the engine through placement and scan stitching with its placed and floorplan
  checks, and `signoff run --early` at both levels, the engine's on its stitched database.
  The function checks accept only the failures that signoff/pending lists. `.ci/run` passed in
  2,046 s (34 minutes) on a clean clone at commit a8a1ab5 with eight threads at low priority,
  beside the top's detailed routing on 14, over the 20-minute aim; the later commits change
  documents and the wording of one signoff/pending reason only. The mutant proofs take tens of GB, so
  the steps run one after the other.

Open (each with its figure in signoff/pending, or below):
- The layout and sign-off of the top of main's RTL. Run 41 (flow inputs of commit 951d036,
  runs/run41_top.rst) reached detailed routing. Its tree stage repairs hold but for the stream
  inputs, whose chains of the library's hold buffer HB4xp67 the ECO on the global routes puts at
  the port pins, in front of the port buffers. After that ECO global routing has zero overflow,
  hold reads -6.6 ps at FF (5 endpoints in mode func, 8 in shift), 8 pins are over their slew
  limit, and setup reads -29.1 ps at SS on `u_engine_2/in_first` and -25.7 ps on
  `u_engine_3/in_first`, paths from the crossbar's spine register through a 75 ps wire. The
  last routed ECO now buffers such wires halfway, which has not yet run in the flow. Detailed
  routing stalled: after six iterations 12,590 markers were left, 80% of them in three 20 um
  bins, two at the receive ingress's registers at the west column's strip end (66 and 71% of the
  area in cells) and one at the crossbar's west end, which need more room at the floorplan. The
  ECO stages on the routed top, finish, sign-off, `check-clock-tree` and the other own checks
  have not run on this RTL. On run 39's
  global routes the trunk reached the engine clock pins at about 252 ps without derate, against
  the plan's 240 ps.
- 400G with spread contexts: with both ports saturated, the ports fall short of the bound at 65
  to 79 and 129 to 134 bytes (least 0.946 at 65 bytes), so `+test=small` fails and sign-off's
  coverage, mutant and gate-level checks cannot be judged on this RTL. Beats lose cycles when
  they find the engine's two store entries full, and when the engine's 16 descriptor entries are
  held. Four attempts are on record. Deeper stores pass only at eight shared entries, at 101,362
  top cells against the 54,000 that sign-off's size check allows (runs/trial31_throughput.rst).
  Two beats a cycle into an engine with 32 descriptor entries meet the bound at the sweep's ten
  sizes within both size limits, but still fall short at 73 and 74 bytes, fail `+test=owner`'s
  setup and leave the engine's synthesized worst path at -206.6 ps
  (runs/trial41_throughput.rst, patch kept, not applied).
- `handoff-check`: the LEF and SDC checks pass, and the inputs are within its 10 ps but for one
  hold check at SS (`u_engine_3/in_data[293]`, 10.2 ps). The output arcs, as
  `write_timing_model` writes them, read 4.7 to 35.7 ps optimistic in setup and up to 21.7 ps
  in hold. They leave out the clock's edge at the engine pin, count the pin's own wire twice,
  and give too short an edge at the far end of a long top wire (runs/trial22_output_arcs.rst).
  Two attempts are on record, trial 21 and trial 22, both studies; the fixes that they point to
  need a new top.
- Two top mutant survivors that no port can show: assertions that fail on each
  (`a_entry_edge` in the reorder holding entries, `a_select_valid` in the crossbar) fire when
  the mutant is copied into the RTL, but sign-off's mutant runs strip assertions, so both still
  count as survivors (within the bars).
- One context reaches 5.33 bytes per cycle at 64 bytes, since frames of one context wait for
  the previous frame's context write-back.
- `check-clock-slew` finds no clock-path slew limit in the SDC and so has nothing to judge; the
  clock slew target is judged by sign-off's `clocks` check at TT.

## Release 1.0

Release 1.0 is commit c72d9b9 and the views that run 22 built from it. `make signoff` ran once,
from a clean clone on an empty build, and gave SIGNOFF PASS at both levels, every own check but
`handoff-check`, and the hand-off views. Since one own check fails, `signoff run --release` was
not run, and 1.0 is released with the miss above, not signed off. The run took 5 hours 28 minutes
(runs/run22_release.rst), so it fits one session on this build machine, which ran about 1.8
times as fast as the one that ran run 21.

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
