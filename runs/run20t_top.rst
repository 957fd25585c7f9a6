Run 20t: the top rebuilt for run 19t's misses
=============================================

Run 20t rebuilds the top from its scan stitching and clock trunk on, on the engine of run 16 and the
placement of run 19t, with three flow changes, each aimed at a miss of run 19t
(runs/run19t_top.rst). The RTL, synthesis, floorplan and placement are run 19t's. Stitching to
global routing ran at commit 4b83db6 (clock trunk and ECO changes) with 14 threads, detailed routing
with 14; the routed ECO ran with the trunk hold of commit 793f1cb.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss in run 19t
     - Cause
     - Change
   * - DRC: 4 M6.W.3 and 6 M7.W.3 markers (width an even multiple of the minimum)
     - The trunk's non-default rule drew M6 and M7 at twice the minimum width, which the deck
       forbids
     - ``clock_trunk.tcl``: three times the minimum width on M6 and M7
   * - The routed ECO left ``clock_trunk_port_out`` open (run 19), so sign-off judged the routing
       stage's database with swaps only, and 2 hold endpoints and 3 slew pins stayed open
     - The ECO's detailed router rips up and routes again trunk nets in its windows, although
       they carry a non-default rule and are marked do not touch (10 of 52 changed in run 19t)
     - ``eco_route.tcl`` and ``eco_trunk.tcl``: for the ECO's detailed routing each trunk net's
       shapes are copied into a special net without pins, which the router reads as fixed, and
       the trunk net gives up its pins, wire and guides until it is released; each trunk wire is
       then compared with its state before, and a change stops the ECO
   * - Flat setup -27.9 ps at SS into ``u_engine_2/u_context/seed_held_data[15]``; the engine's
       Liberty view read 186.9 ps optimistic there
     - The engine's Liberty view has no slew limit on its inputs and ignores the input slew in its
       checks, so nothing held the edges at the engine pins: ``u_engine_2/seed_data[15]`` saw
       1.21 ns at SS on run 19t's routed top, and 145 of the 2,888 engine inputs were over the
       0.32 ns limit that every standard-cell input keeps
     - ``eco_repair.tcl``: each engine input over 200 ps at SS gets a BUFx4 6 um outside the
       engine's edge nearest its pin, before the slew repair, which then holds the long wire to
       the standard-cell limit
   * - Slew: ``scan_en_tree_l1_6/A`` and ``l1_7/A`` at 0.322 and 0.324 ns after the routed ECO
     - The repair sizes an unchanged net by its routed parasitics but fixes it by the placement
       estimate, which read the 16-load net of a BUFx4 over 110 um as fast enough
     - ``eco_repair.tcl``: after the repair, the buffer driving each pin still over its limit goes
       three drive steps up (at most BUFx16f)

