Run 40: where run 39's router stalled, and the stream ports' hold chains moved to their pins
=============================================================================================

Run 40 keeps commit a116c7f's RTL, the engine of run 29 (its global-route views) and run 31's
placement, and restarts the top from the clock-tree preparation (stitch).

Run 39's detailed routing, resumed
----------------------------------

``make top-route`` on run 39's unchanged global routes resumed from its fifth saved iteration
and stopped 3 minutes into its first:

.. code-block:: text

   detail_route: resuming from 5_2_route_snapshots/run1/drt_iter4.odb
   [ERROR DRT-1231] Pin u_crossbar/g_engine\[0\].g_entry\[0\].entry_q\[634\]$_DFF_P_/SE does not have access point

This is the failure that run 20t's routed ECO met (runs/run20t_top.rst): a router that starts
from wires works in every window in its first iterations and stops where a net's wire covers a
pin's M2 shape in a window that holds none of the pin's access points. A copy of the router,
outside the flow, that first routed the 1,573 such nets again from their global routes ran on
(14 threads, 10 minutes an iteration):

.. code-block:: text

   iteration  resumed 0  resumed 1
   markers    52,244     44,703

A second copy from that state (1,400 nets routed again, 10 threads) read 51,262 and 44,630:
the router gained nothing in four more iterations. Its report after the second, read by a
script outside the repository that bins each marker's box centre, lists 32,143 markers:

.. list-table::
   :header-rows: 1

   * - Region
     - Markers
   * - west column (x < 21.1 um)
     - 27,607
   * - strip between the engine rows
     - 4,484
   * - east column
     - 50
   * - over the engines
     - 2

In the west column they lie at y = 80 to 120 um (16,282 in two 20 um bins) and 180 to 220 um
(10,409), over x = 4 to 18 um, mostly shorts and end-of-line spacing on M2 to M5 between signal
nets; 1,286 of them name a supply net. These are the ends of the column at the strip, where the
receive and transmit ingress registers stand. A count of the cells of run 39's database by 20 um
of the column's height:

.. code-block:: text

   y (um)   cell area   signal pins/um2   hold buffers
   80       77%         14.8              854
   100      81%         14.2              778
   180      80%         13.6              744

The column held 6,731 BUFx2 hold buffers, 3,833 from the clock-tree stage's hold repair and
2,897 from the ECO on the global routes, both of which put them at the registers; 6,626 of them
were on paths from the stream inputs (``tdata``, ``tuser``, ``tkeep``). Each input bit
goes through its port buffer into the two entries of its ingress, so it has two hold endpoints,
each with its own chain.

Why the stream inputs need hold
-------------------------------

On run 40's global routes, with no hold repair in the tree stage (below), the path from
``rx_axis_tdata[403]`` read at FF:

