Run 16t: the top on the engine's global-route views
===================================================

Run 16t builds the top on the current RTL from synthesis through global routing, and starts its
detailed routing, on views that the engine wrote from its own global routes (run 16,
``make engine-views-grt``). It is the first top built that way, and the first with the M7 pairs
across the engines' middles and the denser M8 (c7981f7). It was stopped in detailed routing,
because its floorplan broke the 12 um limit on the channel between the engine columns (below).
Figures are the flow's, at the slow corner (SS) in mode ``func`` unless a line says otherwise,
with 8 threads. ``signoff`` was not run on it.

Clock tree
----------

The first tree missed setup by 290 ps before repair, at the enables of the transmit ingress's
entry gates:

.. code-block:: text

   Startpoint: tx_axis_tvalid (input port clocked by clk)
   Endpoint: u_tx_ingress/g_entry[0].u_entry_gate/u_icg_split15
                      425.0  930.5 ^ input external delay
     1   16.2   29.0  147.9 1136.3 ^ wire20219/Y (BUFx16f_ASAP7_75t_R)
     2    7.1   92.2   64.0 1257.3 ^ u_tx_ingress/_3292_/Y (AND3x1_ASAP7_75t_L)
    17   36.5  123.8   85.0 1463.1 ^ clock_enable_23162_l0_0/Y (BUFx4_ASAP7_75t_L)
                            -289.9   slack (VIOLATED)

The gates sit among the entry registers at the west edge, but global placement, which runs
without timing at the top, put the AND3 with the ready register and write pointer that feed it
at x = 171 um in the strip. The enable ran from the port at the northwest corner out to them and
back, 541 ps after the port. A placement region for those registers made global placement
diverge (GPL-0307); instead ``flow/scripts/ingress_handshake.tcl`` moves the 6 cells of each
ingress that feed the gates' enables to the middle of the gated registers before legalization
(e16e381).

A scratch script grouped the register clock arrivals after that tree by their root (SS, clock
wires at M5 RC): the west gates' registers at 470 ps and the strip west gates' at 509 ps, against
a mean of 490 ps over the port registers. The west gates' delay chain gained a cell and the strip
west gates' lost one. The engine pins were reached at 238 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - After the fixes
   * - Setup before repair
     - -289.9 ps, 207 endpoints
     - -162.5 ps, 202 endpoints
   * - Setup after repair
     - -138 ps when stopped, still repairing
     - -10.5 ps, 29 endpoints at the same gates
   * - Hold after repair
     - not reached
     - +12.4 ps, 4,706 buffers

Global and detailed routing
---------------------------

Global routing converged with no overflow in 8 minutes (1,226,489 um; M4 37%, M2 35%, M3 30%,
M7 3% used). Detailed routing left 19,461 violations after its first iteration (32 minutes, 18.5
GB) and 3,793 after its second (41 minutes), and was stopped there.

The channel
-----------

Spacing the engine columns by 33 M7 pitches of 8.1 um made the channel between them 12.636 um,
over the requirement that a plain channel at the top be at most 12 um. The pitch is now 8.064 um
(126 M7 tracks), which leaves 11.448 um (7350b82); the floorplan stage puts an M7 pair 0.000 um
from the middle of all four engines there. A top from the corrected floorplan is the next pass.

Second build, on the corrected floorplan
----------------------------------------

The top was built again from synthesis at 7350b82, with the 11.448 um channel, through global
routing, and its detailed routing was started. The ingress move and the root chains were in from
the start.

.. code-block:: text

   pdn: M7 pair 0.000 um from the middle of u_engine_0 (and of u_engine_1 to u_engine_3)
   ingress handshake: u_tx_ingress, 6 cells moved to the middle of 1380 gated registers at (65.3, 169.8) um
   check: marina_csum func passed (wns -2.70 ps after placement)
       0* | ... | -175.511 | ... | 190 | u_tx_ingress/g_entry\[1\].u_entry_gate/u_icg_split33/ENA
   final | ... |   -5.225 | ... |  16 | u_tx_ingress/g_entry\[1\].u_entry_gate/u_icg_split33/ENA
   [INFO RSZ-0032] Inserted 4720 hold buffers.
   worst slack max -5.59
   worst slack min 13.77
   [INFO GRT-0018] Total wirelength: 1220255 um

Global routing again had no overflow (7 minutes). Detailed routing left 20,028 violations after
its first iteration and was stopped in its second, so that the engine's last sign-off run had the
machine. The setup left after the tree, 5.6 ps at 16 of
the transmit ingress's gate enables, is the same class as in the first build.

Not done: sign-off, the top's ECO and finish, detailed routing to its end, and a measured IR drop
on this grid.
