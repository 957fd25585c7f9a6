Trial 21: engine views against flat timing, and the clock split
================================================================

Both studies read run 20t's final layout (top) and run 16's engine, without changing either. They
decided two changes of commit 6ef44a0, which the release run of that commit builds on.

Engine input checks
-------------------

Run 20t's flat timing missed setup by 24.9 ps at SS into ``u_engine_3/u_ingest/beat_desc[104]``,
while the top's sign-off, which times each engine by its Liberty view, read +21.4 ps at the same
pin. The view came from ``write_timing_model``, which gives each input one scalar setup and one
hold value:

.. code-block:: text

   pin("in_desc[104]")  hold_rising   rise_constraint(scalar) values("73.53971")
                        setup_rising  rise_constraint(scalar) values("-45.68675")

Flat timing of the same path shows why one value cannot hold. A BUFx16f drives a long top wire to
the pin, and the engine's first hold buffer sees a 181.7 ps edge and takes 63.3 ps, against 41.5
ps at ``u_engine_2`` with a 62.8 ps edge:

.. code-block:: text

   1   24.5   14.6   41.3 1095.7 ^ wire11211/Y (BUFx16f_ASAP7_75t_R)
              181.7   59.6 1155.3 ^ u_engine_3/hold19240/A (BUFx2_ASAP7_75t_R)
   1    0.6   18.6   63.3 1218.6 ^ u_engine_3/hold19240/Y (BUFx2_ASAP7_75t_R)
                            -24.9   slack (VIOLATED)

The same input timed in the engine alone, with the input delay and uncertainty set to zero and the
input slew set directly, gives the check itself as period minus slack. At a 13 ps edge it gives
-33.0 ps against the model's -45.7 ps, so the model is also about 13 ps optimistic at low slew,
because it leaves out the early and late spread of the engine's own tree. From 5 to 250 ps of
input slew the setup value runs from -36.8 to +15.9 ps.

``abstract_checks.tcl`` now measures every input this way over 3 clock slews (10, 40, 80 ps) and
8 input slews (5 to 320 ps) in the engine's own timing with its derate, and
``liberty_checks.py`` replaces each scalar value with a table indexed by
``related_pin_transition`` and ``constrained_pin_transition``. The hand-off comparison on run
20t's layout (``make handoff handoff-check`` with the new views) reads, in ps of Liberty slack
minus flat slack, positive where the view is optimistic, with the tolerance of
``handoff-check`` at 10 ps:

.. list-table::
   :header-rows: 1

   * - Engine pins
     - Model of run 16 (scalar)
     - Tables (commit 6ef44a0)
   * - Inputs, setup at SS
     - -20.3 to +46.3, median 14.3 (2,563 of 2,840 pins over 10)
     - -12.1 to +2.0, median 0.1 (pass)
   * - Inputs, hold at SS
     - -20.2 to +39.0, median 21.2 (2,556 of 2,856 over 10)
     - -34.2 to +10.2, median 1.5 (``u_engine_3/in_data[293]`` over 10 by 0.2)
   * - Inputs, setup at FF
     - -7.4 to +25.6, median 8.2 (487 over 10)
     - -12.4 to +1.2, median 0.1 (pass)
   * - Inputs, hold at FF
     - -14.3 to +21.9, median 12.4 (2,476 over 10)
     - -24.0 to +7.3, median 0.9 (pass)
   * - Outputs, setup at SS and FF
     - +7.9 to +34.2 (30 of 280 over 10) and +4.6 to +38.2 (7)
     - the same arcs
   * - Outputs, hold at SS and FF
     - -3.6 to +16.8 (73 of 296 over 10) and -9.5 to +10.2 (2)
     - the same arcs

The output arcs are left as ``write_timing_model`` wrote them, and the comparison still fails
on them. The worst, ``u_engine_1/desc_free``, has 497.9 ps of slack in flat timing. It is driven
by the engine's output buffer ``output10042`` (BUFx2), which drives 20.71 fF through the
engine's own wire and the top's. The view lumps that load at the pin: it reaches the next cell
``u_dispatch/wire22627/A`` at 622.8 ps with a 135.7 ps edge, where flat timing reads 635.5 ps
and 173.2 ps. At SS, 113 output checks are over the tolerance (``desc_free``, ``res_data``,
``res_index``, ``res_port``, ``seed_ready`` and ``scan_out``), none with less than 93 ps of flat
slack; only ``desc_free`` was traced.

The top's synthesis (Yosys and ABC) was run on the new views to check that they read the tables.

Clock split
-----------

The plan's clock budget gives 240 ps to the trunk, 300 ps to the engine's tree and 55 ps to
derate and the error between timing views, 595 ps in all. ``check-clock-tree`` timed the two
shares with the 5% derate, so the derate counted twice, and read 244.0 ps to ``u_engine_0`` on run
20t. It now times the shares with the derate removed and prints the derated figures beside them;
insertion and skew are still timed derated. On run 20t:

.. code-block:: text

   u_engine_0/clk at 232.3 ps (u_engine_0/clkbuf_0_clk/A), 224.0 ps on to u_engine_0/u_reader/entry_data[0][193]$_DFFE_PP_/CLK; derated 244.0 and 235.2 ps
   PASS  top to engine clock pin: 232.3 ps without derate at u_engine_0/clk (first cell u_engine_0/clkbuf_0_clk/A), at most 240; 244.0 ps derated
   PASS  engine tree: 224.2 ps without derate from u_engine_3/clk to u_engine_3/u_reader/entry_data[0][193]$_DFFE_PP_/CLK, at most 300; 235.4 ps derated

The trunk's own wires still take about 95 ps of the 232 ps (26 ps on the 150 um from the port
buffer to the first column buffer, 81 ps edge there). Shorter steps or a wider wire would take it
lower, but the trunk is not changed here.

Other own checks on run 20t
---------------------------

``check-scan-shift`` passed on run 20t's final netlists: 4 engine chains of 2,324 to 2,326 flops
and 20 top chains of 2,066 to 2,326 flops, 0 mismatches. ``check-xprop`` passed (12 outputs over
400 cycles).

Not run: the flat timing of a top built on the new views (that is the release run), and the
output arcs' repair.
