Run 19t: the top rebuilt for run 18t's misses
=============================================

Run 19t rebuilds the top from its floorplan on the engine of run 16, with four flow changes, each
aimed at a miss of run 18t (runs/run18t_top.rst). The RTL is that of run 18t; synthesis ran
again because two assertions (5267175) changed RTL files. Floorplan to global routing ran at
commit a7fc0bd (flow changes f4dbf47, fd5bac7, fdbded5, d5cdebd and a7fc0bd) with 8 threads,
detailed routing with 14.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss in run 18t
     - Cause
     - Change
   * - IR on ``VSS`` 65.9% at ``u_crossbar/_6166_``, in the first row beside ``u_engine_1``'s
       and ``u_engine_3``'s pin halos
     - pdngen ends the core grid's straps at an instance halo: the 4.32 um halo that cut the rows
       before the engines' pins also stopped the M5 straps 0.5 um short of that row's ``VSS``
       rail, which then reached no strap over either south engine
     - ``pdn_top.tcl`` drops the engines' halos once the rows are cut; the floorplan check keeps
       the 4.32 um keep-out from ``TOP_ENGINE_PIN_HALO``
   * - ``clk_lite`` skew 163.7 ps; setup -29.4 ps, hold -56.3 ps in mode shift at the
       AXI4-Lite address inputs, output hold -29.7 ps at ``s_axil_rdata[16]``, port register
       skew 132.0 ps
     - 12 address registers and the ``s_axil_aclk`` port buffer sat at the southwest corner
       beside their pins, 300 um from the rest of ``clk_lite``'s registers, on one long branch
       of its tree; the pin and the corner registers were clocked late
     - Before the tree, each ``clk_lite`` register more than 150 um from their median is moved
       onto the nearest of the rest (``CLOCK_LITE_GATHER``); the ``s_axil_aclk`` port buffer is
       put beside its pin and fed from the clock mux through its own trunk run
   * - Slew: 0.45 ns at ``u_lite_regs/_3690_`` and three more like it
     - Synthesis left a BUFx2 between a tie cell and each constant output of the AXI4-Lite slave
       (``seed_data[63:60]`` to all four engines, ``s_axil_rresp[0]``), and the repair leaves
       constant nets alone
     - ``tie_buffers.tcl`` removes the 12 buffers whose input is a tie cell, before the flow's tie
       repair gives each load its own tie cell
   * - Slew: 51 pins at SS on the routed top, 7 on the global routes
     - The routed pins read 1.35 to 1.55 times slower than their global-route estimate (crossbar
       drivers into the engines, the AXI4-Lite read data port buffers)
     - The ECO on the global routes aims 40% under the limit instead of 20%

A trial placement held every ``clk_lite`` register in a region over the strip instead. The
region fenced the strip off for every other cell: the dispatch went into the channel between
the engine columns, and the worst setup slack at placement fell from -227 ps to -918 ps (from
``u_tx_ingress/count_q[0]`` through 372 ps wire slews to ``u_rx_ingress/count_q[1]``). It also
left two crossbar registers over ``u_engine_2`` beyond the legalizer's default reach, which is
now 300 rows (fdbded5). The region was dropped for the gathering above.

Placement, clock tree and global routes
---------------------------------------

.. code-block:: text

   3_4  repair_design: 2433 slew violations, 13125 buffers inserted in 2403 nets
   3_6  repair_timing: worst -225.2 ps (49 endpoints) -> +3.8 ps
   3_7  clock trunk: 13 of 245 clk_lite registers gathered from over 150 um of their median at (162.1, 136.1) um
   3_7  clock trunk: s_axil_aclk fed through output10101 at (2.1, 1.1) um

The flow's estimate after the tree (placement parasitics, SS, ``set_wire_rc -clock -layer M5``)
clocks ``clk_lite``'s registers at 509.3 to 589.8 ps (80.5 ps apart; run 18t's estimate: 318.2
to 657.4 ps), and the ``s_axil_aclk`` pin at 346.7 ps after the mux's clock edge, 51 ps after the
earliest read data register. The AXI4-Lite input hold path from ``s_axil_araddr[11]`` has
145.9 ps of slack at SS, and output hold at ``s_axil_rdata[26]`` 254.0 ps.

The ECO on the global routes:

.. code-block:: text

   eco: setup at SS in mode func before, worst -81.1 ps, 16 endpoints failing
   eco: setup at SS in mode func after 121 swaps, worst 10.4 ps, 0 endpoints failing
   eco: hold at fast in mode func, worst -42.6 ps, 1425 endpoints failing
   eco: hold at slow in mode shift, worst -52.2 ps, 1504 endpoints failing
   eco: 1680 hold endpoints under 8 ps, 5954 BUFx2_ASAP7_75t_R cells in front of 1679 of them, 0 left short
   eco: repair_design, 11 pins over their slew limit before, 1 after, 3.7 min
   eco: 5_1_grt.odb setup at slow in mode func, worst 9.4 ps, 0 endpoints failing, 1 pins over their slew limit
   eco: 5_1_grt.odb hold at fast in mode func, worst 7.8 ps, 0 endpoints failing
   eco: 5_1_grt.odb hold at slow in mode shift, worst 7.6 ps, 0 endpoints failing

