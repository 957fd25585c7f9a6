Marina-CSUM integration guide
=============================

Marina-CSUM is a hard block in ASAP7, the top level ``marina_csum`` with four placed copies of
the hardened engine partition ``csum_engine``, clocked at 941 ps. This guide is for you if you
place the block in a chip. It gives the views that you receive and how to read them, and what the
chip must provide at the block's edge: clocks, resets, port timing, test access and power.

Both levels read SIGNOFF PASS from the project's sign-off command: the engine in run 16
(sign-off runs 16g and 19e) and the top in run 20t (sign-off run 20p, 30 checks passed). The
design is not closed: the project's own flat timing through the hierarchy misses setup by 24.9 ps
at SS on run 20t, and the engine's Liberty views stay optimistic at some outputs (section Known
misses and weaknesses). The engine's Liberty views now carry each input's setup and hold as a
table of the clock and input slews, measured in the engine's own timing (runs/trial21_views.rst);
run 20t's top was built on the older views, whose single values were up to 46.3 ps optimistic.
``make handoff`` and ``make handoff-check`` were run on run 16's engine and run 20t's final top
with the new views. Figures below that name run 13, 14, 17t, 18t or 19t come from earlier
layouts and were not measured again. The views are fit for floorplanning, timing budgets and
early integration, not for tape-out.

Views
-----

``make handoff`` writes every view from a clean checkout and the routed databases of both levels,
by default into ``build/handoff`` (set ``HANDOFF_DIR`` to change it). It reads the routed
databases and the engine's abstract where the flow left them and builds nothing of the flow. The
views are build products and are not kept in the repository. ``MANIFEST`` lists the SHA-256 of
each file and the databases that they came from.

``make handoff-check`` checks the views against the layouts, and ``make handoff-check-bad`` shows
that it refuses a LEF with a moved pin and a Liberty view that lacks the checks of one input. On
run 14's pair with 3 threads, ``make handoff`` took 18 minutes and ``make handoff-check``
13 minutes, each flat session about 3.5 GB.

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``marina_csum/marina_csum.gds``     The top with the engine's layout merged into its four copies
``csum_engine/csum_engine.gds``     The engine alone
``csum_engine/csum_engine.lef``     The engine's abstract: outline, pins, supply pins and obstructions
``csum_engine/csum_engine_*.lib``   The engine's timing model at SS (``slow``), TT (``typical``) and FF (``fast``)
``*/LEVEL.v``                       Gate-level netlist of each level, without physical-only cells
``*/LEVEL_left_out.txt``            The instances left out of that netlist, by cell
``*/LEVEL_slow.spef``, ``_fast``    Parasitics of each level, extracted from its routed database
``*/LEVEL_func.sdc``, ``_shift``    Constraints of each mode, usable without the project's scripts
==================================  ==========================================================

There is no LEF and no Liberty view of ``marina_csum`` itself. You place the top from its GDS and
the pin plan below, and you time it from its netlist, parasitics and constraints, with the
engines either flat or as their Liberty view.

Netlists
~~~~~~~~

Each netlist is written from the routed database with every cell that has no signal pin left
out: decap, filler and tap cells. Nets that share a name with an instance get ``_net`` appended,
so that the SPEF and the netlist agree (no net needed it in runs 13 and 14). The top's netlist
instantiates ``csum_engine`` four times as a module, and the engine's netlist defines it. Power
pins are not in either netlist.

===============  ============================  =======  ======  =====
Level            Left out                      Decap    Filler  Tap
===============  ============================  =======  ======  =====
``csum_engine``  90,983 of 159,279 instances   48,239   39,883  2,861
``marina_csum``  155,733 of 205,836 instances  117,483  30,473  7,777
===============  ============================  =======  ======  =====

Parasitics
~~~~~~~~~~

The SPEF of each level is extracted by OpenROAD from its routed database with the platform's
ASAP7 extraction rules. Those rules hold a single process corner, so there is no RC spread
between SS and FF: ``_slow.spef`` and ``_fast.spef`` are one extraction under two names. Read the
top's SPEF for the top, and the engine's SPEF once for each engine instance
(``read_spef -path u_engine_0`` and so on).

