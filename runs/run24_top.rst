Run 24: the top on the repaired RTL, placed with unit regions
=============================================================

Run 24 rebuilds the top from synthesis on commit 75f7f6f's RTL and 1f09f1f's flow, with the
engine of this build (run 16's figures, unchanged RTL). It used 12 threads. The engine's full
sign-off on 75f7f6f passed every check (29 passed; frozen, antenna, rebuilt, levels and faults
not applicable): setup +7.2 ps at SS, hold +5.9 ps at FF, 50.243 mW, and the bench's figures as
recorded.

Logic depth of the grant
------------------------

Run 23's worst paths ran from one ingress's head registers through the dispatch's grants of
both ports to the other ingress's credit registers. Timed on the synthesized netlist without
wires (``report_checks`` on ``1_synth.odb``), that path already missed by 18 ps:

.. code-block:: text

   Startpoint: u_tx_ingress/read_pointer_q$_SDFFE_PN0P_
   Endpoint: u_rx_ingress/allocate_q[7]$_SDFFE_PN0P_
     262.8  u_tx_ingress (8 levels to the head flags)
     645.9  u_dispatch (10 levels to the grant)
     915.1  u_rx_ingress (8 levels after the grant)
     -18.4  slack (VIOLATED)

Each unit is synthesized apart, so the grant came into the ingress as if at the clock edge and
was placed deep in its next-state logic. Commit 75f7f6f prepares the ingress's next state for
both values of the grant and picks one in ``csum_late_select``, a multiplexer kept as its own
module, and keeps the head's owner flag, reorder words and credit room in registers. The same
path then arrives at 764 ps with 140 ps of slack (four levels in the ingress, 14 in the
dispatch, four after the grant). The bench's figures are unchanged and the function checks
pass (bench, coverage, mutants 3 of 3 items).

Placement
---------

Global placement at the top is not timing driven (the timing-driven pass crashes there), so the
units that the grant joins were held by inclusive regions that guide global placement only and
are dropped before legalization (``flow/scripts/unit_regions.tcl``). Three placements on the
new RTL:

.. list-table::
   :header-rows: 1

   * - Placement
     - Regions
     - Routability pass
     - Wire after legalization
     - Repair starts at
     - After repair
   * - 24a
     - dispatch, AXI4-Lite slave
     - on
     - not reached
     - -1,597.5 ps after resizing
     - stopped
   * - 24b
     - and both ingress ports in the west column
     - on
     - 1.67 m
     - -509.6 ps
     - -59.8 ps, TNS -316 ps
   * - 24
     - as 24b
     - off
     - 1.40 m
     - -189.0 ps
     - +0.3 ps (flow's repair), -4.4 ps at the check

In 24a the ingress ports followed the crossbar's registers along the strip (10% to 90% of their
cells between x = 5 and 546 um), so the grant crossed the strip twice. In 24b the routability
pass read 72% of the routing tiles as overflowed, inflated the cells until the strip could not
hold them, and stopped at an overflow of 0.167: after resizing 5,072 cells stood over the
engines, legalization moved cells up to 113 um and took 26 minutes. Run 24 turned the pass off;
legalization took 4 minutes and moved no cell more than 71 um. The same placement at 3 and 12
threads gave the same wire length and the same starting slack.

The placement check (``3_check_func``, the flow's constraints, estimated parasitics) reads
-4.4 ps, TNS -9.6 ps, on the seed data from the AXI4-Lite slave to ``u_engine_2``, the engine
farthest from it; mode shift passes.

.. image:: run24_placed.png

Clock tree and global routing
-----------------------------

Scan stitching put 13,485 flip-flops in the top's four chains, and the clock gate split made 547
clones of 32 gates. After the clock tree and its repair, setup read +5.8 ps and hold +10.1 ps
(1,862 hold buffers). Global routing then overflowed everywhere in the strip's west half:

.. code-block:: text

   overflow  H 39,372  V 26,301  total 65,673
   hot tiles  x = 100 to 250 um, y = 80 to 120 and 160 to 200 um

The crossbar's two port stages (``cross_q`` and ``spine_q``, 2,552 flip-flops) had been left free
and stood 120 to 250 um into the strip. Each ingress's head data therefore ran east along the
strip to them, beside both spines coming back west, so about 2,552 wires more crossed the same
columns as the spines, against a horizontal capacity of about 2,700 tracks across the strip. The
run was stopped in global routing.

The fix is a fourth unit region: the port stages go into a 45 um box at the strip's west end,
beside the dispatch, so that the head data turns into the strip once and the spines start at
the west end (``TOP_UNIT_REGIONS`` in ``flow/marina_csum/config.mk``). Each region now takes
cell patterns and skips cells that are already in a group. It was not run on this RTL: the next
run places the RTL with the deeper engine stores.
