Run 22: release 1.0, make signoff from a clean checkout
========================================================

Run 22 is ``make signoff`` in a fresh clone of commit c72d9b9, with ``build/`` linked to an empty
folder, 12 threads (the Makefile's default) and the engine's sign-off at four jobs beside the
top's flow. Its flow inputs are those of commit 6ef44a0, on which run 21 was started; run 21's
saved stages were lost with its build machine. It started at 05:02 UTC on 2026-12-29 on a new
build machine of the same kind (15 cores, 47 GB), which ran each step about 1.8 times as fast as
the one before.

Engine
------

The engine rebuilt to run 16's figures again: 47,403 logic cells, 507,763 um of wire, 0 router
violations after 30.5 minutes of detailed routing, the same two SLVT swaps in its ECO, IR and
power as before (50.24 mW). Its sign-off ran beside the top's global routing and routing:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1787 s
   PASS  mutants      2 of 2 items passed, 1839 s
   SIGNOFF PASS csum_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

The top's global routing ECO read the same figures as run 21 (setup +2.5 ps at SS, hold +7.8 ps at
FF, 7,699 cells added in 18.5 minutes), and its detailed routing followed run 21 exactly: 35,720
markers after the first iteration and 17 after the sixteenth, in 107.3 minutes. The late
iterations ran 2 to 7 minutes each on one thread, with about 20 to 45 markers left in one region.

The routed ECO timed the routed top, repaired it and routed the changed nets and those of the 17
markers again:

.. code-block:: text

   eco: 5_route_routed.odb setup at slow in mode func, worst -26.3 ps, 25 endpoints failing, 16 pins over their slew limit
   eco: 5_route_routed.odb hold at fast in mode shift, worst -0.3 ps, 1 endpoints failing
   eco: setup at SS in mode func after 135 swaps, worst 6.6 ps, 0 endpoints failing
   eco: 1 hold endpoints under 2 ps, 1 BUFx2_ASAP7_75t_R cells in front of 1 of them, 0 left short
   eco: 11 engine inputs over 200 ps at SS buffered beside their pins
   eco: 15 nets of the routing stage's markers routed again
   eco: detailed routing left 0 violations, 44.9 min
   eco: 5_route.odb setup at slow in mode func, worst 1.6 ps, 0 endpoints failing, 2 pins over their slew limit
   eco: 5_route.odb hold at fast in mode func, worst 4.4 ps, 0 endpoints failing
   eco: 5_route.odb hold at fast in mode shift, worst 3.8 ps, 0 endpoints failing

The last ECO stage found no router marker and buffered the two scan-enable wires still over their
slew limit, as in run 20t, and routed to zero again:

.. code-block:: text

   eco: 0 router markers in 5_4_eco_drc.rpt
   eco: 2 pins over their slew limit at SS in mode func: eco_engine_pin28286/A, eco_engine_pin28216/A
   eco: detailed routing left 0 violations, 20.8 min
   eco: 5_route.odb setup at slow in mode func, worst 2.6 ps, 0 endpoints failing, 0 pins over their slew limit
   eco: 5_route.odb hold at fast in mode func, worst 4.4 ps, 0 endpoints failing
   eco: 5_route.odb hold at fast in mode shift, worst 3.5 ps, 0 endpoints failing

Sign-off
--------

The top's sign-off ran on the final database:

.. code-block:: text

   SIGNOFF PASS marina_csum: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures: setup +2.584 ps at SS, hold +4.4 ps (func) and +3.5 ps (shift) at FF, setup +141.5 ps
at TT; IR drop 1.6383% on VDD and 1.9326% on VSS (13.5 mV, at u_engine_0); 280.93 mW; 1,132,533 um
of wire; 56,295 placed cells at the top; a die of 162,400 um2; clock slew 26.8 ps at TT; port skew
28.6 ps (clk) and 5.7 ps (clk_lite) at SS; mutants 96.7% (29 of 30) and control 95% (19 of 20);
coverage 100 of 100. The DRC deck took 1,692 s.

Own checks
----------

.. code-block:: text

   check-flat-timing   PASS  setup func SS +1.4, FF +169.1; hold func SS +15.4, FF +5.8;
                             hold shift SS +15.3, FF +5.8 ps
   check-clock-tree    PASS  clk 480.1 ps insertion, 87.4 ps skew; clk_lite 477.8 / 11.9 ps;
                             trunk 225.3 ps (236.6 derated) at u_engine_1; engine tree 224.2 ps
   check-clock-slew    PASS  nothing to check (the SDC sets no clock-path slew limit)
   check-final-cells   PASS  SLVT 3.87% of the top's 56,295 cells, 2.89% with the engines
   check-scan-shift    PASS  engine 4 chains, top 20 chains
   check-xprop         PASS  12 outputs, 400 cycles
   check-ir-flat       PASS  worst 2.764% (VSS, u_engine_0), 2.359% (VDD, u_engine_1)
   handoff-check       FAIL  LEF, GDS and SDC pass; inputs pass but one hold check at SS
                             (u_engine_3/in_data[293], 10.2 ps); output arcs 4.7 to 35.7 ps
                             optimistic in setup, up to 21.7 ps in hold; 88 (SS) and 9 (FF)
                             output checks over 10 ps, least flat slack among them 92.5 ps

Every bad input of the own checks was refused. ``make handoff`` wrote the views and their manifest.
``make signoff`` ended with exit status 1, on handoff-check alone.

Release decision
----------------

Since one own check fails, ``signoff run --release`` was not run. Release 1.0 is commit c72d9b9
with the views of this run, released with the handoff-check miss listed, not signed off. The run
took 5 hours 28 minutes, 05:02:19 to 10:30:37 UTC. The study of the output arcs is in
trial22_output_arcs.rst.
