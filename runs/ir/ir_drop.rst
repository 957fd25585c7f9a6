Static IR drop before routing
=============================

The engine is fed at the points where the top's M7 straps land on its M6 pins over
``u_engine_0``, 336 on VDD and 315 on VSS. The top is fed at five points on the M9 strap under
each bump, with 55 bumps on a 50 um pitch and VDD and VSS alternating as a checkerboard. Each map
shows the worst drop in 2 um bins, VDD above VSS, from dark blue at 0 to red at the level's limit
(2.8 mV for the engine and 14 mV for the top, 0.4% and 2.0% of 0.7 V). White bins hold no cell
pin, which marks the macros and, at the top, the engines.

Databases
---------

Neither level was routed, so the checks ran on copies of the clock-tree databases (``4_cts``)
with the changes that sign-off needs. In the engine the 546 nets of the ``scan_en`` buffer tree
were renamed apart from their buffers, because the netlist reader refuses an instance and a net
of one name. In both levels VDD and VSS were connected to the cells added after the grid, and one
signal wire was drawn so that extraction finds a routed net. The power therefore leaves out
nearly all wire switching, and the routed design will draw more.

The engine draws 38.5 mW, of which 22.3 mW is in its five macros. Liberty already gives each
fakeram about 3.0 mW at the virus activity, and the macro estimates of 1.6 and 0.9 mW are added
on top. The top draws 206.2 mW, with 38.5 mW for each engine and 6.86 mW for each reorder bank
(5.86 mW from Liberty and 1.0 mW added).

Engine
------

::

   fail drop/VDD: 0.60714 % (at most 0.4), 4.25 mV at u_staging/g_macro[3].u_sram/delaybuf_7_clk (167.886, 47.79)
   fail drop/VSS: 0.62743 % (at most 0.4), 4.39 mV at u_staging/g_macro[1].u_sram/delaybuf_37_clk (64.314, 48.6)

The drop is local. The median pin sees 0.39 mV on VDD and 0.45 mV on VSS, and only 20 VDD and 27
VSS pins exceed 2.8 mV. All of them sit at the ends of rows beside the macros, at the mouths of
the pin channels (x near 64 and 168 um, y near 48 um). There the M1 and M2 rails stop at the
macro halo 4.85 um past the last M5 strap, and the cells at the ends include BUFx12 delay
buffers on the SRAM clocks. Feeding the whole M6 pins instead of the landings lowers the peak by
only 0.35 to 0.62 mV, so most of the drop arises below M6.

Two grid changes were tried on the same copy. An M5 VDD and VSS pair over the last 0.4 to 0.6 um
of the rows at each macro edge, with vias down to every M2 rail and up to every M6 strap, cleared
the row ends. The peak on VSS then moved to the supply pin of the context macro, which draws
3.9 mW under a single VSS landing column. Landing M7 every 8.1 um, twice as often, cleared that
too.

========================================  ====================  ====================
Engine feed and grid                      VDD                   VSS
========================================  ====================  ====================
M7 landings every 16.2 um                 0.607% (4.25 mV)      0.627% (4.39 mV)
Whole M6 pins                             0.519% (3.63 mV)      0.577% (4.04 mV)
Landings, M5 pairs at row ends            0.368% (2.57 mV)      0.411% (2.88 mV)
Landings every 8.1 um, M5 pairs           0.344% (2.41 mV)      0.312% (2.19 mV)
========================================  ====================  ====================

Top
---

::

   fail drop/VDD: 6.029 % (at most 2), 42.2 mV at u_tx_reorder/g_bank[0].u_bank/u_macro (562.604, 162.096)
   fail drop/VSS: 8.5474 % (at most 2), 59.8 mV at u_tx_reorder/g_bank[0].u_bank/u_macro (562.604, 161.712)

The worst drop is at the reorder banks in the east column, 27 to 36 um east of the last bump
column. The engines come next at 36 to 39 mV. In the top's reports each engine's current enters
at the middle of each of its M6 pin straps, so this figure also holds the M6 drop from there to
the nearest M7 landings, which the engine's own run counts as well.

Bumps in columns that alternate VDD and VSS gave 5.28% on VDD and 10.86% on VSS, because no VSS
column reaches the east and west columns, so the checkerboard was kept. A trial grid with M7 every
8.1 um and M8 and M9 straps of 2.0 um (the widest the LEF allows) every 10 um gave 3.77% on VDD
and 3.35% on VSS, still worst at the reorder banks, and 15.5 to 21.9 mV at the engines.

Flat drop
---------

The flat figure adds the top's drop at each engine's pins to the engine's own drop, per rail,
and scales the sum by 1.25 against 3% of the supply.

