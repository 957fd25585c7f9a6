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