Constraints
~~~~~~~~~~~

Each SDC is the project's sign-off SDC of that level and mode as OpenSTA read it with both sign-off
corners loaded and every clock propagated, written out again with ``write_sdc``. Times are in ps
and capacitance in fF. The port budgets count from the mean clock arrival at the registers, and the
written file names one register clock pin as the ``-reference_pin`` of every port delay on ``clk``,
so it needs none of the project's scripts. The engine's SDC is read on its routed database, with
the macros left out of the mean as in sign-off. The top's SDC is read flat, as sign-off reads it,
so the mean takes in the engines' registers too. Its reference is the top's own register nearest
that mean at both corners, so that the same file serves with the engines flat or as their Liberty
view (see Insertion at ``clk`` for run 14's figures). The SDC is only valid with the netlist and
SPEF of the same layout and with propagated clocks.

``make handoff-check`` reads each SDC back on its level's views alone, with the top's engines as
their Liberty view. On run 14's views the worst setup slack at SS in mode func read -94.1 ps for
the engine and -296.3 ps for the top, the figures that the records of runs 13 and 14 give.

``make handoff`` refuses a sign-off SDC that names an object the layout lacks. The project's
current func SDC of the top leaves the AXI4-Lite reset synchronizer's first stage untimed, and
run 14's layout predates that synchronizer. The views of run 14 are therefore written from the
SDCs of its own sign-off (commit cdeecab), which ``HANDOFF_SDC_DIR`` names.

Timing the block
~~~~~~~~~~~~~~~~

You can time the block in two ways.

* Flat, for results at sign-off grade: read the ASAP7 cell and macro Liberty of the corner, both
  netlists, link ``marina_csum``, read the top's SPEF and the engine's SPEF under each of
  ``u_engine_0`` to ``u_engine_3``, then the mode's SDC. A flat session took about 5 minutes and
  3.5 GB on run 14's layout.
* With the engine as its Liberty view: read the ASAP7 Liberty, ``csum_engine_slow.lib`` or
  ``csum_engine_fast.lib``, the top's netlist and SPEF, and the SDC. This takes about a minute.

Each input's setup and hold in the Liberty view is a table of the clock slew at ``clk`` (10 to
80 ps) and the input's own slew (5 to 320 ps), so the view follows the slew that your wiring
gives the pin. Past 320 ps it extrapolates. The output arcs are single tables of the load and can
be optimistic where a long wire hangs on a weak output driver. ``make handoff-check`` compares the
two ways pin by pin (see Known misses and weaknesses).

``make handoff-check`` also holds the LEF to the routed engine (outline, every signal and supply
pin shape, and obstructions over every layer that the engine uses and no other), and compares the
LEF with the engine master that the top's database was built on.

Outline, pins and orientation
-----------------------------

The block is 567.864 by 285.930 um (162,369 um2) and is delivered in orientation R0, with the
pins on the sides below. The IR analysis and the bump pattern in the section Power assume R0. If
you mirror or rotate the block, move the bumps with it.

The block routes signals on M1 to M7 and carries its power mesh on M8 and M9 over the whole
outline, so the chip routes nothing over it.

=============  ====  =====  =====  ==========================================
Ports          Pins  Side   Layer  Place (um, from the lower left corner)
=============  ====  =====  =====  ==========================================
``clk``        1     west   M4     y = 3.7, beside the southwest corner
``rx_axis_*``  707   west   M4     y = 7.1 to 108.7
``tx_axis_*``  707   west   M4     y = 144.1 to 279.7
``rx_res_*``   66    east   M4     y = 3.1 to 140.4
``tx_res_*``   66    east   M4     y = 145.1 to 282.3
``s_axil_*``   108   south  M3     x = 2.1 to 17.5, ``s_axil_aclk`` at x = 2.1
``rst_n``      1     south  M3     x = 283.9, the middle of the edge
``scan_*``     42    south  M3     x = 542.1 to 564.2
=============  ====  =====  =====  ==========================================

The supply pins are 100 ``VDD`` and 101 ``VSS`` straps on M9 over the whole height of the block
(see Power).