========================================  ====================  ====================
Grids                                     Worst VDD             Worst VSS
========================================  ====================  ====================
As built                                  7.62% (u_engine_1)    7.78% (u_engine_2)
Both trial grids                          4.35% (u_engine_1)    3.44% (u_engine_2)
========================================  ====================  ====================

``csum_engine_cts_ir.png`` and ``marina_csum_cts_ir.png`` show the grids as built, and
``csum_engine_cts_trial_ir.png`` and ``marina_csum_cts_trial_ir.png`` the trial grids.

Not checked
-----------

The routed engine and top have not been run, and every figure here is from a database without
signal wires.

Routed engine and top, runs 16 and 17t
--------------------------------------

Sign-off's IR check of run 16's routed engine and of run 17t's routed top, with the virus
activity of ``+test=virus`` and the stated macro powers, and ``make check-ir-flat`` on the two
runs (``IR_ENGINE_RUN`` and ``IR_TOP_RUN``). The top's grid has the M7 pairs over every engine's
middle and the denser M8 of c7981f7 and 7350b82.

========================================  ====================  ====================
Level                                     Worst VDD             Worst VSS
========================================  ====================  ====================
Engine, 50.2 mW                           1.740 mV (0.25%)      1.951 mV (0.28%)
Top, 279.7 mW                             13.6 mV (1.95%)       14.9 mV (2.13%)
Flat, 1.25 x                              2.566% (u_engine_1)   3.007% (u_engine_0)
========================================  ====================  ====================

The top's VSS misses its 2.0% share at ``u_engine_0``, and the flat sum misses 3% on VSS at
``u_engine_0`` (3.007%) and ``u_engine_1`` (3.000%). ``csum_engine_ir.png`` and
``marina_csum_ir.png`` are the maps of these two runs, at 0 to 2.8 mV and 0 to 14 mV, VDD above
VSS. Run 17t's top was finished from a routing with 59 router markers (run17t_top.rst).

Routed top, run 18t
-------------------

Run 18t laid the M7 pairs every 4.032 um instead of 8.064 um, and kept the rows 4.32 um from each
engine's pin edge with the engine's own halo (run18t_top.rst). Sign-off's IR check of its routed
top (run 18b, 279.9 mW) and ``make check-ir-flat`` with run 16's engine read:

========================================  ====================  ==========================
Level                                     Worst VDD             Worst VSS
========================================  ====================  ==========================
Top, 279.9 mW                             11.5 mV (1.64%)       461 mV (65.9%)
Top, at the engines' pins                 11.5 mV (1.64%)       13.5 mV (1.93%)
Flat, 1.25 x                              2.360% (u_engine_1)   2.762% (u_engine_0)
========================================  ====================  ==========================

At the engines the denser M7 took the top's VSS drop from 14.9 to 13.5 mV, and the flat sum
passes. The 461 mV sit at ``u_crossbar/_6166_`` (140.454, 117.18 um), on the first row beside
``u_engine_3``'s pin halo: the engine's halo also ends the core grid's M5 straps, whose VSS
pieces begin at y = 117.697 um, above that row's VSS rail at y = 117.18 um, so the rail reaches
a strap only along M1 and M2. ``marina_csum_ir.png`` is now the map of run 18t, at 0 to 14 mV.

Routed top, run 19t
-------------------

Run 19t drops the engines' halos before the grid is built, so the core grid's M5 straps run to
the engines' edges and cross the first row's rails there (run19t_top.rst). Sign-off's IR check of
its routed top (run 19c, 280.5 mW) and ``make check-ir-flat`` with the engine's sign-off run 19e
read:

========================================  ====================  ==========================
Level                                     Worst VDD             Worst VSS
========================================  ====================  ==========================
Top, 280.5 mW                             11.5 mV (1.64%)       13.5 mV (1.93%)
Engine (run 19e)                          1.740 mV              1.951 mV
Flat, 1.25 x                              2.359% (u_engine_1)   2.764% (u_engine_0)
========================================  ====================  ==========================

The top passes its 2.0% share on both rails and the flat sum passes 3%. The worst drops are
again at the engines' pins. ``marina_csum_ir.png`` is now the map of run 19t, at 0 to 14 mV, and
``csum_engine_ir.png`` is unchanged.

Release run 22
--------------

The release top (run 22), on the same grid, read in its sign-off and ``check-ir-flat``:

========================================  ====================  ==========================
Level                                     Worst VDD             Worst VSS
========================================  ====================  ==========================
Top, 280.9 mW                             11.5 mV (1.64%)       13.5 mV (1.93%)
Engine                                    1.740 mV              1.951 mV
Flat, 1.25 x                              2.359% (u_engine_1)   2.764% (u_engine_0)
========================================  ====================  ==========================

``marina_csum_ir.png`` is now the map of run 22, at 0 to 14 mV.
