Run 41: both levels rebuilt on a new build machine, and the top's hold and setup repair before routing
======================================================================================================

Run 41 rebuilds both levels from an empty build on a new build machine, with the RTL of commit
6f6086d (the top of the current RTL, the engine unchanged since release 1.0). The engine ran at
8 threads from synthesis to its abstract. The top ran at 6 threads from synthesis to global
routing, beside the engine's router, and its detailed routing at 14.

Engine
------

The engine's detailed routing ended with 0 violations, and ``make signoff-csum_engine`` read
SIGNOFF OPEN with 24 checks passed. Bench, coverage, mutants, gatesim and record are open only
through the listed miss of ``+test=small``. The figures equal run 26's:

.. code-block:: text

   wire_length_um=5.0776e+05 power_mw=50.244 setup_slack_ns=0.007182 hold_slack_ns=0.005855
   synth_cells=51692 die_area_um2=28466 cell_area_um2=7859.7 timed_endpoints=50918

Hold repair in the tree stage, but for the stream inputs (commit 8d9fe4e)
---------------------------------------------------------------------------

Run 40 repaired only setup in the tree stage, and the ECO on the global routes left 85 hold
endpoints of the AXI4-Lite slave short, since its estimate of a cell's delay at SS allowed too
few cells for their setup room. The tree stage now repairs hold as well, while the nets of the
``tx_axis_t*`` and ``rx_axis_t*`` ports and of the port buffers that they drive are held
(``CTS_HOLD_KEEP_PORTS``), so that the ECO still puts the stream inputs' chains at the pins:

.. code-block:: text

   clock tree: 2788 nets of the ports in CTS_HOLD_KEEP_PORTS held during repair
   [INFO RSZ-0046] Found 4649 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 817 hold buffers.

Run 39's repair in the same stage, with nothing held, had inserted 4,860. Global routing then
reached zero overflow (1,630,905 um, 13 minutes), and the ECO on the global routes gave:

.. code-block:: text

   eco: setup at SS in mode func after 398 swaps, worst 8.6 ps, 0 endpoints failing
   eco: 2736 hold endpoints behind 1368 port buffers share a chain of HB4xp67_ASAP7_75t_R in front of the buffer
   eco: 2817 hold endpoints under 8 ps, 173 BUFx2_ASAP7_75t_R and 2291 HB4xp67_ASAP7_75t_R cells in 1447 chains, 3 left short
   eco: 381 engine inputs over 200 ps at SS buffered beside their pins
   eco: 4642 cells added, 6082 changed or added in all, 3.1 min

.. list-table::
   :header-rows: 1

   * - After the ECO on the global routes
     - Run 40
     - Run 41, first grt stage
     - Run 41, second grt stage (commit 951d036)
   * - Setup at SS, func
     - -8.1 ps, 3 endpoints
     - -61.5 ps, 6 endpoints
     - -29.1 ps, 2 endpoints
   * - Hold at FF, func / shift
     - -52.9 ps, 85 / 86 endpoints
     - -6.6 ps, 5 / 8 endpoints
     - -6.6 ps, 5 / 8 endpoints
   * - Pins over their slew limit
     - 10
     - 8
     - 8
   * - Hold cells planned by the ECO
     - 1,283 BUFx2, 2,345 HB4xp67
     - 173 BUFx2, 2,291 HB4xp67
     - the same

The ECO left three endpoints short for their setup room (the two ingresses' ``in_frame_q`` and
``u_lite_regs/counter_view_q[30]``). Which endpoints make up the 5 and 8 hold misses of the
reports was not read.

SLVT swaps after the ECO's cells (commit 951d036)
---------------------------------------------------

The ECO's swaps are chosen before its chains, engine-pin buffers and slew repair, and nothing
timed the paths again after them. The first grt stage left ``u_engine_2/in_first`` at -61.5 ps,
where the same database with the swaps and without the ECO's cells read -18.0 ps. The engine pin
had been driven by a NAND2x2 over 32.1 fF at 222.6 ps of slew, over the ECO's 200 ps, and got two
LVT wire buffers from the slew repair and an RVT engine-pin buffer, 68 ps more in all. The ECO
now times the new global routes after its changes and gives each path under the margin SLVT
swaps again (``eco_swap_setup`` in eco_common.tcl), leaving the hold chains alone:

