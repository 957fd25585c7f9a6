Trial 16: the top's power grid on run 14's routed top
=====================================================

Run 14 read 2.24% of static drop on VSS at ``u_engine_0`` and 2.11% on VDD at ``u_engine_2``,
against the top's 2.0% share. This trial rebuilt the top's grid on a copy of run 14's
``6_final.odb`` for each variant and solved it with OpenROAD's own grid analysis (psm), not with
``signoff``. The load was the same for every row: 46.1 mW on each engine over its M6 pins (run
14's engine), the top cells' Liberty power at TT at an activity of 0.2 (38.6 mW), and 5.86 mW on
each reorder bank plus the 1.0 mW that the requirements give it. M8 and M9 took 0.01 ohm a
square. The sources were the M9 points of signoff/marina_csum.toml. Three threads.

Calibration and cause
---------------------

The rebuilt run 14 grid read 2.28% on VSS and 2.17% on VDD at the same two points as sign-off.
Making one layer ideal at a time showed where the drop goes (shares overlap):

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - VSS fall (points)
     - VDD fall (points)
   * - M9
     - 0.80
     - 0.83
   * - M8
     - 1.12
     - 0.95
   * - M7
     - 0.68
     - 0.72
   * - V6 (M6 to M7)
     - 0.30
     - 0.30
   * - M6, with the engines' pin straps
     - 1.29
     - 0.90

Each engine's current enters its pins at their middle in this analysis, as in sign-off. The engine
columns stood 266.292 um apart, 1.008 um out of phase with the 8.1 um M7 pitch, so the nearest
strap of the rail lay 1.0 to 1.3 um from that point at both worst spots.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - VSS
     - VDD
   * - base
     - run 14's grid
     - 2.28%
     - 2.17%
   * - A
     - M8 1.6 um at 1.0 um spacing, 5.2 um pitch; M9 1.5 um at 1.0, 5.0 um pitch
     - 2.06%
     - 1.86%
   * - B
     - M7 pairs at 0.096 um spacing, pitch and offset that put a pair across every engine's middle
     - 1.86%
     - 1.92%
   * - D
     - B and A's M8, M9 kept
     - 1.86%
     - 1.86%
   * - C, at 50 mW an engine
     - A and B
     - 1.92%
     - 2.05%

D was taken (c7981f7), with the pair placed by floorplan instead of an off-grid pitch: the engine
columns stand 33 M7 pitches apart, with an M7 pitch of 8.064 um since 7350b82. From B on, the worst
VSS spot moved to the reorder bank ``u_tx_reorder/g_bank[0]`` at the east edge.

Not checked: the deck on the new grid, the real M7 routing cost, why ``u_engine_1`` got 1 mV worse
on VDD with the pairs, and the figure at the current engine's power (50.2 mW). A layer map of the
worst spot could not be drawn: ``gui::dump_heatmap`` fails without a display (GUI-0072), and
psm's voltage file lists cell pins only.
