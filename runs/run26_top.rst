Run 26: the top with two store entries, to global routing
=========================================================

Run 26 is the top on commit a116c7f: the store in front of each engine is back at two entries,
with the unit regions of run 25 and the clock trunk's split loads (commit dc05550). The engine is
run 25's build, unchanged.

Store size and the size check
-----------------------------

Sign-off's ``size`` check on run 25's synthesis, with four entries at each engine, read:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 25 s
           fail cells: 64168 cells (at most 54000), buffers and ties aside; 36000 planned

Three entries would add about 6,850 cells to the 50,469 of two, so only two fit. With two,
synthesis gives 50,744 cells with buffers and ties (``synth_cells``) and the check passes. The
bench's sweep of ``+test=small`` then reads:

.. list-table::
   :header-rows: 1

   * - Frame (bytes)
     - 64
     - 65
     - 74
     - 75
     - 79
     - 80
     - 97
     - 129
     - 133
     - 140
   * - Four entries (run 25's RTL)
     - 1.051
     - 0.971
     - 0.959
     - 0.994
     - 1.024
     - 1.036
     - 1.086
     - 1.030
     - 1.067
     - 1.111
   * - Two entries (run 26's RTL)
     - 1.051
     - 0.946
     - 0.953
     - 0.949
     - 1.003
     - 1.007
     - 1.123
     - 0.972
     - 0.986
     - 1.044

Every other bench run passes on run 26's RTL. The misses stay on the pending list.

Placement
---------

Global placement diverged with the stock step bound (``MAX_PLACE_STEP_COEF`` 1.05): the overflow
fell to 0.46 by iteration 240, then the wire length rose from 1.35 m to 21 m by iteration 480
and the overflow stayed between 0.8 and 0.96 up to iteration 2,640, where the run was stopped.
A copy run at 1.00 diverged the same way near iteration 2,000. At 1.02 the placer reached an
overflow of 0.25 by iteration 800, saw the wire length jump again in the ingress regions, and
went back to its snapshot:

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  789 overflow: 0.180 HPWL: 1247134378

Legalization then moved no cell more than 84.6 um, with 1.38 m of wire (run 25: 1.93 m). Timing
repair went from -228.4 ps (``u_tx_ingress/ready_q``) to +0.4 ps, and the placement check passed.
After scan stitching the flow's check read -52.4 ps.

Clock tree
----------

The trunk script held the two nets from the divider's toggle register to the clock mux and split
two loads off them. Hold repair after the tree put 2,869 buffers in, and left setup at -11.9 ps
and hold at +14.7 ps on the flow's estimate, with ``clk_lite`` no longer delayed (run 25: 14 hold
buffers on that path and -363.5 ps).

Global routing
--------------

Global routing did not converge. The congestion report after 5 extra rounds listed 20,000 tiles,
its limit, with H 36,630 and V 38,141 of overflow. Summed by position:

.. list-table::
   :header-rows: 1

   * - Band
     - Horizontal
     - Vertical
   * - Over ``u_engine_1`` (y below 112.9 um)
     - 21,817
     - 24,607
   * - Strip
     - 9,640
     - 7,440
   * - Over ``u_engine_0`` (y above 172.9 um)
     - 5,173
     - 6,094

Almost all of it lies between x = 120 and 240 um, with the worst rows at y = 88 to 112 um, the
engine pin edge and the band under it. The placement picture shows why: the four stores packed at
the placer's target density between x = 165 and 350 um, pulled toward the spines' west end, beside
the dispatch and the AXI4-Lite slave, while the strip east of 350 um stayed almost empty, although
half of the stores feed engines 2 and 3 there. The run was stopped after 5 rounds.

.. image:: run26_placed.png

Fix
---

Runs 27 and 28 give the stores placement regions over their engines' input pins and clear the
strip's west end (runs/run27_28_top.rst).