.. code-block:: text

   eco: round 1, 49 endpoints under 5 ps, 374 cells swapped, worst 5.4 ps, 0 endpoints failing
   eco: 5_1_grt.odb setup at slow in mode func, worst -29.1 ps, 2 endpoints failing, 8 pins over their slew limit

The ECO's own session reads 5.4 ps after the swaps, and the report sessions, which load the
written database, read -29.1 ps at ``u_engine_2/in_first`` and -25.7 ps at ``u_engine_3/in_first``.
The cause of that 34.5 ps difference was not found. The path that is left runs from
``u_crossbar/g_port[0].spine_q[637]`` (an LVT scan flip-flop at 107.6 ps, which the swaps leave
alone) through a 31.3 fF wire that ``u_crossbar/wire16131`` drives, 75.3 ps and 226 ps of slew at
its end, below the 320 ps limit that the slew repair works to:

.. code-block:: text

     1   31.3   17.8   31.0  762.1 v u_crossbar/wire16131/Y (BUFx12f_ASAP7_75t_SL)
               226.3   75.3  837.5 v u_crossbar/wire16130/A (BUFx12f_ASAP7_75t_SL)
     6   23.0   26.1   47.1  884.6 v u_crossbar/wire16130/Y (BUFx12f_ASAP7_75t_SL)
               134.3   43.6  928.2 v u_crossbar/_49317_/B1 (OA22x2_ASAP7_75t_SL)

The last routed ECO (``eco_last.tcl``, commit a8a1ab5) now puts a BUFx12f of SLVT halfway along
each wire slower than 30 ps on a path that misses setup. Its selection, run alone on this
database outside the flow, finds three wires on the two paths (41.6, 43.6 and 75.8 ps). The
insertion has not run in the flow, and its gain is not measured.

Detailed routing
----------------

``make top-route`` started at 14 threads on the second grt stage's database, beside CI at eight
threads for its first hour. The router now writes its markers after every iteration, and
``flow/scripts/drc_map.py`` bins them by 20 um:

.. code-block:: text

   iteration   0       1       2       3       4       5
   markers     88,645  42,240  40,037  17,941  14,091  12,590
   run 40      87,494  41,957  38,873  17,135  13,425  12,211

   bin (x, y um)   after 2   after 3   after 4   after 5   cells there
   0, 100          4,989     4,416     4,269     4,137      u_rx_ingress, 71% cell area
   0, 80           4,481     3,817     3,631     3,530      u_rx_ingress, 66%
   60, 140         2,696     2,701     2,457     2,370      u_crossbar's west end, 55%

The reports after iterations 0 and 1 hold at most 10,000 markers of a type, and the later ones
are complete. After the fifth iteration these three bins held 10,037 of the 12,590 markers
(80%), mostly shorts and end-of-line keep-outs on M2 to M4, and they fall by only a few percent
an iteration, while the rest of the top has cleared to a few hundred a bin. The router has
stalled at the receive ingress's strip end and at the crossbar's west end, and more iterations
will not clear them. The run was stopped 10 minutes into iteration 6, so that the session could end
between runs. Its six snapshots stay in the build folder, but the stall needs a change at the
floorplan, which restarts the top from there.

A count of the cells of the grt stage's database in the west column (x < 21.1 um) by 20 um of
height, by a script outside the repository:

.. code-block:: text

   y (um)   cell area   scan flip-flops   HB4xp67   BUFx2   unit
   80       66%         391               222       196     u_rx_ingress
   100      71%         501               192       189     u_rx_ingress
   180      70%         489               183       227     u_tx_ingress
   200      35%         211               176       140     u_tx_ingress

Each ingress keeps its two entries of 706 input bits there, and the port pins of the same bits
spread over the same edge, so the chains at the pins share the bins with the registers. A fix
needs more room for the ingress registers or fewer of them at the strip end, which changes the
floorplan.

Not run on this database: the ECO stages on the routed top, finish, sign-off of the top and the
own checks. No layout picture was made of this run.