The four engines and the four reorder macros lie inside as follows. You need them only to read
the IR results and the GDS.

=================  ========================  ===========  ==============================
Instance           Cell                      Orientation  Lower left corner (um)
=================  ========================  ===========  ==============================
``u_engine_0``     ``csum_engine``           MX           (21.096, 173.070)
``u_engine_1``     ``csum_engine``           R0           (21.096, 1.080)
``u_engine_2``     ``csum_engine``           MX           (287.388, 173.070)
``u_engine_3``     ``csum_engine``           R0           (287.388, 1.080)
4 reorder banks    ``fakeregfile_128x64``    R0           x = 558.424, y = 69.3 to 183.1
=================  ========================  ===========  ==============================

The engine is 254.394 by 111.78 um. Its 801 signal pins lie on M3 along its north edge, which
faces the top's central strip in every copy, with ``clk`` at the middle (x = 127.188 um). Its
supply pins are 21 ``VDD`` and 21 ``VSS`` straps on M6, 0.288 um wide and 5.4 um apart, across
its width. The engine blocks M1 to M6, and the top reaches it on M7 only.

Clocks
------

=================  ===============================  ===========  =======================================
Clock              Source                           Period       Use
=================  ===============================  ===========  =======================================
``clk``            port ``clk``                     941 ps       Everything but the AXI4-Lite slave
``clk_lite``       ``clk`` divided by 2 inside      1,882 ps     The AXI4-Lite slave and its registers
``s_axil_aclk``    output port, ``clk_lite``        1,882 ps     Your AXI4-Lite master
``clk`` (shift)    port ``clk``                     5.0 ns       Scan shift and capture
=================  ===============================  ===========  =======================================

Insertion at ``clk``
~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of ``clk`` at the block's registers, because the
packet buffer and the packet editor are clocked with the same insertion delay (Marina-CSUM
specification, section Clocks). Clock the chip's registers that face the block with the same
insertion from the common clock source, so that their ``clk`` arrives with that mean. In run 14 the
mean over all registers of both levels was 528.7 ps after the ``clk`` pin at SS and 383.1 ps at FF,
each read flat at one corner. The SDC's reference register
``u_rx_ingress/g_entry[0].data_q[509]$_DFF_P_`` took its ``clk`` 489.5 to 566.6 ps after the pin at
SS and 358.6 to 415.1 ps at FF (early and late, with the 5% derates), within 4 ps of the mean at
both corners. The specification allows at most 595 ps of insertion through both levels on ``clk``
and 100 ps of skew (Marina-CSUM specification, section Clock tree). Run 20t measured 487.1 ps and
87.5 ps on ``clk`` (``check-clock-tree``), and 495.1 ps and 11.7 ps on ``clk_lite``. Run 17t's
mean register arrival at the top was 443.3 ps at SS and 302.7 ps at FF in sign-off; later runs'
were not read out.

Drive ``clk`` no weaker than a ``BUFx4_ASAP7_75t_L``, which the SDC assumes at every input, clock
included.

The forwarded ``s_axil_aclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block divides ``clk`` by two with a toggle register and the clock mux
``u_clock_divider/u_clock_mux``, clocks its AXI4-Lite slave with the result (``clk_lite``), and
drives it out on ``s_axil_aclk``. Your AXI4-Lite master must run on ``s_axil_aclk`` as the block
drives it, because the AXI4-Lite budgets count from that pin. Each rising edge of
``s_axil_aclk`` follows every second rising edge of ``clk``, delayed by the divider and its tree.
In run 14 it left the block 644.4 to 741.1 ps after ``clk`` entered at SS, and 419.9 to 483.3 ps
at FF. Between the midpoints it lags the reference register's ``clk`` by 165 ps at SS and 65 ps
at FF. Since run 19t the pin's buffer stands beside the pin and takes the divided clock from the
mux through trunk buffers of its own, no longer from a branch of ``clk_lite``'s tree; the
delays at the pin of runs 19t and 20t were not read out, and their AXI4-Lite port timing passes
sign-off. The divider's phase
is set when it is cleared in a joint reset (see Resets), and ``s_axil_aclk`` rests at 0 while both
resets are low. A reset of one domain alone never stops it or moves its phase.

