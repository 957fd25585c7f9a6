Marina-CSUM runs
================

Each row is one run of the flow from committed scripts. Timing is at the slow corner (SS, 0.63 V,
100 C) in mode ``func``, with estimated placement parasitics and ideal clocks, scan flops, clock
gates, 5% OCV and 28 ps of setup uncertainty. Area is the standard-cell area that the flow reports
after the last stage reached. Runs 1 to 8 stop at placement, so hold, overflow and DRC count are
not measured there. From run 9 on, timing is after the clock tree, with the flow's estimate at both
corners. Runs used 8 threads for the engine and 4 to 8 for the top, and trials 4 to 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - 1
     - ``csum_engine``
     - global placement
     - -300.2
     - -420,588
     - not run
     - not run
     - not run
     - 54,737 after synthesis
     - run1_engine.rst
   * - 2
     - ``csum_engine``
     - global placement
     - -8.3
     - -49.5
     - not run
     - not run
     - not run
     - 51,614 after synthesis
     - run2_engine_top.rst
   * - 2
     - ``marina_csum``
     - placement, design repair only
     - -3,883
     - -17,523,626
     - not run
     - not run
     - not run
     - 26,684 after synthesis (engines as 4)
     - run2_engine_top.rst
   * - 3
     - ``csum_engine``
     - placement with timing repair
     - +2.2
     - 0
     - not run
     - not run
     - not run
     - 51,440 after synthesis
     - run3_4_top.rst
   * - 3
     - ``marina_csum``
     - placement with timing repair
     - -82.5
     - -158
     - not run
     - not run
     - not run
     - 26,313 after synthesis
     - run3_4_top.rst
   * - 4
     - ``marina_csum``
     - placement with timing repair
     - -241.1
     - -246
     - not run
     - not run
     - not run
     - 26,223 after synthesis
     - run3_4_top.rst
   * - 5
     - ``csum_engine``
     - placement with timing repair
     - -70.5
     - -830
     - not run
     - not run
     - not run
     - 51,440 after synthesis
     - run5_6_budget.rst
   * - 6
     - ``csum_engine``
     - placement with timing repair
     - +1.9
     - 0
     - not run
     - not run
     - not run
     - 51,440 after synthesis, 58,180 placed
     - run5_6_budget.rst
   * - 6
     - ``marina_csum``
     - placement with timing repair
     - -85.6
     - -96
     - not run
     - not run
     - not run
     - 26,223 after synthesis
     - run5_6_budget.rst
   * - 7
     - ``marina_csum``
     - placement with timing repair
     - -3.9
     - -16.5
     - not run
     - not run
     - not run
     - 26,236 after synthesis, 49,361 placed
     - run7_top.rst
   * - 8
     - ``marina_csum``
     - placement with timing repair
     - -1.8
     - -4.2
     - not run
     - not run
     - not run
     - 26,236 after synthesis, 49,979 placed
     - run7_top.rst
   * - 9
     - ``csum_engine``
     - global routing, stopped
     - -19.0
     - -19.0
     - met (5,858 buffers)
     - 300 cells after 60 rounds
     - not run
     - 9,246 flops in 4 chains
     - run9_12_first_pass.rst
   * - 10
     - ``csum_engine``
     - global routing, stopped
     - -14.5
     - -14.5
     - met (3,921 buffers)
     - 106 cells after 25 rounds
     - not run
     - 43.1 um staging channels
     - run9_12_first_pass.rst
   * - 11
     - ``csum_engine``
     - detailed routing, first pass
     - not measured
     - not measured
     - 929 misses before repair
     - 0 after 9 rounds
     - 30,221 after the first pass
     - run 10's tree, 10% reserve
     - run9_12_first_pass.rst
   * - 9 to 11
     - ``marina_csum``
     - clock tree probes
     - not run
     - not run
     - not run
     - not run
     - not run
     - stock tree, then the trunk
     - run9_12_first_pass.rst
   * - 12
     - ``marina_csum``
     - clock tree, setup repair only
     - -416.4
     - -77,818
     - not repaired
     - see record
     - not run
     - 8,261 flops in 4 chains
     - run9_12_first_pass.rst
   * - 13
     - ``csum_engine``
     - GDS after routing iteration 0, ``signoff run`` in full
     - -94.1 at SS (sign-off)
     - -1,444 (sign-off, 94 endpoints)
     - -38.6 at FF (sign-off, 76 endpoints)
     - 0 after 9 rounds
     - 29,001 router markers, 4,204 shorts
     - 47,372 logic cells, 68,291 in all
     - run13_second_pass.rst
   * - 13
     - ``marina_csum``
     - routing iteration 0, killed for memory at 90%
     - +5.3 after the tree
     - not measured
     - met after the tree, 13,683 buffers
     - 0 after 3 rounds
     - 18,118 at 90% of iteration 0
     - 49,987 cells after the tree
     - run13_second_pass.rst
   * - 14
     - ``marina_csum``
     - GDS after routing iteration 0, ``signoff run`` in full
     - -296.4 at SS (sign-off)
     - -3,498 (sign-off, 98 endpoints)
     - -46.8 at FF (sign-off, 664 endpoints)
     - 0
     - 24,604 router markers
     - 50,095 cells
     - run14_top_pass.rst
   * - 14, trial
     - ``marina_csum``
     - placement, crossbar regions released before legalization
     - -41.2
     - -60.4 (2 endpoints)
     - not run
     - not run
     - not run
     - same netlist as run 14
     - run14_top_pass.rst
   * - 14, trial
     - ``csum_engine``
     - routing iteration 0, new synthesis and clock tree, no repair after global routing
     - -98.1 at global routing, unrepaired
     - -5,300 at global routing
     - met after the tree, 8,519 buffers
     - 0
     - 18,888 router markers
     - 9,309 flops, all with RTL names
     - run14_top_pass.rst
   * - 15
     - ``csum_engine``
     - GDS after 16 resumed routing iterations, ``signoff run`` in full
     - -70.6 at SS (sign-off)
     - 103 endpoints (sign-off)
     - +4.7 (sign-off), 8,519 buffers after the tree and 479 at global routing
     - 0
     - 23 router markers, 6 deck markers, 4 open clock nets
     - 44,344 logic cells, 58,273 without fill, tap and decap
     - run15_engine.rst
   * - 16
     - ``csum_engine``
     - GDS, routed to zero in 7 iterations, ``signoff run`` in full
     - +7.2 at SS (sign-off)
     - 0 (sign-off)
     - +5.9 (sign-off), 2,619 buffers after the tree and 335 at global routing
     - 0
     - 0 router markers, 0 deck markers
     - 47,403 logic cells, 51,230 placed
     - run16_engine.rst
   * - 16g
     - ``csum_engine``
     - run 16 after the ECO stage, ``signoff run`` in full: SIGNOFF PASS
     - +7.2 at SS (sign-off)
     - 0 (sign-off)
     - +5.9 (sign-off)
     - 0
     - 0 router markers, 0 deck markers
     - 47,403 logic cells, 51,230 placed
     - run16_engine.rst
   * - 16t
     - ``marina_csum``
     - 2 detailed-routing iterations, on the engine's global-route views, stopped for the channel width
     - -10.5 after the tree (flow)
     - not measured
     - +12.4 after the tree (flow), 4,706 buffers
     - 0
     - 3,793 router markers after 2 iterations
     - not counted
     - run16t_top.rst
   * - 17t
     - ``marina_csum``
     - run 16t's tree, timing ECO on the global routes, detailed routing stopped at iteration 16, finish by hand, ``signoff run`` without the DRC deck
     - -60.2 at SS (sign-off); -10.3 after the ECO on the global routes (-43.3 before)
     - 54 endpoints (sign-off)
     - -9.8 at SS, FF passes (sign-off); 832 ECO buffers at global routing
     - 0
     - 59 router markers, deck not run
     - not counted
     - run17t_top.rst
   * - 18t
     - ``marina_csum``
     - rebuilt from synthesis: entry gates enabled from registers, 4.32 um pin-side halo, M7 every 4.032 um, shorter root chains, slew margin; routed to zero; ECO on the routed top broke the clock trunk, so finish and ``signoff run`` used the routed database before it
     - -29.4 at SS (sign-off), in the AXI4-Lite slave; -14.0 after the ECO, not kept
     - 26 endpoints (sign-off)
     - -56.3 at FF in mode shift (AXI4-Lite inputs), output hold -29.7 at FF; 4,187 ECO buffers at global routing
     - 0
     - 0 router markers; deck passes (331 of 1,653 windows)
     - not counted
     - run18t_top.rst
   * - 19t
     - ``marina_csum``
     - rebuilt from the floorplan: engine halos dropped before the grid, clk_lite's outlying registers gathered, ``s_axil_aclk`` on its own run, buffers of constants removed, 40% slew margin at global routing; routed to zero; the routed ECO left a trunk net open, so finish and ``signoff run`` used the routed database with the ECO's setup swaps
     - passes at SS (sign-off run 19c); +19.9 after the routed ECO, not kept
     - 0 (sign-off)
     - -6.8 at FF in mode shift, 2 endpoints; 5,954 ECO buffers at global routing
     - 0
     - 0 router markers; deck: 10 width markers on the trunk's double-width M6 and M7 (331 of 1,653 windows)
     - 54,455 logic cells (``check-final-cells``)
     - run19t_top.rst
   * - 20t
     - ``marina_csum``
     - rebuilt from scan stitching on run 19t's placement: trunk rule three times the minimum width on M6 and M7, slow engine inputs buffered beside their pins, slew upsizing ladder; routing stage left 1 short in 16 iterations; routed ECO with the trunk held and the router's window nets routed again (second run; the first stopped on DRT-1231); ``top-eco-last`` buffered 2 long wires and moved 1 cell, routed to zero; sign-off run 20p: SIGNOFF PASS
     - +5.1 at SS (sign-off run 20p); -16.5 on the routed database before the ECO
     - 0 (sign-off run 20p)
     - +4.2 at FF (sign-off run 20p); 6,813 ECO buffers at global routing
     - 0
     - 0 router markers after ``top-eco-last``; deck passes (331 of 1,653 windows)
     - 55,844 logic cells (``check-final-cells``)
     - run20t_top.rst
   * - 21, trial
     - both
     - run 20t's final layout and run 16's engine timed again: engine views with input setup and hold as slew tables, compared with flat timing; clock split timed without derate
     - inputs' view error at SS -12.1 to +2.0 in setup (was up to +46.3)
     - not measured
     - inputs' view error at SS -34.2 to +10.2 in hold (was up to +39.0)
     - not run
     - not run
     - trunk 232.3 ps without derate (244.0 derated)
     - trial21_views.rst
   * - 21 (release 1.0)
     - both
     - ``make signoff`` from a clean checkout of 6ef44a0; engine rebuilt to run 16's figures and signed off (SIGNOFF PASS, 28 checks); the top's detailed routing left 17 markers in 16 iterations (230.1 min); its routed ECO had not finished when the session ended
     - engine +7.2; top +2.5 at the top's global routing ECO
     - 0 (engine)
     - engine +5.9 at FF; top +7.8 at FF at its global routing ECO
     - 0
     - engine 0 router violations; top 17 router markers before its ECO
     - engine 47,403 logic cells
     - run21_release.rst
   * - 22 (release 1.0)
     - both
     - ``make signoff`` from a clean checkout of c72d9b9 on an empty build; SIGNOFF PASS at both levels; every own check passes but handoff-check
     - engine +7.2; top +2.6
     - 0
     - engine +5.9 at FF; top +4.4 (func), +3.5 (shift) at FF
     - 0
     - 0 router violations at both levels
     - top 56,295 placed cells; engine 47,403 logic cells
     - run22_release.rst
   * - 22, trial
     - ``csum_engine``
     - run 22's routed engine in a one-net top, flat and as its slow view, over 0 to 600 um of top wire (``flow/probes/output_arc.sh``)
     - view minus flat arrival +9.4 to -110.8 ps; within 10 ps up to 150 um
     - not measured
     - not run
     - not run
     - not run
     - longest top wire from an engine output 107 um on run 22's global routes
     - trial22_output_arcs.rst
   * - 15t, trial
     - ``marina_csum``
     - global routing with repair, on run 13's engine views
     - +5.3 after repair at global routing (flow)
     - 0 (flow)
     - +11.1 after the tree, 7,105 buffers; 992 endpoints repaired at global routing
     - 0
     - not run
     - 8,270 flops in 4 chains
     - trial15t_top.rst
   * - 15, trial
     - ``csum_engine``
     - clock tree, scan chains ordered by clock-gate group and enable trees
     - -72.0 after the tree (27 endpoints, all from ``in_valid``)
     - -1,096
     - +15.0 at FF, 3,124 buffers (8,519 before)
     - not run
     - not run
     - 54,772 instances after the tree
     - trial15_engine_scan_order.rst
   * - 15, trial
     - ``csum_engine``
     - global routing, staging macros paired by data bit
     - -0.1 after repair at global routing (-71.5 before)
     - not measured
     - 574 buffers at global routing
     - 0 (2 extra rounds, 13 before)
     - not run
     - 588,803 um of global routes (777,839 before)
     - trial15_engine_channels.rst
   * - 15, trial
     - ``marina_csum``
     - global routing, new trunk on M6 and M7, port registers balanced
     - -39.4 at global routing, unrepaired
     - not measured
     - +14.7 after the tree, 4,484 buffers (7,105 before)
     - 0
     - not run
     - trunk 215.4 to 216.7 ps to the engine pins, port register skew 20.1 ps
     - trial15_top_clock.rst
   * - 23
     - ``marina_csum``
     - placement on the repaired RTL (shared two-entry store at each engine)
     - -1,019.5 after repair, -1,778.9 before (-2,605.2 and -2,448.4 with two entries per port)
     - -155,509
     - not run
     - not run
     - not run
     - 50,469 synthesized outside the engines; crossbar 46,851 after resizing
     - run23_top.rst
   * - 24
     - ``marina_csum``
     - global routing on commit 75f7f6f's RTL, placement with unit regions and no routability pass; stopped
     - +0.3 after placement repair (-189.0 before), -4.4 at the placement check
     - -9.6
     - +10.1 after the tree
     - 65,673 (H 39,372, V 26,301)
     - not run
     - 1.40 m of wire after legalization; the crossbar's port stages 120 to 250 um into the strip
     - run24_top.rst
   * - 25
     - ``marina_csum``
     - global routing on commit 57bc575's RTL (four store entries at each engine), stopped after 15 extra rounds
     - +0.02 after placement repair (-333.2 before), -7.5 at the placement check
     - -31.4
     - not judged (the divider's path took 14 hold buffers)
     - at least 58,179 in the 20,000 tiles reported (H 29,820, V 28,359)
     - not run
     - crossbar 77,075 cells after resizing; 1.93 m of wire after legalization
     - run25_top.rst
   * - 26
     - ``marina_csum``
     - global routing on commit a116c7f's RTL (two store entries), stopped after 5 extra rounds
     - +0.4 after placement repair (-228.4 before); -11.9 after the tree (flow)
     - not measured
     - +14.7 after the tree (flow), 2,869 buffers
     - at least 74,771 in the 20,000 tiles reported (H 36,630, V 38,141)
     - not run
     - 50,744 synthesized cells; 1.38 m of wire after legalization
     - run26_top.rst
   * - 26, engine
     - ``csum_engine``
     - ``signoff run`` in full on the engine rebuilt for run 25 (its flow reads only its own wrappers): SIGNOFF FAIL on gatesim and record, both from the failing ``+test=small``, since listed as pending (OPEN)
     - +7.2 at SS (sign-off)
     - 0 (sign-off)
     - +5.9 at FF (sign-off)
     - 0
     - 0 router violations, 0 deck violations
     - 47,403 logic cells, 51,230 placed; 50.24 mW, IR drop 0.27%
     - run26_top.rst
   * - 27
     - ``marina_csum``
     - global routing, run 26's netlist with the east engines' stores held over their pins, stopped after 5 extra rounds
     - +5.1 after placement repair (-184.3 before); -6.7 after the tree (flow)
     - not measured
     - +14.7 after the tree (flow), 3,109 buffers
     - at least 109,358 in the 20,000 tiles reported (H 53,372, V 55,986)
     - not run
     - 1.32 m of wire after legalization; 3,042 nets across x = 140 um
     - run27_28_top.rst
   * - 28
     - ``marina_csum``
     - global routing, run 26's netlist with the dispatch in the west column and the AXI4-Lite slave east of the west engines' pins; running at the end of the session
     - +1.7 after placement repair (-142.4 before); +5.1 after the tree (flow)
     - not measured
     - +14.7 after the tree (flow), 4,237 buffers
     - 1,337 after 15 extra rounds, all but 100 on the clock trunk (5 rounds: H 22,870, V 11)
     - not run
     - 1.19 m of wire after legalization
     - run27_28_top.rst
   * - 29, engine
     - ``csum_engine``
     - the engine rebuilt from an empty build on a new machine, then ``signoff run`` in full: SIGNOFF OPEN, 24 checks pass, bench, coverage, mutants, gatesim and record open only through the listed ``+test=small`` miss
     - +7.2 at SS (sign-off)
     - 0 (sign-off)
     - +5.9 at FF (sign-off)
     - 0
     - 0 router violations, 0 deck violations
     - 51,692 synthesized cells; 50.244 mW; run 26's figures exactly
     - run29_30_top.rst
   * - 29
     - ``marina_csum``
     - global routing, run 28's floorplan with the east stores' boxes 2 um short of the strip's middle (a 4 um band for the clock trunk), stopped in round 23
     - +2.0 after placement repair; -5.1 after the tree (flow)
     - not measured
     - +14.5 after the tree (flow), 4,634 buffers
     - 2,536 after 5 rounds (trunk 2,119 in 12 tiles, none on its east branch); 4,336 after 20 (trunk 3,874 in 22 tiles, others 462)
     - not run
     - 1.28 m of wire after legalization
     - run29_30_top.rst
   * - 30
     - ``marina_csum``
     - global routing, run 29 with the trunk's repeaters held on their runs' rows, stopped in round 18; a copy with the trunk at the default rule reached 229 after 15 rounds
     - -4.6 after the tree (flow)
     - not measured
     - +14.5 after the tree (flow), 4,649 buffers
     - 1,355 after 10 rounds (trunk in 6 tiles), 5,729 after 15 (trunk in 31 tiles)
     - not run
     - as run 29
     - run29_30_top.rst
   * - 31
     - ``marina_csum``
     - global routing and its ECO, strip 64 um tall, trunk at the default rule; stopped in the ECO
     - -12.5 after the tree (flow); -162.5 on the global routes (ECO)
     - not measured
     - +14.1 after the tree (flow), 837 buffers; -105.3 at FF on the global routes, 3,559 endpoints
     - 0 after 13 rounds (23 after 5)
     - not run
     - 1.31 m of wire after legalization; die 164,700 um2
     - run31_34_top.rst
   * - 32
     - ``marina_csum``
     - global routing and its ECO, run 31 with the clock roots set for the default-rule trunk; stopped in the ECO's slew repair (a full legalization after each net)
     - +5.3 after the tree (flow); +3.5 after the ECO on the global routes (-126.0 before)
     - not measured
     - +11.3 after the tree (flow), 9,147 buffers; -74.0 at FF on the global routes, 1,798 endpoints, 4,134 buffers planned
     - 0 after 14 rounds (22 after 5)
     - not run
     - as run 31
     - run31_34_top.rst
   * - 33
     - ``marina_csum``
     - run 32's tree, the grt stage again with the ECO's slew repair estimated from placement; stopped by the ECO's hold-cell count (4,133 of 4,134)
     - +3.5 after the setup swaps on the global routes (as run 32)
     - not measured
     - -74.0 at FF on the global routes, as run 32
     - 0 after 14 rounds
     - not run
     - as run 31
     - run31_34_top.rst
   * - 34
     - ``marina_csum``
     - run 33 with the hold-cell count by leaf name; the grt stage and its ECO finished
     - -679.3 after the ECO on the global routes, 291 endpoints, 318 slew pins
     - not measured
     - -33.0 (shift) and -21.4 (func) at FF after the ECO, 161 endpoints
     - 0 after 14 rounds
     - not run
     - 6,265 cells added by the ECO
     - run31_34_top.rst
   * - 35
     - ``marina_csum``
     - run 34's tree and global routes again (a region adjustment over the margins changed nothing), with each hold chain of an engine pin outside the engine edge nearest the pin
     - -152.9 after the ECO on the global routes, 21 endpoints, 25 slew pins
     - not measured
     - -33.0 (shift) and -21.4 (func) at FF after the ECO, 135 and 77 endpoints
     - 0 after 14 rounds
     - not run
     - as run 34
     - run35_39_top.rst
   * - 36
     - ``marina_csum``
     - run 32's tree with the margin beside the engines closed by blockages and the reset's tree on M6 and M7; stopped in global routing (about 10,000 of overflow over the engines after 17 rounds)
     - not measured
     - not measured
     - not measured
     - not converged
     - not run
     - as run 31
     - run35_39_top.rst
   * - 37
     - ``marina_csum``
     - run 32's tree, the channel's cells moved out and the margin closed, the reset's tree on M6 and M7; stopped in the ECO (a hold buffer on a held net)
     - +28.1 after the setup swaps on the global routes (-202.1 before)
     - not measured
     - -109.6 at FF on the global routes, 2,922 endpoints, 14,089 buffers planned
     - 0 after 20 rounds (78 after 5)
     - not run
     - as run 31
     - run35_39_top.rst
   * - 38
     - ``marina_csum``
     - run 37 without the reset's marking; stopped in global routing for run 39
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - as run 31
     - run35_39_top.rst
   * - 39
     - ``marina_csum``
     - from the clock-tree preparation, the trunk routed first, new root chains; the grt stage and its ECO finished; detailed routing stopped in its sixth iteration
     - +5.96 after the tree (flow); +10.7 after the setup swaps (-107.7 before), -31.3 after the ECO on the global routes, 6 endpoints, 7 slew pins
     - not measured
     - +14.21 after the tree (flow), 824 buffers; -17.6 at FF before the ECO (2,193 endpoints under 8 ps, 2,937 buffers); -1.5 after, 4 endpoints
     - 0 after 20 rounds (35 after 5, 16 after 10)
     - 43,010 router markers after the fifth iteration (120,234 after the first)
     - 5,106 cells added by the ECO
     - run35_39_top.rst
   * - 40
     - ``marina_csum``
     - from the clock-tree preparation, setup repair only in the tree stage, the stream ports' hold chains of HB4xp67 at their pins; the grt stage and its ECO finished; detailed routing stopped in its eighth iteration (run 39's, resumed, had stopped on DRT-1231, and a copy of it kept 44,703 markers after seven iterations, 86% in the west column)
     - +5.96 after the tree (flow); +5.5 after the setup swaps (-93.5 before), -8.1 after the ECO on the global routes, 3 endpoints, 10 slew pins
     - not measured
     - -172.4 after the tree (flow, no hold repair); -131.8 at FF before the ECO (3,250 endpoints under 8 ps, 1,283 BUFx2 and 2,345 HB4xp67); -52.9 after, 85 endpoints in ``u_lite_regs`` left short
     - 0 after 15 rounds
     - 11,455 router markers after the seventh iteration (87,494 after the first); stopped in the eighth
     - 5,848 cells added by the ECO
     - run40_top.rst
   * - 41
     - ``csum_engine``
     - rebuilt from an empty build on a new build machine (8 threads), to its abstract and sign-off
     - +7.2 at SS (sign-off)
     - not measured
     - +5.9 at FF (sign-off)
     - not measured
     - 0
     - 51,692 synthesized cells
     - run41_top.rst
   * - 41
     - ``marina_csum``
     - from synthesis on the new build machine; tree-stage hold repair with the stream inputs held; SLVT swaps again after the grt ECO's cells; detailed routing stalled and was stopped in its seventh iteration
     - +8.6 after the setup swaps (-118.8 before); -61.5 after the grt ECO, then -29.1 with the later swaps (2 endpoints, ``in_first`` of the east engines); 8 slew pins
     - not measured
     - 817 buffers from the tree stage's repair; -6.6 at FF after the grt ECO (5 endpoints in func, 8 in shift)
     - 0 (1,630,905 um)
     - 12,590 router markers after the sixth iteration (88,645 after the first), 80% in three 20 um bins at the receive ingress and the crossbar's west end; stopped in the seventh
     - 4,642 cells added by the grt ECO
     - run41_top.rst
   * - 41, trial
     - both levels, RTL
     - bench ``+test=small`` on scratch RTL: two beats a cycle into an engine, 32 descriptor entries; no layout
     - -206.6 on the synthesized engine without wires
     - not measured
     - not run
     - not run
     - not run
     - 52,212 top and 60,656 engine logic cells
     - trial41_throughput.rst
   * - 31, trial
     - both levels, RTL
     - bench ``+test=small`` on scratch RTL: 32 descriptor entries, then deeper and split stores; no layout
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - best within both size limits 0.992 of the bound at 51,929 top and 57,591 engine cells; eight shared entries 1.000 at 101,362
     - trial31_throughput.rst