The global routes have no overflow (M2 37.6%, M4 36.0%, M5 9.6% of their tracks; 1,209,296 um).
The engines' halos no longer end the M5 straps: 47 ``VSS`` straps cross the first row's rail
beside the west engines and 48 beside the east engines, where run 18t had none (read from the
global-route database). The ECO put 5,954 hold buffers in front of 1,679 endpoints, against
4,187 in run 18t, again nearly all at the ingress entry registers.

Detailed routing
----------------

The router reached zero violations in its sixth iteration, in 80.5 minutes on 14 threads at a
peak of 22.5 GB (run 18t: 71 minutes, 22.2 GB).

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Markers, run 19t
     - 28,305
     - 6,394
     - 4,500
     - 184
     - 12
     - 0
   * - Markers, run 18t
     - 28,326
     - 6,828
     - 4,635
     - 326
     - 12
     - 0

ECO on the routed top
---------------------

``make top-eco`` ran end to end on 8 threads. Timed one corner a session on the extracted routes
and the engine's final views, before the ECO and after it:

.. code-block:: text

   eco: 5_route_routed.odb setup at slow in mode func, worst -10.8 ps, 9 endpoints failing, 3 pins over their slew limit
   eco: 5_route_routed.odb hold at fast in mode func, worst -5.8 ps, 2 endpoints failing
   eco: 5_route_routed.odb hold at fast in mode shift, worst -6.8 ps, 2 endpoints failing
   eco: setup at SS in mode func after 65 swaps, worst 13.9 ps, 0 endpoints failing
   eco: 8 hold endpoints under 2 ps, 8 BUFx2_ASAP7_75t_R cells in front of 8 of them, 0 left short
   eco: repair_design, 3 pins over their slew limit before, 2 after, 0.8 min
   eco: 25 cells added, 26 changed or added in all, 0.9 min
   eco: 48 nets routed globally, 1.0 min
   eco: detailed routing left 0 violations, 86.6 min
   eco: 5_route.odb setup at slow in mode func, worst 19.9 ps, 0 endpoints failing, 2 pins over their slew limit
   eco: 5_route.odb hold at fast in mode func, worst 5.6 ps, 0 endpoints failing
   eco: 5_route.odb hold at fast in mode shift, worst 5.6 ps, 0 endpoints failing
   eco: 5_route.odb hold at slow in mode func, worst 12.6 ps, 0 endpoints failing

The hold misses were two transmit ingress entry registers (``data_q[347]``) behind the pin
``tx_axis_tdata[347]``; none was in the AXI4-Lite slave. The ECO's router went from 868 markers
to 0 in 14 iterations; its first two iterations cover the whole die and took 56 of its 86.6
minutes. Its slew repair left 2 of the 3 pins over the limit.

The ECO's detailed routing changed the wires of 10 of the 52 clock trunk nets (read by comparing
each trunk net's wire in the two databases with ``flow/scripts/trunk_compare.py``, which on run
18t's pair lists the six nets that its ECO changed, ``clock_trunk_column_1_out`` among them). The largest change is ``clock_trunk_port_out``, from 167.7 to 156.6 um of wire (in run 18t
``clock_trunk_column_1_out`` fell from 141.1 um to 3.5 um). ``make top-finish`` then ran on the
ECO's database, and sign-off run 19 found that net open again:

.. code-block:: text

   run 19:  FAIL  parasitics   0 of 3 items passed
                    fail SS: 1 of 56062 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_port_out
   run 19:  PASS  slack        36 of 36 items passed
   run 19:  OPEN  electrical   slew/func/SS: 2 pins over; worst scan_en_tree_l1_7/A 0.3244 ns, scan_en_tree_l1_6/A 0.3218 ns

On the ECO's database every timing item of sign-off passed, setup, hold and output hold in both
modes at every corner, but with the clock port's trunk net open it is no layout to hand over.
Run 19 was stopped there. The ECO's router rips up and routes again nets of the trunk, which
carry a non-default rule and are marked do not touch, and leaves one of them open; holding them
through the ECO's routing is still not done.

Finish and sign-off
-------------------

The database that sign-off judged (run 19c) is the routing stage's, with the ECO's 65 setup swaps
applied in place by ``eco_apply.tcl``, the step that ``make top-eco`` takes when nothing needs
new cells. Since the stage's recipe took the repair branch, the swaps and ORFS's finish and GDS
steps ran by hand in a scratch work folder, and their results replaced the ECO's in build/; the
eco and finish stamps were removed. The ECO's own results were kept aside, outside the repository.