While ``scan_mode`` is 1 the mux passes ``clk`` itself, so ``s_axil_aclk`` follows ``clk``.

Resets
------

Both resets are active low and synchronous. ``rst_n`` belongs to ``clk``, and ``s_axil_aresetn``
to ``s_axil_aclk``.

====================  ============================  ====================================================
Reset                 Minimum length                What it alone does
====================  ============================  ====================================================
``rst_n``             8 ``clk`` cycles              Clears the datapath, engines, reorder buffers and counters. ``s_axil_aclk`` keeps running and the AXI4-Lite registers keep their values.
``s_axil_aresetn``    4 ``s_axil_aclk`` cycles      Clears the AXI4-Lite slave and its registers. The datapath runs on.
both                  as below                      Also clears the divider, so ``s_axil_aclk`` stops at 0.
====================  ============================  ====================================================

For a joint reset you must hold ``rst_n`` low for at least 8 ``clk`` cycles, and keep
``s_axil_aresetn`` low for at least 4 ``s_axil_aclk`` cycles after ``rst_n`` rises, because the
AXI4-Lite domain needs clock edges after the divider restarts (Marina-CSUM interface, section
Resets). ``s_axil_aclk`` is 0 from the third ``clk`` edge that samples both resets low, and rises
again at the second ``clk`` edge that samples either of them high. After ``s_axil_aresetn``
rises, the AXI4-Lite ready outputs stay 0 at the first two ``s_axil_aclk`` edges.

Neither reset clears the context memory or the staging buffer, so you must seed a context before
you use it.

``rst_n`` is timed as a core input (425 ps, see Port budgets). ``s_axil_aresetn`` is timed as an
AXI4-Lite input against ``s_axil_aclk``, and also reaches the divider clear in ``clk``. Since RTL
freeze that second path passes a two-stage synchronizer (``u_lite_reset_sync``) whose first stage
is not timed from the port. Run 14's layout predates it and has a single ``clk`` register there,
which missed setup by 296 ps.

Port budgets
------------

The block is signed off with the following budgets. Each port delay counts from the reference
named in the table, and every port has a hold check with a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Reference
     - Input delay
     - Output delay
   * - The streams, ``tx_res_ready``, ``rx_res_ready``, ``rst_n``, ``scan_en``, ``scan_mode``
       and ``scan_in``
     - func
     - ``clk``, mean arrival at the registers
     - 425 ps
     -
   * - ``tx_axis_tready``, ``rx_axis_tready``, the result data and valid outputs, ``scan_out``
     - func
     - ``clk``, as above
     -
     - 470 ps
   * - ``s_axil_*``
     - func
     - ``s_axil_aclk`` at its pin
     - 750 ps
     - 750 ps
   * - Every port but ``s_axil_aclk``
     - shift
     - ``clk``, as above
     - 2,000 ps
     - 2,000 ps

In mode func, ``scan_in`` and ``scan_out`` carry no data, so their setup is not timed. Their hold
checks stay. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

What the chip must meet follows from the table.

* A core input must arrive at the block's pin at most 425 ps after the rising ``clk`` edge at the
  reference register, and must not change before that edge.
* A core output leaves the block so that 470 ps of the cycle remain for the chip, measured at the
  next edge at the reference register. The chip's wire, its capture register's setup and its own
  clock skew against the reference must fit in those 470 ps. The output may change right after the
  edge, so the chip's capture register must need no hold beyond it.
* The AXI4-Lite master has 750 ps of the 1,882 ps cycle in each direction, counted at the
  ``s_axil_aclk`` pin.
* In mode shift, the tester has 2,000 ps of the 5 ns cycle each way.
* A stronger load than 4 fF or a weaker driver than ``BUFx4_ASAP7_75t_L`` is outside the budgets:
  re-time the block with your own loads and drivers.

Scan
----

The block has full scan with mux-D scan flops, and clock gates whose test enable is ``scan_en``.
The RTL ties ``scan_out`` to 0, and the flow stitches the chains after placement, so the netlists
of the hand-off carry the chains.

