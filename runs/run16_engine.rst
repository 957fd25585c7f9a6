Run 16: the engine with run 15's causes fixed, routed to zero
==============================================================

Run 16 rebuilds the engine from synthesis with the fixes that run 15 and its trials pointed to
(commit 4c4bbac) and two more from run 15's reports (ceb062a): the input register takes every
cycle without a clock gate, and the M5 straps stand 2.7 um apart. The stages from synthesis to
global routing ran at ceb062a, detailed routing and finish at 5eb9775, and ``signoff run`` in
full at c7981f7 (the top's grid commit, which changed the engine's power sources). Figures are at
the slow corner (SS, 0.63 V, 100 C) unless a line says otherwise. The engine used 8 threads,
beside the top on 8 and trials on 1 to 4.

Causes and fixes
----------------

* Setup. Run 15 missed by 70.6 ps from ``in_valid`` to the enables of the input register's
  clock-gate clones, whose clock arrives before the port's data can. The 664 registers are read
  only with ``beat_valid``, so they now take every cycle with no enable.
* IR. Run 15's worst drop (0.47%) sat on an M1 rail halfway between two via stacks 5.4 um apart
  under a large clock buffer. The M5 pitch is now 2.7 um.
* Routing. The tree's top nets carried double width in run 15 and kept 23 markers, 4 of them
  opens. The rule is now double spacing only.
* Hold. Chains ordered by clock-gate group, staging macros paired with their data bits, the
  enable trees and the flop merge fix are in from the trials (runs/trial15_engine_scan_order.rst,
  runs/trial15_engine_channels.rst).

Flow lines
----------

.. code-block:: text

   clock gate split: 80 gates, 590 clones, at most 16 flops within 30 um each
   scan stitch: 9302 flops in 4 chains, 669 links between clock nets, 9302 ties removed
   [INFO RSZ-0032] Inserted 2619 hold buffers.
   worst slack max 0.35
   [INFO GRT-0018] Total wirelength: 599111 um
   [INFO RSZ-0032] Inserted 335 hold buffers.
   [INFO FLW-0009] Clock clk slack 2.792
   detail_route: 79.8 min, 0 violations left

Detailed routing took seven iterations: 19,306 violations after the first (27 minutes, 21 GB),
then 2,886, 1,790, 27, 1, 1 and 0. Global routing had no overflow and took 8 minutes.

Sign-off
--------

``signoff run signoff/csum_engine.toml -j 6`` took 39 minutes. Every check passed except these:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst clock_enable_17419_l0_1/A 0.3326 ns (at most 0.32)
   fail registers: 1 of 9375 registers' next states differ from the RTL: u_result.res_data[62]
   fail cell_area_um2: 7859.7, recorded as 8527.1 (within 171)

The slew misses are at the far end of two enable trees' first wires. ``rtl`` found
``u_result.open_held[62]`` without a partner: it only ever loads 1, and synthesis replaced it
with the constant. It is now listed under ``[[retimed]]`` with that reason. ``record`` failed
because runs/signoff.csv held run 15's figures; it now holds run 16's. Eight rows of
signoff/pending named run 15 misses that this run no longer has, and were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Setup slack, SS
     - -70.6 ps (103 endpoints)
     - +7.2 ps
   * - Hold slack, FF
     - +4.7 ps
     - +5.9 ps
   * - Hold buffers, tree and global routing
     - 8,519 and 479
     - 2,619 and 335
   * - Global routing wire
     - 778,609 um
     - 599,111 um
   * - Router markers left
     - 23, 4 open nets
     - 0
   * - Deck markers (63 of 312 windows)
     - 6
     - 0
   * - IR drop at the virus current
     - 0.47%
     - 0.28%
   * - Clock slew at TT, worst
     - 68.0 ps
     - 51.2 ps
   * - Clock skew, port skew
     - not compared
     - 68.4 ps, 43.5 ps
   * - Pins over the slew limit, SS
     - 112
     - 4
   * - Power at the virus load
     - 50.2 mW
     - 50.2 mW
   * - Die area
     - 28,571 um2
     - 28,466 um2

ECO stage
---------

The 4 slew pins were then repaired by the new ECO stage on the routed database (``make
engine-eco``, c3d7a71), which read the same pins as sign-off and made their two drivers SLVT:

.. code-block:: text

   eco: before, 4 pins over their slew limit
   eco: u_context/_5616_ AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL, for clock_enable_17419_l0_1/A at 332.6 ps
   eco: u_context/_5618_ AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL, for clock_enable_17421_l0_1/A at 329.6 ps
   eco: after, 2 cells swapped, 0 pins over their slew limit

The first version wrote its database after extraction, which kept the RC network (143 MB against
108). Its GDS lacked 7 M2 wires of the database, and that sign-off run (16e) failed ``lvs`` and
was stopped. The stage now writes the swaps and makes them on a fresh read of the routed
database. With it, finish and the views were run again and ``signoff run -j 4`` in full (16f):
``electrical`` then failed only on the pending row for the 4 pins, which was removed, and every
other check passed, ``lvs``, ``slack``, ``rtl``, ``drc``, ``ir`` and ``gatesim`` among them.

A second full run with that row removed (16g, ``signoff run -j 4``, 51 minutes, on the scripts
of c3d7a71 and the configuration of 5dda8f9) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1647 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS csum_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done: the deck ran on 63 of the 312 windows, as every sign-off run does.
