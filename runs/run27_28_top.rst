Runs 27 and 28: placement regions for the stores, and the strip's west end cleared
==================================================================================

Runs 27 and 28 keep run 26's netlist (commit a116c7f's RTL, two store entries) and change only
the floorplan's placement regions, to bring global routing's overflow down.

Run 27: the east engines' stores over their pins
------------------------------------------------

A first try gave every engine's store a region over its own input pins, in the half of the strip
on its side. The west engines' boxes overlapped the unit regions at the strip's west end, and
global placement stopped on divergence at iteration 690, as the spine stage's box overflowed:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
   relative to minimum,and the HPWL has significantly worsened.

Run 27 then kept regions for engines 2 and 3 only. Global placement went back to its snapshot at
an overflow of 0.248, legalization moved no cell more than 116.5 um, with 1.32 m of wire, and
repair closed placement at +5.1 ps. After the tree, setup read -6.7 ps and hold +14.7 ps on the
flow's estimate, with 3,109 hold buffers.

The east stores moved east of the channel, but global routing got worse:

.. list-table::
   :header-rows: 1

   * - After 5 extra rounds
     - Run 26
     - Run 27
   * - Horizontal overflow
     - 36,630
     - 53,372
   * - Vertical overflow
     - 38,141
     - 55,986
   * - x = 120 to 200 um
     - 52,833
     - 64,601
   * - Over ``u_engine_1``
     - 46,424
     - 72,569

Counting the nets of run 27's clock-tree database whose pins lie on both sides of a vertical cut
showed where the strip runs out of tracks:

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - 60
     - 100
     - 140
     - 180
     - 220
     - 260
     - 300
     - 340
     - 380
   * - Nets across
     - 1,914
     - 2,493
     - 3,042
     - 2,891
     - 2,797
     - 2,539
     - 2,265
     - 1,675
     - 1,015

The strip offers about 2,900 horizontal tracks after the router's reserves, and M2 serves the
cells' own pins first. Beside the two spines (1,276 wires) the excess comes from the west
engines' stores: the dispatch and the AXI4-Lite slave held x = 66 to 161 um of the strip's
middle band, so the stores stood at x = 165 to 280 um, east of most of their engines' pins
(27 to 210 um), and every entry's output ran back west to its pin.

Run 28: the strip's west end cleared
------------------------------------

Run 28 moves the dispatch into the middle of the west column, between the two ingress ports
whose heads and grants it serves, and the AXI4-Lite slave into the strip east of the west
engines' input pins (x = 236 to 286 um), beside their seed pins. Only the crossbar's port stages
stay at the strip's west end. With store regions at all four engines, global placement diverged
again near iteration 690, and a copy at a target density of 0.70 diverged the same way. With the
west stores free it went back to its snapshot at an overflow of 0.250 (a copy of the stage),
as in run 27. Run 28 uses that setting.

Legalization then moved no cell more than 117.2 um, with 1.19 m of wire (run 27: 1.32 m).
Repair closed placement from -142.4 ps (``u_tx_ingress/ready_q``) to +1.7 ps, and both modes'
placement checks passed. After the tree, setup read +5.1 ps and hold +14.7 ps on the flow's
estimate, with 4,237 hold buffers. The west engines' stores now stand over their own pins, from
x = 65 to 225 um (picture below).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Overflow in the congestion report
     - Run 27, 5 rounds
     - Run 28, 5 rounds
     - Run 28, 10 rounds
     - Run 28, 15 rounds
   * - Tiles listed
     - 20,000 (limit)
     - 310
     - 131
     - 96
   * - Horizontal
     - 53,372
     - 22,870
     - 813
     - 281
   * - Vertical
     - 55,986
     - 11
     - 7,450
     - 1,056
   * - On clock trunk nets (``clock_trunk_strip_2_out`` at 5 rounds)
     - (in the above)
     - 22,643 in 125 tiles
     - 8,176
     - 1,237
   * - On every other net
     - (in the above)
     - 238
     - 87
     - 100

From 10 rounds on almost only the trunk is left. Its east branch runs along the strip's middle from the
divider's tap to the east tap at x = 414.5 um, under the rule of three times the width on M6
and M7 and twice the spacing. Each tile that it cannot have reads a usage of 200 against a
capacity of 17 to 19:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:clock_trunk_strip_2_out
       comment: capacity:19 usage:200 overflow:181
       bbox = (354.5400, 141.9300) - (355.1100, 142.5000) on Layer -

The same net read a usage of 200 in 12 tiles in run 26 and in 97 tiles in run 27, as the east
stores moved into the strip's middle beside it. In release 1.0 the strip east of the channel
held almost no cells. Global routing was still running its extra rounds when this record was
written, and its end is not recorded here.

.. image:: run28_placed.png

Next
----

The trunk's branch must keep its tracks through the east stores: either a band along the strip's
middle that the store regions and the placer leave free, or the trunk's strip wires laid before
global routing, as the plan's fixed trunk describes. The stores' other nets route.
