Run 18t: the top rebuilt for run 17t's misses
=============================================

Run 18t rebuilds the top from synthesis on the engine of run 16, with one RTL change and six
flow changes, each aimed at a miss of run 17t (runs/run17t_top.rst). Synthesis, floorplan,
placement and clock tree ran at commit 8d5b13c with the settings of 3e508f9, global routing
and its timing ECO at 361a152, with 8 threads; detailed routing ran with 14.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss in run 17t
     - Change
   * - Setup -60.2 ps from ``rx_axis_tvalid`` to the receive ingress's entry-gate enables
     - The entry gates load the free skid entry in every ready cycle, enabled by ``ready_q`` and
       the write pointer alone (8d5b13c); a new assertion states that the entry is free then
   * - Routing stalled at ``u_engine_3``'s pin edge, where the global routes asked for 117% of
       M2's tracks and 104% of M4's in the 2.16 um halo
     - Rows kept 4.32 um from each engine's pin edge by the engine's own halo; the input-driver
       band starts there
   * - 33 Rect_Only markers on the clock trunk's M5 stubs
     - The trunk's rule doubles width on M6 and M7 only
   * - Clock skew 134.9 ps (reorder banks at 522 ps, engine registers from 387 ps)
     - Every root delay chain two cells shorter
   * - VSS drop 2.13% at ``u_engine_0`` against the top's 2.0%
     - M7 pairs every 4.032 um instead of 8.064 um; signals took 2.6% of M7
   * - 185 pins over the slew limit at SS
     - Placement repair aims 20% under the limit; the ECO aims 20% under it and sizes new nets
       with M2's wire RC
   * - Hold -9.8 ps at SS (measured at FF only by the ECO)
     - The ECO lists and repairs hold at both corners (f53f0c6, first use here)

Global routes
-------------

Placement repair with the slew margin added 12,783 buffers on 2,446 nets, and the placed top
held 56,746 instances against 53,798 in run 17t's clock-tree database. The global routes had no
overflow. In the 18 x 14 um box in front of ``u_engine_3``'s densest pins, and in the pin halo,
the global routes now ask for the following share of each layer's tracks (guides against
tracks, read from the global-route databases of both runs):

.. list-table::
   :header-rows: 1

   * - Box
     - M2
     - M4
   * - ``u_engine_3`` pin halo, run 17t (2.16 um)
     - 117%
     - 104%
   * - ``u_engine_3`` pin halo, run 18t (4.32 um)
     - 68%
     - 77%
   * - ``u_engine_1`` pin halo, run 18t
     - 55%
     - 76%

The ECO on the global routes, one corner a session:

.. code-block:: text

   eco: setup at SS in mode func before, worst -68.3 ps, 40 endpoints failing
   eco: setup at SS in mode func after 212 swaps, worst 14.9 ps, 0 endpoints failing
   eco: hold at fast in mode func, worst -32.5 ps, 1492 endpoints failing
   eco: hold at fast in mode shift, worst -88.0 ps, 1516 endpoints failing
   eco: hold at slow in mode func, worst -30.2 ps, 911 endpoints failing
   eco: hold at slow in mode shift, worst -87.5 ps, 932 endpoints failing
   eco: 1678 hold endpoints under 8 ps, 4187 BUFx2_ASAP7_75t_R cells in front of 1678 of them, 0 left short
   eco: repair_design, 22 pins over their slew limit before, 7 after, 2.0 min
   eco: 5_1_grt.odb setup at slow in mode func, worst -14.8 ps, 6 endpoints failing, 7 pins over their slew limit
   eco: 5_1_grt.odb hold at fast in mode func, worst 8.4 ps, 0 endpoints failing
   eco: 5_1_grt.odb hold at slow in mode shift, worst 7.4 ps, 0 endpoints failing

The setup misses before the ECO are no longer at the entry gates but in the receive ingress's
reorder credit count (``allocate_q``, ``free_q``), which also hold the six left after it. Hold
is worse than on run 16t's global routes (-10.4 ps at FF), and nearly all of it sits at the
ingress entry registers (1,637 of the 1,648 endpoints at FF in mode func). The estimate clocks
the receive entry registers at 413 to 482 ps, around a mean of 447 ps, while their data comes
from the pins through one buffer and the input budget's minimum counts from the mean arrival.
Every miss took its chain of buffers, and none was left short of setup room.