Run 19c, every check on the configuration of commit 0204818, 14 jobs:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, bench, rtl, equiv, parasitics, corners,
         crossings, coverage, macros, gatesim, power, mutants, routing, exceptions, clocks,
         constrained, sdc, lvs, levels, goals
   PASS  ir           2 of 2 items passed (VDD 1.64%, VSS 1.93% at 280.5 mW)
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.005811 ns, tx_axis_tdata[347] to u_tx_ingress/g_entry[0].data_q[347]$_DFF_P_/D; 2 of 20011 endpoints miss
           fail hold/shift/FF: -0.006794 ns, tx_axis_tdata[347] to u_tx_ingress/g_entry[0].data_q[347]$_DFF_P_/D; 2 of 28612 endpoints miss
   OPEN  electrical   slew/func/SS: 3 pins over; worst wire23573/A 0.3413 ns (at most 0.32), scan_en_tree_l1_7/A 0.3244 ns
   FAIL  drc          3 of 5 items passed, 3450 s
           fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (160.64, 134.35) ...
           fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (460.56, 143.73) ...
           note: the deck ran on 331 of the die's 1653 windows; --seed draws others
           note: 594209 markers lie in 18 rules that stock blocks break too, and are not judged
   FAIL  record       19 of 22 items passed (cell area, setup and hold slack moved from run 18b's)
   SIGNOFF FAIL marina_csum (not signed off): 26 passed; failed: drc, record; open: slack, electrical

``record`` compared run 19c with run 18b's figures in runs/signoff.csv; they were recorded again
with ``signoff run --record --only size,placement,design,slack`` on the same layout. The two
width rules are new against run 18t's deck run, which drew other windows. They fall on wires of
twice the minimum width on M6 and M7, and only the clock trunk's rule draws such wires, since it
doubles the width on both layers (run 18t's change for its M5 stubs). The nets were not traced.

Own checks on this layout with run 16's engine:

.. code-block:: text

   PASS  clk insertion: 489.6 ps at u_tx_reorder/g_bank[1].u_bank/u_macro/rclk over 45257 pins, at most 595
   PASS  clk skew: 89.2 ps, from 400.4 at u_engine_2/u_ingest/beat_desc[26]$_DFF_P_/CLK, at most 100
   PASS  clk_lite insertion: 493.0 ps at u_lite_regs/awready_q$_SDFF_PP0_/CLK over 244 pins, at most 710
   PASS  clk_lite skew: 10.8 ps, from 482.2 at u_lite_regs/rdata_q[13]$_SDFFE_PN0P_/CLK, at most 100
   FAIL  top to engine clock pin: 245.1 ps at u_engine_0/clk (first cell u_engine_0/clkbuf_0_clk/A), at most 240
   PASS  engine tree: 235.5 ps from u_engine_0/clk to u_engine_0/u_reader/entry_data[0][193]$_DFFE_PP_/CLK, at most 300
   FAIL  setup func slow: worst slack -27.9 ps, TNS -89.3 ps
   PASS  hold func slow: worst slack 1.9 ps
   PASS  hold func fast: worst slack 5.6 ps
   PASS  hold shift slow: worst slack 1.6 ps
   PASS  hold shift fast: worst slack 5.6 ps
   PASS  marina_csum SLVT share: 3.75% of 54455 cells, at most 28%
   PASS  flat IR drop: 4 engines within 3.0 % (2.764% at u_engine_0 on VSS)

``check-flat-timing``'s setup miss runs from ``u_lite_regs/seed_data_q[15]`` on ``clk_lite``
into ``u_engine_2/u_context/seed_held_data[15]``; the engine's Liberty view reads that pin 186.9
ps more optimistic than flat timing (``handoff-check``), so the top's sign-off does not see it.
Flat hold at FF passes where sign-off's misses by 6.8 ps at the same two registers; the two time
the port inputs against different references, which was not compared further.
The floorplan check keeps the engines' 4.32 um pin-side keep-out from ``TOP_ENGINE_PIN_HALO`` now
that the halos are dropped; given 6.48 um instead, it fails on all four engines (8 rows inside).

Results against run 18t
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18t
     - Run 19t
   * - Setup at SS (sign-off)
     - -29.4 ps, 26 endpoints
     - passes (+13.9 ps)
   * - Register hold at FF (sign-off)
     - -56.3 ps in mode shift, 12 endpoints
     - -6.8 ps in mode shift, 2 endpoints
   * - Output hold at FF
     - -29.7 ps at ``s_axil_rdata[16]``
     - passes
   * - ``clk_lite`` skew
     - 163.7 ps
     - 10.8 ps
   * - ``clk_lite`` port register skew
     - 132.0 ps at SS
     - passes
   * - Pins over the slew limit at SS
     - 51
     - 3
   * - VSS drop at the top
     - 65.9%
     - 1.93%
   * - Flat setup at SS
     - -32.1 ps
     - -27.9 ps
   * - Flat hold at FF
     - -42.5 ps in mode shift
     - +5.6 ps
   * - Trunk to an engine clock pin
     - 240.1 ps
     - 245.1 ps
   * - DRC deck
     - passes (other windows)
     - 10 width markers on the trunk's double-width wires

Not run: the routed-top ECO with the trunk held, the DRC deck on other windows, an analysis of
the trunk's 5 ps, and a release.