=======  ===========  ==============================================================================
Mode     ``clk``      Settings
=======  ===========  ==============================================================================
func     941 ps       ``scan_mode`` and ``scan_en`` at 0. ``clk_lite`` is ``clk`` divided by 2.
shift    5.0 ns       ``scan_mode`` at 1, so every register runs on ``clk``. ``scan_en`` is free, so shift (1) and capture (0) paths are both timed.
=======  ===========  ==============================================================================

==================  ===============  =====  =============================  ===
Chains              Owner            Count  Flops each                     Run
==================  ===============  =====  =============================  ===
``scan_in[3:0]``    the top          4      2,064 to 2,066 (8,262 in all)  14
``scan_in[7:4]``    ``u_engine_0``   4      2,310 to 2,312                 13
``scan_in[11:8]``   ``u_engine_1``   4      2,310 to 2,312                 13
``scan_in[15:12]``  ``u_engine_2``   4      2,310 to 2,312                 13
``scan_in[19:16]``  ``u_engine_3``   4      2,310 to 2,312                 13
==================  ===============  =====  =============================  ===

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The ASAP7 scan flop has only an inverted
output, so each chain inverts at every flop: the scan input of a flop takes the inverted output of
the flop before it, and ``scan_out`` gives the last flop's inverted output. The chain order is in
the netlists. A shift simulation through all 20 chains of run 14's top netlist passed
(``check-scan-shift``).

To shift, set ``scan_mode`` and ``scan_en`` to 1 and pulse ``clk`` at up to 200 MHz. Every
register, the AXI4-Lite domain included, then shifts on ``clk``, so the chains need no lockup
latches. To capture, keep ``scan_mode`` at 1, set ``scan_en`` to 0 and pulse ``clk`` at the same
rate. Capture is timed at the 5 ns test clock only, so it covers stuck-at faults, not at-speed
faults. No ATPG patterns and no fault coverage figure come with the block.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, whose pins are the M9 straps of its mesh: 1.6 um
wide, 5.6 um apart on each rail, running over the whole height of the block (Run 13: second pass to
GDS, section Top power grid).

The IR analysis fed the block at the bumps below, and assumes them as ideal sources (the top level's
sign-off configuration, section ``power.sources``).

==================  ===========================================================================
Item                Assumption
==================  ===========================================================================
Array               12 columns by 6 rows on a 50 um pitch, x = 9.08 to 559.08 um, y = 18 to 268 um
Rails               ``VDD`` and ``VSS`` alternate as a checkerboard, ``VDD`` at (9.08, 18)
Pad                 16 um square, feeding every M9 strap of its own rail that lies wholly under it
Source points       5 along each strap under a pad, 435 on ``VDD`` and 480 on ``VSS``
==================  ===========================================================================

Each bump must cover at least one M9 strap of its own rail. If your bump array differs in pitch,
pad size or position, the block's drop must be analysed again.

At the power-virus activity the block draws 280.8 mW (run 20t), of which each engine draws
50.2 mW (run 16). The static IR drop must be at most 3% per rail at 1.25 times the virus current,
which is 2.4% at the virus current, shared as follows (Marina-CSUM specification, section Power
grid and IR drop).

==============================================  ========  ============================================  ======
Part                                            Budget    Measured                                      Run
==============================================  ========  ============================================  ======
Engine, from the top's M7 landings              0.4%      0.25% on ``VDD``, 0.28% on ``VSS``            16
Top, from the bumps to each engine's pins       2.0%      1.64% on ``VDD``, 1.93% on ``VSS``            20t
Flat, at 1.25 times the virus current           3.0%      2.764% at ``u_engine_0`` on ``VSS``           16, 20t
==============================================  ========  ============================================  ======

The 3% is counted from the bumps, and the block takes all of it, so none is left to the chip.
Any drop ahead of the bumps, in the package, the board and the regulator, must come out of the
chip's own supply budget on top of the block's.

Known misses and weaknesses
---------------------------