Detailed routing
----------------

The router reached zero violations in its sixth iteration, in 71 minutes on 14 threads at a peak
of 22.2 GB, where run 17t stalled at 59 markers after 16 iterations and 3 hours on 12 threads.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Markers, run 18t
     - 28,326
     - 6,828
     - 4,635
     - 326
     - 12
     - 0
   * - Markers, run 17t
     - 24,562
     - 6,322
     - 5,224
     - 1,005
     - 547
     - (59 after iteration 15)
   * - Minutes, run 18t
     - 22.6
     - 24.8
     - 13.3
     - 8.2
     - 1.9
     - 0.1

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   detail_route: 75.8 min, 0 violations left

ECO on the routed top
---------------------

``make top-eco`` ran end to end for the first time. Two faults of the stage showed first, both
fixed before the run that counts: its recipe stopped at once on a shell syntax error (a comma in
a grep pattern split the stage macro's arguments; 00caaa9), and legalisation stopped with
DPL-0036 on one buffer that ``repair_design`` had put over an engine, out of reach of the
default 100 rows (47ea7c9). That fix is in a script that the grt stage reads too, and since the
grt stage's ECO had legalised every cell within the old reach, the grt and route stamps were set
by hand to the new script's hashes instead of routing the top again. A clean build runs both
stages with it.

Timed one corner a session on the extracted routes and the engine's final views:

.. code-block:: text

   eco: 5_route_routed.odb setup at slow in mode func, worst -29.4 ps, 26 endpoints failing, 51 pins over their slew limit
   eco: 5_route_routed.odb hold at fast in mode func, worst -29.7 ps, 2 endpoints failing
   eco: 5_route_routed.odb hold at fast in mode shift, worst -56.3 ps, 12 endpoints failing
   eco: 5_route_routed.odb hold at slow in mode func, worst 1.2 ps, 0 endpoints failing
   eco: setup at SS in mode func after 119 swaps, worst 7.6 ps, 0 endpoints failing
   eco: hold endpoint s_axil_rdata[16] is a port, 31.7 ps short
   eco: hold endpoint s_axil_rdata[31] is a port, 10.0 ps short
   eco: 14 hold endpoints under 2 ps, 84 BUFx2_ASAP7_75t_R cells in front of 12 of them, 2 left short
   eco: repair_design, 51 pins over their slew limit before, 26 after, 0.5 min
   eco: 194 cells added, 216 changed or added in all, 0.6 min
   eco: detailed routing left 1 violations, 51.9 min
   eco: 5_route.odb setup at slow in mode func, worst -14.0 ps, 5 endpoints failing, 26 pins over their slew limit
   eco: 5_route.odb hold at fast in mode func, worst -32.4 ps, 5 endpoints failing
   eco: 5_route.odb hold at fast in mode shift, worst 8.5 ps, 0 endpoints failing
   eco: 5_route.odb hold at slow in mode func, worst -1.8 ps, 1 endpoints failing
   eco: 5_route.odb hold at slow in mode shift, worst 4.3 ps, 0 endpoints failing

The ECO's router went from 4,428 markers to 8 in three iterations and then held one for
sixteen more, a short on M6 between ``net32330`` and ``u_engine_1``'s blockage, 3 nm inside the
engine's west edge at (21.096, 96.832 um). The ECO does not buffer an output port, so the two
AXI4-Lite read data ports stay short of hold at FF against the forwarded clock. The setup misses
left after it are those of the global routes, in the receive ingress's reorder credit count.

The ECO broke the clock trunk. Its detailed routing took the two trunk nets from the clock port
to the west column (``clock_trunk_port_out``, ``clock_trunk_column_1_out``) up again and left the
second without its 138 um M6 run at y = 143.44 um, which the routed database had (DEF of both
databases, from x 3.180 to 141.612 um):

.. code-block:: text

   route stage:  NEW M6 ( 3180 143440 32 ) ( 141612 * 32 )
   after ECO:    NEW M6 ( 3948 143440 32 )

Sign-off's parasitics check then found both nets only partly extracted, and its routing checker
had not flagged them. The trunk nets are do-not-touch with a fixed rule, which the router does
not heed. Holding them (as special nets, or by restoring their wires after the ECO's routing)
is not done yet, so the finish and sign-off of run 18t below use the route stage's database,
before the ECO.

Finish and sign-off
-------------------

ORFS's finish and GDS steps ran by hand on the routing stage's database (``5_route_routed.odb``,
copied to ``5_route.odb`` in a scratch work folder), and their results replaced the ECO's in
build/; the eco and finish stamps were removed, since they described the ECO's database.
``signoff run`` then ran every check but ``drc`` (run 18b), and ``drc`` in a run of its own
(run 18drc).
Run 18 is the sign-off run of the ECO's database, stopped after its ``lvs`` found the trunk open:

.. code-block:: text

   run 18:  FAIL  parasitics: 2 of 54422 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_column_1_out, clock_trunk_port_out
   run 18:  FAIL  lvs: 2 of 54492 nets open: clock_trunk_port_out (clock_trunk_port/Y on M1 at 2.846 4.014 um does not reach clock_trunk_column_1/A), ...

Run 18b, on the routed database before the ECO:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench, coverage, mutants, corners, macros, power, grid, placement, size, structure, design, lock
   FAIL  routing      6 of 7 items passed (only the stale pending row of run 17t)
   FAIL  lvs          7 of 8 items passed (only the stale pending row of run 17t)
   OPEN  electrical   slew/func/SS: 51 pins over; worst wire28050/A 0.5614 ns (at most 0.32), u_lite_regs/_3690_/Y 0.4486 ns
   FAIL  slack        setup/func/SS: -0.029448 ns, u_lite_regs/ar_address_q[7]$_DFFE_PP_/QN to u_lite_regs/counter_view_q[25]$_DFFE_PN_/D; 26 of 19995 endpoints miss
                      hold/shift/FF: -0.056349 ns, s_axil_araddr[8] to u_lite_regs/ar_address_q[6]$_DFFE_PP_/D; 12 of 28620 endpoints miss
                      output_hold/func/FF: -0.029684 ns, u_lite_regs/rdata_q[16]$_SDFFE_PN0P_/QN to s_axil_rdata[16]; 2 of 191 endpoints miss
   OPEN  ir           drop/VSS: 65.909 % (at most 2), 461 mV at u_crossbar/_6166_ (140.454, 117.18)

Own checks on this layout with run 16's engine:

.. code-block:: text

   PASS  clk insertion: 478.6 ps at u_rx_ingress/g_entry[0].keep_q[40]$_DFF_P_/CLK over 45257 pins, at most 595
   PASS  clk skew: 84.5 ps, from 394.2 at u_engine_2/u_ingest/beat_desc[26]$_DFF_P_/CLK, at most 100
   PASS  clk_lite insertion: 639.8 ps at u_lite_regs/ar_address_q[6]$_DFFE_PP_/CLK over 244 pins, at most 710
   FAIL  clk_lite skew: 163.7 ps, from 476.1 at u_lite_regs/rdata_q[26]$_SDFFE_PN0P_/CLK, at most 100
   FAIL  top to engine clock pin: 240.1 ps at u_engine_1/clk (first cell u_engine_1/clkbuf_0_clk/A), at most 240
   PASS  engine tree: 235.1 ps from u_engine_1/clk to u_engine_1/u_reader/entry_data[0][193]$_DFFE_PP_/CLK, at most 300
   FAIL  setup func slow: worst slack -32.1 ps, TNS -370.9 ps
   PASS  hold func slow: worst slack 1.2 ps, TNS 0.0 ps
   FAIL  hold func fast: worst slack -29.7 ps, TNS -37.7 ps
   PASS  hold shift slow: worst slack 8.6 ps, TNS 0.0 ps
   FAIL  hold shift fast: worst slack -42.5 ps, TNS -487.1 ps
   PASS  marina_csum SLVT share: 3.81% of 52663 cells, at most 28%

Results against run 17t
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17t
     - Run 18t
   * - Router markers
     - 59, routing stopped
     - 0
   * - LVS
     - 5 shorts
     - clean
   * - Setup at SS (sign-off)
     - -60.2 ps, 54 endpoints
     - -29.4 ps, 26 endpoints
   * - Register hold (sign-off)
     - -9.8 ps at SS
     - -56.3 ps at FF in mode shift
   * - Pins over the slew limit at SS
     - 185
     - 51
   * - ``clk`` skew
     - 134.9 ps
     - 84.5 ps
   * - ``clk_lite`` skew
     - 62.7 ps
     - 163.7 ps
   * - Flat setup at SS
     - -182.1 ps
     - -32.1 ps
   * - VSS drop at the top
     - 2.13%
     - 65.9% (1.93% at the engines' pins)
   * - Flat IR at 1.25 x
     - 3.007%
     - 2.762%

Causes found
------------

- Every timing miss left sits in the AXI4-Lite slave and comes from its clock tree: the read
  data registers are clocked at 476.1 ps and the address registers at 639.8 ps. Early read
  data misses output hold against the forwarded clock; late address registers miss input hold
  in mode shift and launch late into the counter view. The tree builder's estimate after the
  clock tree already put them 339 ps apart (318.2 and 657.4 ps), against 62.7 ps of routed skew
  in run 17t. A read of the final database shows where: the ``clk_lite`` root stands at
  (194.2, 135.5 um) in the strip with most of the slave, while some of the address registers
  (``ar_address_q``, ``aw_address_q``) sit at the southwest corner beside the ``s_axil`` pins
  (from x = 2.1 um, y = 2.2 um), reached by one long branch to ``clkbuf_leaf_20`` at (5.9,
  2.2 um). The tree builder did not balance that branch against the rest; why it did in run 17t
  was not compared.
- IR on VSS: the engines' own halo, which now keeps the rows 4.32 um from their pin edges, also
  ends the core grid's M5 straps there (VSS from y = 117.697 um beside ``u_engine_3``), and the
  first row's VSS rail at y = 117.18 um crosses no strap of its rail over either south engine
  (``u_engine_1``, ``u_engine_3``); the north engines' edge rail is VDD and crosses 47 and 48
  straps. Before, the straps reached
  0.17 um into the 2.16 um halo. The fix is in the grid script (straps or vias over that row, or
  the halo given only to the row cutter) and needs a new floorplan.
- The trunk to ``u_engine_1`` reads 240.1 ps against 240, 8.7 ps more than in run 17t.

- ``check-ir-flat`` passes on run 18b's top and run 16's engine: 2.762% at ``u_engine_0`` on VSS
  and 2.360% at ``u_engine_1`` on VDD at 1.25 times the virus current, with the top's drop at the
  engines' pins at 13.5 mV on VSS (14.9 mV in run 17t), from the denser M7.
- Sign-off's ``clocks`` check fails ``clk_lite``'s port register skew (132.0 ps at SS against
  94.1 ps, the same 12 address registers); ``clk`` passes (36.1 ps against 47.05 ps).
- ``levels`` fails because run 16g's engine report predates commit 8d5b13c, a top-level RTL
  file that the engine's sign-off records among its inputs; ``record`` failed against run 14's
  figures in runs/signoff.csv, which now holds run 18b's.

- The DRC deck (run 18drc, 4 threads, 124 minutes) passes: its only failing item is run 17t's
  stale pending row. It ran on 331 of the die's 1,653 windows, found no wire, via or pin of the
  database missing from the GDS, and left 591,484 markers in 18 rules that stock blocks break
  too, which sign-off does not judge. Among them are five via-width classes that run 14's deck
  run did not report (233,147 ``V7.M8.AUX.2`` in the first 137 windows, "V7 must exactly be the
  same width as M8 along the direction perpendicular to the M8 length", at rows of V7 cuts under
  the M8 straps); their source was not read.

  .. code-block:: text

     FAIL  drc          3 of 4 items passed, 7451 s
             fail pending/*: nothing fails under the pending row marina_csum:drc: remove the row
             note: the deck ran on 331 of the die's 1653 windows; --seed draws others
             note: 591484 markers lie in 18 rules that stock blocks break too, and are not judged

Not run: the routed-top ECO without damage to the trunk, the DRC deck on other windows, and the
engine's sign-off again.
