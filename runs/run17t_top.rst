Run 17t: the top with the timing ECO on its global routes
=========================================================

Run 17t takes run 16t's second build (synthesis, placement and clock tree at 7350b82, on the
engine's global-route views) through a new timing ECO on its global routes, a full detailed
routing run, finish and a sign-off run without the DRC deck. The flow is at commit 1fd6aa0, with
12 threads for global and detailed routing. Detailed routing stalled at 59 markers and was stopped
after its sixteenth iteration, so finish ran by hand on the last saved iteration, outside the
Makefile's stages. The figures below are therefore those of a routed top with known router
markers, not of a completed flow.

Global routes
-------------

Timed one corner a session on the engine's views, as sign-off times, the global routes read:

.. code-block:: text

   eco: setup at SS in mode func before, worst -43.3 ps, 57 endpoints failing
   eco: hold at FF in mode func, worst -10.4 ps, 77 endpoints failing
   eco: hold at FF in mode shift, worst -54.8 ps, 89 endpoints failing

The hold misses sit at port registers. The input budgets count from the mean register clock
arrival, and the transmit and receive entry registers are clocked 37 ps after it at FF, the
AXI4-Lite registers 64 ps after it in mode shift, while their data comes straight from the pin
through one buffer. The stock repair after global routing legalised the whole top after each
buffer and was stopped after hours in trial 15t, so the grt stage now runs its own ECO
(``flow/scripts/eco_*.tcl``, settings in ``flow/marina_csum/eco.mk``): SLVT swaps on the worst
path to each setup endpoint, ``repair_design``, and a chain of BUFx2 of RVT in front of each hold
endpoint under 8 ps, sized from 9 ps a cell at FF and capped by the endpoint's setup slack at
35 ps a cell at SS. Only the new and resized cells are legalised, and only their nets are routed
again, incrementally.

.. code-block:: text

   eco: round 1, 70 endpoints under 5 ps, 103 cells swapped, worst -6.0 ps, 7 endpoints failing
   eco: 697 hold endpoints under 8 ps, 832 BUFx2_ASAP7_75t_R cells in front of 696 of them, 0 left short
   [INFO RSZ-0038] Inserted 109 buffers in 144 nets.
   eco: repair_design, 173 pins over their slew limit before, 56 after, 0.9 min
   max displacement            3.8 u
   eco: 941 cells added, 1183 changed or added in all, 2.4 min
   eco: 1972 nets routed globally, 2.5 min

.. list-table::
   :header-rows: 1

   * - Global routes, one corner a session
     - Before the ECO
     - After
   * - Setup at SS, mode func
     - -43.3 ps, 57 endpoints
     - -10.3 ps, 15 endpoints
   * - Hold at FF, mode func
     - -10.4 ps, 77 endpoints
     - +7.9 ps
   * - Hold at FF, mode shift
     - -54.8 ps, 89 endpoints
     - +7.8 ps
   * - Pins over the slew limit at SS
     - 173
     - 56

Global routing took 6.7 minutes and the ECO about 12 with its three timing runs. Its steps were
first run on run 14's routed top, where they read sign-off's own figures (setup -296.3 ps with 98
endpoints, hold -46.8 ps at FF in mode func and -82.6 ps in mode shift).

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 8
     - 12
     - 13
     - 14
     - 15
   * - Markers
     - 24,562
     - 6,322
     - 5,224
     - 1,005
     - 547
     - 317
     - 67
     - 65
     - 60
     - 59

The first iteration took 27 minutes and the second 32. Iterations 5 to 12 took 4 to 9 minutes
each; from iteration 13 on, the router's guide-tile passes took 16 to 20 minutes each for one to
five markers, at up to 27 GB. The run was stopped in iteration 16 after 3 hours. Where the last
59 markers lie was not read.

Two faults of the flow showed here:

- Resuming from a saved iteration stopped at once on run 16t's first saved iteration with
  ``[ERROR DRT-1231] Pin u_rx_ingress/g_entry\[0\].data_q\[410\]$_DFF_P_/D does not have access
  point``. The bounded, resumable routing of ``detail_route.tcl`` is therefore not usable on the
  top as it stands.