Two trials on run 19t's databases came first. Holding the trunk as special nets with their own
pins stopped the router's reader on their guides (DRT-0218), and, with the guides removed, its
writer with a segmentation fault in ``dbITerm::setAccessPoint`` after 38 minutes of routing on 6
threads (run 19t's routed database, every net kept). A buffer put at each engine pin itself, inside the engine's outline, took
``insert_buffer``'s legalisation about a minute a cell; 6 um outside the edge, 306 cells took 28 s.
``tests/cases/eco_trunk_route`` holds the trunk of a small block through a real detailed route
(``make check-eco-trunk-route``, in ``make ci``), and ``tests/cases/eco_trunk_bad.tcl`` gives the
check a held net that the router drew again (``make check-eco-trunk-bad``).

Clock tree and global routes
----------------------------

.. code-block:: text

   3_7  clock trunk: 13 of 245 clk_lite registers gathered from over 150 um of their median at (162.1, 136.1) um
   3_7  clock trunk: strip middle at 143.0 um, divider tapped at (190.1, 143.0) um on clock_trunk_strip_1_out through 4 cells

The ECO on the global routes:

.. code-block:: text

   eco: setup at SS in mode func before, worst -89.9 ps, 41 endpoints failing
   eco: setup at SS in mode func after 211 swaps, worst 7.4 ps, 0 endpoints failing
   eco: hold at slow in mode shift, worst -57.0 ps, 1603 endpoints failing
   eco: 1693 hold endpoints under 8 ps, 6813 BUFx2_ASAP7_75t_R cells in front of 1693 of them, 0 left short
   eco: 315 engine inputs over 200 ps at SS buffered beside their pins
   eco: repair_design, 153 pins over their slew limit before, 3 after, 3.5 min
   eco: upsized scan_en_tree_l0_32, BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   eco: upsized scan_en_tree_l0_175, BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   eco: 7680 cells added, 8985 changed or added in all, 26.3 min
   eco: 5_1_grt.odb setup at slow in mode func, worst 7.4 ps, 0 endpoints failing, 3 pins over their slew limit
   eco: 5_1_grt.odb hold at fast in mode shift, worst 7.8 ps, 0 endpoints failing
   eco: 5_1_grt.odb hold at slow in mode shift, worst 8.4 ps, 0 endpoints failing

The global routes have no overflow (M2 37.5%, M4 36.1%, M6 22.0%, M7 2.9% of their tracks;
1,209,123 um). The ECO took 26.3 minutes against run 19t's 15.3, for 7,680 cells against 6,330.

Detailed routing
----------------

The router ran its bound of 16 iterations in 175.8 minutes on 14 threads at a peak of about
22.7 GB, and left one marker (run 19t: 0 in 6 iterations, 80.5 minutes).

.. code-block:: text

   iteration  0      1      2      3      4      5      6      7      8      9     10   11   12  13  14  15
   markers    34,403 12,211 10,980 4,804  3,928  3,138  2,708  2,197  1,913  1,329 640  301  122 6   6   1

The last marker is a short on M2 at (290.731, 121.140) um between ``u_crossbar/net12812`` and
``u_crossbar/net14374``. The first iteration had 34,403 markers against run 19t's 28,305, and they fell
slowly after it. The markers' places were not mapped. The global routes' congestion picture
(``runs/congestion/marina_csum.png``, drawn from these global routes by ``make
pictures-congestion``) is hottest in the strip along the south engines' pin edges, where the ECO
on the global routes put the 315 new engine-input buffers, 6 um outside each edge.

ECO on the routed top, first run
--------------------------------

.. code-block:: text

   eco: 5_route_routed.odb setup at slow in mode func, worst -16.5 ps, 16 endpoints failing, 8 pins over their slew limit
   eco: 5_route_routed.odb hold at fast in mode func, worst -7.1 ps, 3 endpoints failing
   eco: 5_route_routed.odb hold at fast in mode shift, worst -6.9 ps, 3 endpoints failing
   eco: setup at SS in mode func after 44 swaps, worst 9.2 ps, 0 endpoints failing
   eco: 8 hold endpoints under 2 ps, 9 BUFx2_ASAP7_75t_R cells in front of 8 of them, 0 left short
   eco: 10 engine inputs over 200 ps at SS buffered beside their pins
   eco: repair_design, 8 pins over their slew limit before, 7 after, 0.5 min
   eco: upsized scan_en_tree_l0_32, BUFx6f_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   eco: upsized scan_en_tree_l0_175, BUFx6f_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   eco: upsized scan_en_tree_l2_0, BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   eco: 37 cells added, 41 changed or added in all, 0.6 min
   eco: 2 nets of the routing stage's markers routed again
   eco: 79 nets routed globally, 0.6 min
   eco: 44 clock trunk nets held as special wires, 688 shapes
   [ERROR DRT-1231] Pin u_crossbar/g_port\[1\].cross_q\[468\]$_DFF_P_/SE does not have access point

The router stopped 5 minutes into its first iteration. Two trials on databases written just
before the router, each routed for one iteration on 7 threads, gave the same error at the same
pin: one with the trunk held, one without. The trunk hold is not the cause.

The register is an ``SDFHx1`` at (99.522, 126.630) um, mirrored about x. Its scan enable pin has
an M2 shape from x = 99.733 to 100.751 um and one M1 access point at x = 100.737 um. Its net,
``scan_en_tree_l0_109_out``, which the ECO does not touch, runs on M2 along that shape from x =
99.648 to 99.765 um between two M3 wires: the routing stage's router reached the pin at its west
end. The router's windows are 7 global routing cells of 0.57 um, and the edge of the first
iteration's windows at x = 99.750 um (175 cells) cuts that piece of wire. The window west of the
edge holds the wire on the pin but not the pin's access point, and the router stops there. The
routing stage's router wrote such wires, since after its first iteration it works only in windows
with markers; the ECO's router, which starts from a routed database, works in every window in its
first iterations.

In the routed database 9,300 pin shapes of 7,925 nets carry an M2 wire of their own net, all on
``SDFHx1`` (D, SE, SI), ``SDFHx3`` (SE) and ``XNOR2x1`` (A, B), the cells with an M2 signal pin
shape. Of these, 259 nets reach a pin in a window without its access point at offset 0, 305 at
offset -2 cells and 271 at -5. Over all three, and in both directions, 894 nets.

Fix (``eco_route.tcl``): before the router, the ECO finds each net whose M2 wire covers one of its
pins' M2 shapes in a window, of the first three iterations, that holds none of that pin's access
points, destroys its wire and routes it again from its global route, as it does the routing
stage's marker nets. On this database: 894 nets, among them ``scan_en_tree_l0_109_out``, found
in 6 s.

Sign-off of the routing stage's database (run 20b)
-------------------------------------------------

While the ECO was diagnosed, the routing stage's database with the ECO's 44 setup swaps applied
by ``eco_apply.tcl`` was finished (``do-finish do-gds`` in the flow's work folder, eco and finish
stamps removed) and judged. Run 20b, on the configuration of commit 793f1cb, 14 jobs:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst eco_engine_pin27849/A 0.8475 ns (at most 0.32), eco_engine_pin27778/A 0.6 ns
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.007076 ns, tx_axis_tdata[347] to u_tx_ingress/g_entry[0].data_q[347]$_DFF_P_/D; 3 of 20011 endpoints miss
           fail hold/shift/FF: -0.006851 ns, tx_axis_tdata[347] to u_tx_ingress/g_entry[0].data_q[347]$_DFF_P_/D; 3 of 28612 endpoints miss
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: u_crossbar/net12812 to u_crossbar/net14374
   FAIL  routing      4 of 6 items passed
           fail rules/Short/M2: 1 ... u_crossbar/net12812 and u_crossbar/net14374 at 290.754 121.149 um
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M6.W.3: nothing fails under the pending row marina_csum:drc:rule/M6.W.3: remove the row
           fail pending/rule/M7.W.3: nothing fails under the pending row marina_csum:drc:rule/M7.W.3: remove the row
   PASS  ir, parasitics, clocks, sdc, constrained, exceptions, equiv, rtl, gatesim, mutants, power, ...
   SIGNOFF FAIL marina_csum (not signed off): 25 passed; failed: routing, drc, lvs; open: slack, electrical

The trunk's width markers are gone (the deck ran on 331 of 1,653 windows, as before). Setup
passes by 9.2 ps at SS. The two worst slew pins are inputs of engine-input buffers that the ECO on
the global routes placed: their wires from the driver came out longer in detail than the global
estimate that the slew repair sized them by. The ECO above repairs them on the routed wires.

Own checks on run 20b's layout:

.. code-block:: text

   FAIL  setup func slow: worst slack -25.3 ps, TNS -45.5 ps
   PASS  hold at SS and FF in both modes: worst 2.6 ps (shift, SS)
   PASS  clk insertion: 487.1 ps, skew 87.5 ps; clk_lite insertion 495.1 ps, skew 11.7 ps
   FAIL  top to engine clock pin: 243.9 ps at u_engine_0/clk, at most 240
   PASS  engine tree: 235.4 ps, at most 300
   PASS  SLVT share: 3.79% of 55,805 top cells, 2.87% of 260,725 with the engines

ECO on the routed top, second run (commit 190f756)
--------------------------------------------------

``make top-eco`` again on 14 threads, from the same routed database, with the nets of the router's
windows routed again:

.. code-block:: text

   eco: 5_route_routed.odb setup at slow in mode func, worst -16.5 ps, 16 endpoints failing, 8 pins over their slew limit
   eco: 5_route_routed.odb hold at fast in mode func, worst -7.1 ps, 3 endpoints failing
   eco: 5_route_routed.odb hold at fast in mode shift, worst -6.9 ps, 3 endpoints failing
   eco: setup at SS in mode func after 44 swaps, worst 9.2 ps, 0 endpoints failing
   eco: 8 hold endpoints under 2 ps, 9 BUFx2_ASAP7_75t_R cells in front of 8 of them, 0 left short
   eco: 10 engine inputs over 200 ps at SS buffered beside their pins
   eco: repair_design, 8 pins over their slew limit before, 7 after, 0.8 min
   eco: 3 drivers upsized for slew, 0 pins left over their limit, 2 after
   eco: 37 cells added, 41 changed or added in all, 0.9 min
   eco: 2 nets of the routing stage's markers routed again
   eco: 79 nets routed globally, 1.0 min
   eco: 894 nets whose wire reaches their pin's M2 shape outside the windows of its access points routed again
   eco: 44 clock trunk nets held as special wires, 688 shapes
   eco: 44 clock trunk nets released, their wires unchanged
   eco: detailed routing left 1 violations, 77.7 min
   eco: 5_route.odb setup at slow in mode func, worst 5.0 ps, 0 endpoints failing, 2 pins over their slew limit
   eco: 5_route.odb hold at fast in mode func, worst 4.2 ps, 0 endpoints failing
   eco: 5_route.odb hold at fast in mode shift, worst 5.1 ps, 0 endpoints failing
   eco: 5_route.odb hold at slow in mode func, worst 18.7 ps, 0 endpoints failing

The router's markers by iteration: 5,230, 356, 178, 18, 16, 16, then 1 from the seventh to the
seventeenth. It ran 71.7 minutes at a peak of 23.9 GB. Every trunk net came back with the wire
that it had before the router, so the trunk hold works on the full top. The one marker left is
the routing stage's spot again: a short on M2 at (290.731, 121.104) um, now between
``in_desc[20]`` and ``u_crossbar/net14374``, at the west edge of the buffer
``u_crossbar/wire14373`` whose input is ``net14374``.

Sign-off run 20e
----------------

``make top-finish`` on the ECO's database, then ``signoff run`` on the configuration of commit
190f756, 12 jobs:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 241 s
           fail slew/func/SS: 2 pins over; worst eco_engine_pin27849/A 0.7619 ns (at most 0.32), eco_engine_pin27778/A 0.3793 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 248 s
           fail pending/hold/*: nothing fails under the pending row marina_csum:slack:hold/*: remove the row
   PASS  ir           2 of 2 items passed, 1277 s   (VDD 1.6383 %, VSS 1.9326 %, at most 2)
   FAIL  lvs          6 of 7 items passed, 1615 s
           fail shorts: 1 shorts: in_desc[20] to u_crossbar/net14374
   FAIL  routing      4 of 6 items passed, 2282 s
           fail rules/Short/M2: 1 ... in_desc[20] and u_crossbar/net14374 at 290.754 121.113 um
   FAIL  drc          3 of 5 items passed, 4752 s
           fail pending/rule/M6.W.3: nothing fails under the pending row marina_csum:drc:rule/M6.W.3: remove the row
           fail pending/rule/M7.W.3: nothing fails under the pending row marina_csum:drc:rule/M7.W.3: remove the row
   figures: ... setup_slack_ns=0.005036 hold_slack_ns=0.004168 timed_endpoints=48949 power_mw=280.78 ...
   SIGNOFF FAIL marina_csum (not signed off): 25 passed; failed: routing, drc, lvs, slack; open: electrical

Every timing item passes: setup +5.0 ps at SS (``u_crossbar/g_port[1].spine_q[104]`` to
``u_engine_2/in_desc[104]``), hold +18.7 ps at SS and +4.2 ps at FF, the clocks check (clock slew
25.7 ps at TT against 60, port register skew 27.8 ps on ``clk`` and 5.8 ps on ``clk_lite`` at SS),
coverage 100% and mutants 29/30 and 19/20. The pending rows on hold and on the two width rules
were removed after this run. Left: the one short and the two slew pins.

The two slew pins are the inputs of engine-input buffers that the ECO on the global routes put
6 um outside the engines' edges, on nets of the ``scan_en`` tree leaves ``scan_en_tree_l0_32``
and ``l0_175``. Before those buffers the same long wires ended at the engines' scan enable pins,
whose Liberty view has no slew limit, so nothing reported them. The routed ECO upsized both
leaves to BUFx12, which does not help a wire whose slew is set by its own resistance and
capacitance.

Own checks on this layout with run 16's engine (``make -k check-flat-timing check-clock-tree
check-clock-slew check-final-cells CHECK_THREADS=3``, and ``make check-ir-flat`` with sign-off
runs 19e and 20e):

.. code-block:: text

   FAIL  setup func slow: worst slack -25.0 ps, TNS -55.2 ps
   PASS  hold: worst 20.4 ps at SS and 5.9 ps at FF in both modes; setup at FF passes
   PASS  clk insertion: 487.1 ps, skew 87.5 ps; clk_lite insertion 495.1 ps, skew 11.7 ps
   FAIL  top to engine clock pin: 244.0 ps at u_engine_0/clk, at most 240
         (u_engine_1 243.8, u_engine_2 240.4, u_engine_3 242.0 ps)
   PASS  engine tree: 235.4 ps, at most 300
   PASS  clock slew: nothing to check (the SDC sets no clock-path slew limit; sign-off's clocks
         check holds clock slew to 60 ps at TT)
   PASS  SLVT share: 3.79% of 55,842 top cells, 2.87% of 260,762 with the engines
   PASS  flat IR drop: 2.764% on VSS at u_engine_0 at 1.25 x, at most 3.0

The flat setup miss runs from ``u_crossbar/g_port[1].spine_q[104]`` through seven wire buffers,
an OAI22 and two more buffers, the last a BUFx16f that drives a long wire to ``u_engine_3``'s pin; 123 ps pass from that buffer to
the output of the engine's first hold buffer, and the engine's own hold and input buffers follow.
The engine's Liberty view, which sign-off uses, ignores the slew at its pin. The trunk's four
engine arrivals lie within 3.6 ps of each other, so the 4 ps over the limit lies in the trunk's
shared part; that was not changed in this run.

The routed ECO's leftovers (``make top-eco-last``)
--------------------------------------------------

``flow/scripts/eco_last.tcl``, a stage between the routed ECO and finish, starts from the ECO's
database (kept as ``5_4_eco.odb``) and its extracted routes. It puts a buffer halfway along the
straight line from the driver of each pin still over its slew limit, moves the cell under each
short of the ECO's router one row up, and routes those nets again with the trunk held. Its first
run, on 8 threads beside sign-off run 20e:

.. code-block:: text

   eco: 1 router markers in 5_4_eco_drc.rpt
   eco: short at 290.7310 121.1040 290.7770 121.1220 on M2 between in_desc\[20\] and u_crossbar/net14374: moving u_crossbar/wire14373
   eco: 2 pins over their slew limit at SS in mode func: eco_engine_pin27849/A, eco_engine_pin27778/A
   eco: eco_engine_pin27849/A, driven by scan_en_tree_l0_32/Y, gets a buffer at (123.8, 99.8) um
   eco: eco_engine_pin27778/A, driven by scan_en_tree_l0_175/Y, gets a buffer at (124.5, 172.0) um
   eco: u_crossbar/wire14373 from (290.736, 120.960) to (290.736, 121.230) um
   eco: 1 cells moved, 2 added, 7 nets routed globally, 0.3 min
   eco: 817 nets whose wire reaches their pin's M2 shape outside the windows of its access points routed again
   eco: 44 clock trunk nets held as special wires, 688 shapes

The routed ECO's own router had written 817 new wires of the kind that stops the router, so
each run of the router on a routed database routes several hundred nets again, and its first
iteration covers the whole die (40 minutes here on 8 threads, 23 on 14).

The stage then routed to zero:

.. code-block:: text

   iteration  0      1    2    3   4   5   6
   markers    3,331  226  103  15  14  14  0

   eco: 44 clock trunk nets released, their wires unchanged
   eco: detailed routing left 0 violations, 92.1 min
   eco: 5_route.odb setup at slow in mode func, worst 5.1 ps, 0 endpoints failing, 0 pins over their slew limit
   eco: 5_route.odb hold at fast in mode func, worst 4.2 ps, 0 endpoints failing
   eco: 5_route.odb hold at fast in mode shift, worst 5.1 ps, 0 endpoints failing
   eco: 5_route.odb hold at slow in mode func, worst 19.8 ps, 0 endpoints failing

The router ran 85.3 minutes on 8 threads at a peak of 21.7 GB. Moving ``wire14373`` one row
cleared the short that had held through 33 iterations of two routers, and the two halfway
buffers cleared both slew pins in the stage's own timing (SS, extracted routes).

Sign-off run 20p: SIGNOFF PASS
------------------------------

``make top-finish`` on the stage's database. A first sign-off (run 20l, 14 jobs) passed
electrical and slack but failed electrical on the pending slew row, under which nothing failed
any more; it was stopped, the row removed (commit ec1577a), and the whole run started again on
that configuration, 14 jobs, about 50 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 276 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  ir           2 of 2 items passed, 1177 s   (VDD 1.6383 %, VSS 1.9326 %, at most 2)
   PASS  routing      6 of 6 items passed, 1331 s   (0 opens of 57494 nets, 0 violations, 0 shorts)
   PASS  lvs          7 of 7 items passed, 1409 s
   PASS  clocks       13 of 13 items passed, 1448 s
   PASS  drc          3 of 3 items passed, 2972 s   (331 of 1,653 windows)
   PASS  lock, size, placement, structure, design, crossings, grid, equiv, bench, coverage, rtl,
         macros, parasitics, corners, gatesim, power, mutants, exceptions, constrained, sdc,
         levels, goals, record
   figures: ... setup_slack_ns=0.005087 hold_slack_ns=0.004179 power_mw=280.78 wire_length_um=1.133e+06 ...
   SIGNOFF PASS marina_csum: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup passes by 5.1 ps at SS (``u_crossbar/g_port[1].spine_q[104]`` to
``u_engine_2/in_desc[104]``), hold by 4.2 ps at FF and 19.8 ps at SS.

Own checks on the final layout with run 16's engine:

.. code-block:: text

   FAIL  setup func slow: worst slack -24.9 ps, TNS -55.1 ps
   PASS  hold: 20.2 ps (func) and 19.2 ps (shift) at SS, 5.9 ps at FF
   PASS  clk insertion 487.1 ps, skew 87.5 ps; clk_lite insertion 495.1 ps, skew 11.7 ps
   FAIL  top to engine clock pin: 244.0 ps at u_engine_0/clk, at most 240
   PASS  engine tree: 235.4 ps, at most 300
   PASS  SLVT share: 3.79% of 55,844 top cells, 2.87% of 260,764 with the engines
   PASS  flat IR drop: 2.764% on VSS at u_engine_0 at 1.25 x, at most 3.0

The flat setup miss is the path of run 20e (above). Sign-off times the engines by their Liberty
views, which ignore the slew at their pins, so the top passes sign-off where the flat netlist
misses; the miss stays on the pending list with the trunk's 4 ps. ``make handoff`` ran on the
layout of run 20e, before the last ECO stage; ``make handoff-check`` was not run on run 20t.

Results against run 19t
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19t (sign-off run 19c)
     - Run 20t (sign-off run 20p)
   * - Sign-off
     - FAIL: drc; open: slack, electrical
     - SIGNOFF PASS, 30 checks
   * - Hold at FF
     - -6.8 ps
     - +4.2 ps
   * - Setup at SS
     - passes (routing stage's database with swaps)
     - +5.1 ps
   * - Slew pins over 0.32 ns
     - 3
     - 0
   * - DRC width markers on the trunk
     - 10
     - 0
   * - Trunk nets changed by the routed ECO's router
     - 10 of 52, one left open
     - 0 of 44 (held)
   * - Flat setup at SS
     - -27.9 ps
     - -24.9 ps
   * - Trunk to ``u_engine_0``
     - 245.1 ps
     - 244.0 ps