The design is not signed off. The engine's full sign-off passes (runs 16g and 19e). The top's
sign-off of run 20t passes (run 20p); the items below are the project's own checks that still
miss, and the design's known weaknesses. Each item is in the project's list of
open sign-off items or in the open list of the Marina-CSUM README (section What is closed and what
is open), with the run that measured it.

.. list-table::
   :header-rows: 1

   * - Area
     - Miss
     - Run
   * - Setup, flat
     - -24.9 ps at SS from a crossbar register into ``u_engine_3``'s ingest over a long wire to the engine pin; the top's sign-off, timed by the engine's Liberty view, passes
     - 20t
   * - Engine Liberty view, outputs
     - Up to 34.2 ps optimistic in setup at SS (``u_engine_1/desc_free``) and 16.8 ps in hold, on outputs with at least 93 ps of slack
     - 20t, trial 21
   * - Performance
     - Back-to-back 64-byte frames of one context retire about one every 12 cycles
     - RTL
   * - Latency
     - A 64-byte frame takes exactly the 24-cycle limit to its last result word
     - RTL
   * - Size
     - The engine is about 2.5 times its planned cell count
     - 16

The hand-off itself has the following weaknesses. The figures are from ``make handoff`` and
``make handoff-check`` on run 16's engine and run 20t's final top with the views of commit
6ef44a0, where the LEF and SDC checks pass; older ones name their run.

* The engine's Liberty view differs from flat timing as below, in ps of the view's slack less the
  flat slack over every timed pin of the four engines. A positive figure means that the view is
  optimistic, and ``handoff-check`` allows 10 ps. The inputs pass but for one hold check at SS,
  0.2 ps over. The outputs fail. With the single-value input checks of run 16's views, the
  inputs read up to 46.3 ps optimistic in setup at SS (runs/trial21_views.rst).

  ======  =======  =====  ======  ======  ======  ===========================================
  Corner  Pins     Check  Least   Median  Most    Most at
  ======  =======  =====  ======  ======  ======  ===========================================
  SS      inputs   setup  -12.1   +0.1    +2.0    ``u_engine_2/in_data[505]``
  SS      inputs   hold   -34.2   +1.5    +10.2   ``u_engine_3/in_data[293]``
  SS      outputs  setup  +7.9    +9.1    +34.2   ``u_engine_1/desc_free``
  SS      outputs  hold   -3.6    +9.4    +16.8   ``u_engine_2/scan_out[1]``
  FF      inputs   setup  -12.4   +0.1    +1.2    ``u_engine_2/in_data[505]``
  FF      inputs   hold   -24.0   +0.9    +7.3    ``u_engine_3/in_data[293]``
  FF      outputs  setup  +4.6    +5.4    +38.2   ``u_engine_3/desc_free``
  FF      outputs  hold   -9.5    +5.3    +10.2   ``u_engine_2/scan_out[1]``
  ======  =======  =====  ======  ======  ======  ===========================================

* The Liberty view lists ``VDD`` and ``VSS`` as plain input pins, with no ``pg_pin`` groups.
* The two SPEF corners are one nominal extraction.
* The sign-off procedure that places the port budgets picks the register nearest the mean of all
  registers, which at the top is an engine register (``u_engine_1`` in mode func). The hand-off
  SDC names a top register instead, which was within 4 ps of the mean at both corners in run 14.
  Read with both corners in one session, the FF arrivals came out about 11 ps lower than at FF
  alone (a mean of 372.0 against 383.1 ps), so the choice rests on slightly different FF figures
  than sign-off's one session a corner.
* The top's GDS carries the shapes of 178 of the 184 library and via cells that both levels use
  twice, once from each level's stream. The geometry is the same, and the engine's own cell in
  the top matches the engine's GDS shape for shape.
* There is no LEF or Liberty view of ``marina_csum`` itself, and no scan description other than
  the netlists.
* The top's current func SDC names the AXI4-Lite reset synchronizer, which run 14's layout lacks.
  A hand-off of a later layout must be checked again.
* The Liberty view is compared with flat timing in mode func only, not in mode shift, and the
  typical view not at all.
* The Marina-CSUM interface, section Ports, and the specification, section Modes, still say that
  the chains are not stitched and that ``scan_out`` is 0. That holds for the RTL only.