- ``DETAILED_ROUTE_END_ITERATION`` given on the command line of ``make top-route`` also changed
  the settings of the engine's routing stage, which the top's routing waits on, and started the
  engine's router again from its own saved iterations. It was stopped within minutes, before it
  wrote a database, and the engine's stamp was set back to the hash of its completed run; the
  engine's routing log of run 16 was overwritten. Each level now has its own bound
  (``ENGINE_ROUTE_END_ITERATION``, ``TOP_ROUTE_END_ITERATION``).

Finish and sign-off
-------------------

The fifteenth saved iteration was copied to ``5_2_route.odb``, and ORFS's fill, route, finish and
GDS steps ran on it by hand. The routed-top ECO (``make top-eco``) was not run, because it ends in
detailed routing again. ``signoff run`` then ran every check but ``drc``, ``bench``, ``coverage``,
``mutants`` and ``record`` (``build/signoff-runs/marina_csum.run17``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 161 s
   FAIL  crossings    7 of 8 items passed, 230 s
           fail pending/synchroniser/s_axil_aresetn: nothing fails under the pending row ...: remove the row
   FAIL  rtl          6 of 8 items passed, 264 s
           fail pending/registers: nothing fails under the pending row marina_csum:rtl:registers: remove the row
   FAIL  electrical   7 of 15 items passed, 301 s
           fail slew/func/SS: 185 pins over; worst wire25580/A 0.5817 ns (at most 0.32), u_lite_regs/_3689_/Y 0.4653 ns
   OPEN  slack        33 of 36 items passed, 303 s
           fail setup/func/SS: -0.060236 ns (at least 0), rx_axis_tvalid to u_rx_ingress/g_entry[0].u_entry_gate/u_icg_split30/ENA; 54 of 19991 endpoints miss
           fail hold/func/SS: -0.009759 ns (at least 0), tx_axis_tuser[112] to u_tx_ingress/g_entry[1].user_q[112]$_DFF_P_/D; 6 of 20011 endpoints miss
           fail hold/shift/SS: -0.009004 ns (at least 0), tx_axis_tuser[112] to u_tx_ingress/g_entry[1].user_q[112]$_DFF_P_/D; 4 of 28612 endpoints miss
   PASS  gatesim      24 of 24 items passed, 785 s

.. code-block:: text

   OPEN  routing      4 of 16 items passed, 1546 s
           fail rules/Short/M2: 5 ...: net25555 and u_crossbar/net11236 at 309.321 114.435 um, ...
           fail rules/Rect_Only/M5: 33 ...: clock_trunk_column_1_out at 125.190 143.452 um, ...
   OPEN  lvs          6 of 7 items passed, 1121 s
           fail shorts: 5 shorts: net25555 to u_crossbar/net11236 to u_crossbar/net13095, ...
   OPEN  ir           1 of 2 items passed, 1185 s
           fail drop/VSS: 2.1271 % (at most 2), 14.9 mV at u_engine_0 (148.428, 229.257)
   FAIL  clocks       13 of 15 items passed, 1561 s
           fail pending/port_skew/*: nothing fails under the pending row marina_csum:clocks:port_skew/*: remove the row
   PASS  sdc          20 of 20 items passed, 1564 s
   SIGNOFF FAIL marina_csum (not signed off): 16 passed; failed: rtl, crossings, clocks, electrical, goals;
     open: routing, ir, lvs, slack; not applicable: frozen, antenna, rebuilt, faults; not run: bench,
     coverage, mutants, drc, record

All 26 markers of the signal routing sit in one spot of the crossbar, at ``u_engine_3``'s pin edge
(x 303 to 314 um, y 113 to 116 um), among the engine's ``in_data`` pins; the other 33 are
Rect_Only on M5 along the clock trunk net ``clock_trunk_column_1_out``. Port register skew (31.7
ps at SS against 47), clock slew at TT (31.5 ps against 60) and VDD's drop (1.95%) now pass. The
top draws 279.7 mW at the virus activity, and ``check-ir-flat`` reads 3.007% at ``u_engine_0``
and 3.000% at ``u_engine_1`` on VSS at 1.25 times that current (limit 3%). The check first
refused the run because it took the status open, a run whose misses stand in the pending list,
for a check that did not run; it now reads open as run, and its two bad inputs still fail.

The ``rtl`` proof now pairs every register and macro input of the top, and the AXI4-Lite reset's
synchronizer passes ``crossings``: their pending rows were stale and are removed, as are those of
capacitance and the ``scan_in[2]`` port buffer. The reset's path into the AXI4-Lite slave, which
the SDC times on ``clk_lite``, is now listed with scheme ``other`` and its reason, since the
synchroniser entry alone took every register that the port reaches as a crossing.

Own checks on this layout with run 16's engine:

.. code-block:: text

   PASS  clk insertion: 522.0 ps at u_tx_reorder/g_bank[1].u_bank/u_macro/rclk over 45257 pins, at most 595
   FAIL  clk skew: 134.9 ps, from 387.1 at u_engine_2/u_ingest/beat_desc[26]$_DFF_P_/CLK, at most 100
   PASS  clk_lite insertion: 592.3 ps at u_lite_regs/ar_address_q[5]$_DFFE_PP_/CLK over 244 pins, at most 710
   PASS  clk_lite skew: 62.7 ps, from 529.7 at u_lite_regs/aw_held_q$_SDFF_PP0_/CLK, at most 100
   PASS  top to engine clock pin: 231.4 ps at u_engine_1/clk (first cell u_engine_1/clkbuf_0_clk/A), at most 240
   PASS  engine tree: 235.2 ps from u_engine_3/clk to u_engine_3/u_reader/entry_data[0][193]$_DFFE_PP_/CLK, at most 300
   FAIL  setup func slow: worst slack -182.1 ps, TNS -2646.0 ps
   FAIL  hold func slow: worst slack -40.0 ps, TNS -982.1 ps
   FAIL  hold func fast: worst slack -2.8 ps, TNS -13.7 ps
   FAIL  hold shift slow: worst slack -39.9 ps, TNS -971.7 ps

Causes found
------------

- Setup at SS, -60.2 ps: ``rx_axis_tvalid`` enables the receive ingress's entry-gate clones
  through an AND3 and fanout buffers of 16. The gates' clock pins sit at the root of their branches,
  138 ps before the mean register arrival that the 425 ps input budget counts from, and the ICG
  needs 67.8 ps of setup, so the port has about 280 ps to reach them and the routed wires take
  111 ps of the 343 ps. The cells are already SLVT. A fix at the cause is an entry-gate enable
  from the ready register and the write pointer alone: an entry that loads without ``tvalid`` is
  not counted, which the bench has to confirm. It is not made yet.
- Slew, 185 pins at SS: the seed data of ``u_lite_regs`` (a BUFx2 to all four engines), a chain
  of BUFx16f ``wire`` buffers 250 um apart and the crossbar's descriptor outputs. The placement
  repair sized them with the platform's average wire RC; the routed wires on M2 to M4 are slower.
  The ECO's ``repair_design`` on the global routes did not fix them.
- Flat setup, -182.1 ps: the seed data from ``u_lite_regs`` on ``clk_lite`` into each engine's
  ``seed_held_data`` on ``clk``, behind those slow slews. Sign-off times the engine by its Liberty
  view, whose setup ignores input slew, and does not see it (``handoff-check``).
- Hold at SS, -9.8 ps, and flat hold at SS, -40.0 ps: port registers clocked after the mean at
  SS. The ECO measured hold only at FF. It now lists and repairs hold at both corners (f53f0c6):
  on run 16t's global routes, hold at SS went from -14.1 ps (func) and -58.6 ps (shift) to +7.9
  and +7.6 ps with 848 cells. That version has not been through a routed top.
- Clock skew, 134.9 ps: the reorder banks' ``rclk`` at 522.0 ps against engine registers at
  387.1 ps. The reorder macros hang on the register tree and end up its latest sinks.

- Routing stall: ``u_engine_3``'s ``in_data`` pins stand on its north edge at a pitch of
  0.288 um (63 pins between x = 300 and 318 um), and a read of the finished database counts 779
  standard cells in the 18 by 14 um box in front of them (x 300 to 318 um, y 108 to 122 um), the
  crossbar's last stage packed against the pins. The markers sit in that box. A placement
  density limit or a partial blockage along the engines' pin edges is the next thing to try; it
  was not tried.
- IR on VSS, 2.13% at the top and 3.007% flat: the worst drop is at ``u_engine_0``, whose
  engine draws 50.2 mW now against the 46.1 mW of the grid study (runs/trial16_top_grid.rst).

Not run: ``make top-eco`` on the routed top, the DRC deck, the bench, coverage and mutants (they
passed on this RTL in the function run), and detailed routing to zero.