.. code-block:: text

   289.6   u_tx_ingress/g_entry[1].data_q[341]$_DFF_P_/CLK (the port budget's reference pin, early)
   304.6   data arrival at u_rx_ingress/g_entry[0].data_q[403]$_DFF_P_/D (port buffer 12.0 ps)
   357.5   capture clock at that register (late)
   370.9   required, with 8.0 ps of uncertainty and 5.4 ps of hold time
   -66.3   slack

The budget counts from the clock of the register nearest the mean arrival. Both clock paths
share the trunk, the west gates' chain and the root buffer, about 140 ps at FF, but the timer
gives no reconvergence credit between a reference pin and a capture clock, so the early and
late derates apply to the whole 290 to 360 ps, and the receive ingress's leaf comes 68 ps after
the reference. The 2,057 ingress data endpoints under the ECO's 8 ps margin at FF read -66.3 to
+7.8 ps, so the worst needs 74 ps, eight BUFx2 by the ECO's 9 ps a cell.

The change (commit b84660d)
---------------------------

- The tree stage repairs setup only (``CTS_REPAIR_SETUP_ONLY`` in route.mk); the ECO on the
  global routes repairs all hold.
- In the ECO (``eco_repair.tcl``), an endpoint whose pin is driven by a buffer whose input is a
  port, where every load of that buffer is such an endpoint, shares one chain in front of the
  buffer, sized for the worst endpoint and held to the setup slack at the buffer's input. The
  buffer moves to the port's pin and the chain stands beside it, so that the buffer still
  drives the wire to the registers.
- The shared chain is of the library's hold buffer ``HB4xp67_ASAP7_75t_R``
  (``ECO_PORT_HOLD_CELL``, 37 ps at least at FF, 125 ps at most at SS for the setup room), which
  does the work of about four BUFx2 in 1.4 times the area with two pins against eight.

Three steps on run 40's global routes led there; the first was a full grt stage, the other two
ECOs on a copy of its database before the ECO, outside the flow:

.. list-table::
   :header-rows: 1

   * - Chains of the stream inputs
     - Hold cells planned
     - Cell area at y = 80 / 100 / 180 um
     - After the ECO
   * - one chain in front of each port buffer, at the buffer, BUFx2 (a grt stage of an earlier, uncommitted form of the change)
     - 8,860 BUFx2 in 1,874 chains
     - 80% / 81% / 80%
     - setup -8.1 ps (3 endpoints), hold -52.9 ps at FF (85)
   * - the same at the port's pin, the buffer moved there, every such buffer, HB4xp67
     - 1,224 BUFx2, 2,354 HB4xp67
     - 67% / 72% / 71%
     - setup -21.5 ps: the receive ingress's ``need_q`` and ``owned_q``, behind ``tuser`` buffers that also drive logic
   * - only buffers whose every load is a hold endpoint (commit b84660d)
     - 1,283 BUFx2, 2,345 HB4xp67 in 1,880 chains
     - 67% / 72% / 71%
     - setup -8.1 ps (3 endpoints), hold -52.9 ps at FF (85)

The port buffers stand among the registers, at the column's strip end, so the first step left the
cells where they were. The grt stage at commit 33784ce (the same inputs as b84660d) gave the third
row's figures exactly:

.. code-block:: text

   eco: setup at SS in mode func before, worst -93.5 ps, 108 endpoints failing
   eco: setup at SS in mode func after 366 swaps, worst 5.5 ps, 0 endpoints failing
   eco: hold at fast in mode func, worst -131.8 ps, 3063 endpoints failing
   eco: 2736 hold endpoints behind 1368 port buffers share a chain of HB4xp67_ASAP7_75t_R in front of the buffer
   eco: 3250 hold endpoints under 8 ps, 1283 BUFx2_ASAP7_75t_R and 2345 HB4xp67_ASAP7_75t_R cells in 1880 chains, 84 left short
   eco: 1368 port buffers moved to their pins
   eco: 5_1_grt.odb setup at slow in mode func, worst -8.1 ps, 3 endpoints failing, 10 pins over their slew limit
   eco: 5_1_grt.odb hold at fast in mode func, worst -52.9 ps, 85 endpoints failing
   eco: 5_1_grt.odb hold at fast in mode shift, worst -52.9 ps, 86 endpoints failing

Global routing reached zero overflow after 15 rounds (20 in run 39). The three setup misses are
the east engines' ``in_desc[69]`` and ``in_first`` (-8.1 to -2.0 ps). The 84 hold endpoints left
short are in ``u_lite_regs`` (``rdata``, ``counter_view``, ``counter``, the handshake registers),
whose setup slack allows fewer cells than the ECO's estimate of 35 ps a cell at SS asks; the
tree stage's repair, with its own delays, had fixed them in run 39. The worst,
``u_lite_regs/rdata_q[31]/SI`` at -131.8 ps, had a chain of 14 BUFx2 from that repair. They are
left to the routed ECO.

``runs/run40_grt.png`` shows the grt stage's database after the ECO, drawn by
``flow/scripts/picture_cells.tcl`` and ``flow/scripts/picture.py`` as ``make pictures`` does, on
``5_1_grt.odb``: the stream ports' chains and buffers form the dark band along the die's west
edge, beside the pins.

The top's router (commit 33784ce)
---------------------------------

The top now runs ``detail_route_top.tcl``, which routes such nets again before
``detail_route.tcl``'s router (the check moved from ``eco_route.tcl`` into ``pin_window.tcl``), so
that it can resume from a saved iteration. The engine keeps ``detail_route.tcl`` and its stamps.

Detailed routing
----------------

A copy of the router on the trial's database (the third row, identical to the grt stage's),
10 threads, outside the flow, ran its first iteration:

.. code-block:: text

   iteration 0: 87,494 markers (run 39: 120,234)

Its report lists 51,076: 34,556 in the strip, 14,481 in the west column (3,543 and 3,312 in the
bins at y = 80 and 100 um) and 2,037 in the east column. ``make top-route`` then started on the
grt stage's database at 14 threads (peak 14.9 GB), and gave the same first iteration:

.. code-block:: text

   iteration  0       1       2       3       4       5       6
   markers    87,494  41,957  38,873  17,135  13,425  12,211  11,455
   minutes    25.4    20.6    15.4    21.8    17.7    17.0    16.4

   run 39     120,234 71,174  68,594  46,790  43,010
   run 20t    34,403  12,211  10,980  4,804   3,928   3,138   2,708

The run was stopped 2 minutes into iteration 7, so that the session could end between runs. Its
seven snapshots stay in the build folder, and ``make top-route`` with the same global routes and
routing settings resumes from the newest (``detail_route_top.tcl``). That resume has not run yet: in the flow the
new step has run only at the fresh start, where it found no net to route again, and the same
steps ran from a snapshot only in the copies outside the flow above. The markers fell by 6 to 9%
an iteration after the fourth; where they lie now is not mapped, since the router writes its
report only when it ends.

Two trials at placement, for the density at the column's ingress ends
-----------------------------------------------------------------------

Both ran in a scratch worktree from run 31's floorplan inputs, one thread, beside the router, and
neither is in the flow:

- Partial placement blockages of at most 45% over the column at y = 70 to 125 and 165 to 220
  um (``create_blockage -max_density``) stopped global placement: with the unit regions, the
  placer counted the blockages' 1,213.8 um2 as fixed area in every region, and the spine
  region read 111.9% (GPL-0301).
- Padding of 2 sites a side on the 8,437 ingress cells, set by ``set_placement_padding
  -instances`` before ``global_placement``: the placed cells at y = 80, 100 and 180 um covered
  59%, 64% and 63% of the column, against 57%, 62% and 62% in run 31's placement, so the
  padding did not spread them.

At placement those bins stand at the placer's target density of 0.60; the ECO's cells take them
to about 70%.
