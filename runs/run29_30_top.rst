Runs 29 and 30: the clock trunk's wide rule in global routing
=============================================================

Run 29 rebuilds both levels from an empty build at commit e838ddc, on a new build machine: the
engine (8 threads) from synthesis to its abstract, and the top (6 threads) from synthesis to
global routing. The top keeps run 28's floorplan (commit a116c7f's RTL, two store entries, the
dispatch in the west column, the AXI4-Lite slave east of the west engines' input pins, store
regions for the east engines) and adds one change: the east stores' boxes stop 2 um short of
the strip's middle on each side (``TOP_TRUNK_BAND = 4``), so that the clock trunk's east branch,
which routes on M6 only and takes two tracks under its wide rule, keeps a band of its own.

A first try also put a placement blockage over the band. Global placement stopped at once: the
placer counted the blockage's 786 um2 as fixed area in every placement region, and the
dispatch's box read 2,326% utilization.

.. code-block:: text

   [INFO GPL-0014] Region name: dispatch_units.
   [ERROR GPL-0301] Utilization 2325.932 % exceeds 100%.

The run kept the boxes' gap alone.

Engine
------

The engine's detailed routing ended with 0 violations and 0 antenna violations, and its
abstract was written. ``signoff run`` in full on it read SIGNOFF OPEN: 24 checks pass (setup
+7.2 ps at SS, hold +5.9 ps at FF, 50.244 mW, drc, lvs, routing, ir, clocks, equiv among them),
and bench, coverage, mutants, gatesim and record are open only through the listed miss of
``+test=small`` (spread contexts, 0.946 of the bound at 65 bytes). These are run 26's engine
figures to the last digit, so the rebuild on a new machine reproduced the engine.

Placement and clock tree of the top
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run 28
     - Run 29
   * - Global placement
     - back to its snapshot at an overflow of 0.250
     - back to its snapshot at iteration 727, overflow 0.243
   * - Wire after legalization
     - 1.19 m
     - 1.28 m
   * - Largest move in legalization
     - 117.2 um
     - 117.0 um
   * - Setup after placement repair (flow)
     - +1.7 ps
     - +2.0 ps
   * - Setup and hold after the tree (flow)
     - +5.1 ps, +14.7 ps
     - -5.1 ps, +14.5 ps
   * - Hold buffers from the tree's repair
     - 4,237
     - 4,634

The picture shows the band free of cells east of the channel, where the two east stores stop
short of each other.

.. image:: run29_placed.png

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Overflow in the congestion report
     - Run 28, 5 rounds
     - Run 29, 5 rounds
     - Run 29, 10 rounds
     - Run 29, 15 rounds
     - Run 29, 20 rounds
   * - Tiles listed
     - 310
     - 242
     - 184
     - 180
     - 195
   * - Horizontal
     - 22,870
     - 408
     - 308
     - 277
     - 289
   * - Vertical
     - 11
     - 2,128
     - 1,269
     - 2,117
     - 4,047
   * - On clock trunk nets
     - 22,643 in 125 tiles
     - 2,119 in 12 tiles
     - 897 in 5 tiles
     - 2,117 in 12 tiles
     - 3,874 in 22 tiles
   * - On every other net
     - 238
     - 417
     - 680
     - 277
     - 462

The band worked for the east branch: from 5 rounds on no tile on it overflows. What is left on
the trunk lies on vertical edges beside its repeaters in the strip's west half and beside the
AXI4-Lite slave, each reading a usage of 200 against a capacity of 19 to 25, on
``clock_trunk_column_1_out``, ``clock_trunk_strip_2_out``, ``clock_trunk_lite_port_out`` and
``clock_trunk_lite_strip_1_out``. Their pins stand on different rows: legalization moved the
repeaters of one run to 142.695, 143.235 and 143.505 um along the strip's middle, and to 123.795
and 124.065 um along ``clk_lite``'s run, so each wide-rule net has to step one tile north or south,
on M7 since the trunk routes on M6 and M7 only, and among the spines' and the slave's wires no
two M7 tracks are free there:

.. code-block:: text

   clock_trunk_column_1_out: clock_trunk_column_1/Y at (2.986, 142.695),
                             clock_trunk_strip_1/A at (141.839, 143.235)
   violation type: Vertical congestion
       srcs: net:clock_trunk_column_1_out ...
       comment: capacity:23 usage:201 overflow:178
       bbox = (139.6500, 150.4800) - ...

The trunk's overflow stopped falling after 10 rounds and rose to 22 tiles at 20, while the other
nets stayed between 277 and 680. The run was stopped in round 23.

Run 30: the trunk's repeaters held on their rows
------------------------------------------------

Run 30 (commit cd93982) restarts from run 29's placement. ``clock_trunk.tcl`` now puts each of
the trunk's 12 repeaters on the row nearest the point that its run gives it, on the site grid,
and makes it FIRM, so that a run's pins share a row (all of the strip's at 142.83 um, all of
``clk_lite``'s at 123.93 um). After the tree, setup read -4.6 ps and hold +14.5 ps on the flow's
estimate, with 4,649 hold buffers.

.. list-table::
   :header-rows: 1

   * - Run 30
     - 5 rounds
     - 10 rounds
     - 15 rounds
   * - Tiles listed
     - 264
     - 168
     - 187
   * - Horizontal
     - 1,145
     - 285
     - 277
   * - Vertical
     - 5,124
     - 1,070
     - 5,452
   * - Trunk tiles at a usage of 200
     - 33
     - 6
     - 31

Holding the rows did not cure it. With its pins on one row, the trunk's nets still left their
row and wandered north and south, up to 30 um from the strip's middle
(``clock_trunk_strip_1_out`` at y = 113 to 135 um), and each tile that they could not have read
200. The count rose and fell from round to round and did not settle, as in run 29, while the
other nets stayed at 275 to 416. The run was stopped in round 18.

The trunk's rule is the cause
-----------------------------

A copy of run 30's clock-tree database was routed globally by hand (``global_route``, the top's
layer adjustments and layers, 15 extra rounds) with every wide-rule net set to the default rule.
The rest is run 30's design:

.. list-table::
   :header-rows: 1

   * - Default rule on the trunk
     - 5 rounds
     - 10 rounds
     - 15 rounds
     - End
   * - Tiles listed
     - 191
     - 154
     - 124
     - 127
   * - Overflow in the report
     - 352 (3 on the trunk)
     - 277 (6)
     - 233 (2)
     - 229 (2), at most 4 in a tile

A second copy with 30 rounds ended at 270 in 146 tiles (3 on the trunk), and on its global
routes at SS the engines' clock pins read an arrival of 377.4 to 378.1 ps from the flow SDC's
clock (arrival as OpenSTA reports it, source latency not separated; not compared with release
1.0's 225.3 ps method).

The overflow falls every round, and what is left lies in the strip's west end, x = 60 to 80 um,
y = 100 to 180 um, where the spine stage sits. The router's layer table at the end reads 3,599
of overflow, 2,952 of it on M7 (at most 5 on a vertical edge), which the congestion report does
not list; its place was not read.

The wide rule asks for two adjacent free tracks on M6 or M7 in every tile of the trunk's path, and
the router's penalty for a tile without them (a usage of 200) does not move the other nets out of
the way: it moves the trunk. The next run must either give the trunk tracks that no other net can
take, by laying its strip wires before global routing as the plan's fixed trunk describes, or
route it at the default rule and measure what that costs the trunk's delay to the engines
(225.3 ps in release 1.0, against 240 ps). Neither has been tried.
