Trial 22: engine output arcs against flat timing
================================================

On run 20t the hand-off comparison read the engine's output arcs up to 34.2 ps optimistic in
setup at SS (trial 21). The worst pin, ``u_engine_1/desc_free``, reached the next top cell 12.7
ps early with a 135.7 ps edge where flat timing gave 173.2 ps, and the short edge carried a
further 20 ps of error into the cells after it. This trial measures that error on one output,
in isolation, to find where it comes from before the views or the top are changed. It changes no
design file.

Probe
-----

``flow/probes/output_arc.sh`` places one engine, flat or as its slow Liberty view, in a small top
whose only net runs from an engine output to a register, as a ladder of 20 M4 segments (the
platform's M4 resistance and capacitance). It times the register's data arrival with the
sign-off derate in both sessions and prints the difference. The top wire's SPEF is read before
the engine's, so that ``sta`` joins the engine's own port net to it; the probe refuses a session
in which the joined wire holds less capacitance than the ladder (seen to fail with the expected
capacitance set to 1,000 fF). An optional second cell swaps the engine's output buffer in both
the netlist and a newly written view.

It was run on run 22's routed engine, which is run 16's again, at ``desc_free`` (driven by
``output10042``, BUFx2, 7.35 fF of engine wire):

.. list-table:: View minus flat arrival at the top register, SS, ps (rise / fall)
   :header-rows: 1

   * - Top wire (um of M4)
     - 0
     - 50
     - 100
     - 150
     - 200
     - 300
     - 600
   * - BUFx2 (as built)
     - +9.4 / +9.4
     - +5.1 / +5.4
     - +2.6 / +0.6
     - -2.2 / -7.7
     - -10.1 / -17.7
     - -30.7 / -40.5
     - -102.2 / -110.8
   * - BUFx6f in both
     - +9.5 / +9.4
     -
     - -6.1 / -7.8
     -
     - -29.0 / -30.7
     - -52.1 / -53.7
     - -120.3 / -121.8

Diagnosis
---------

At 100 um the arrival at the register is within 3 ps, but its edge is not: the view gives 179.7
ps where flat timing gives 235.5 ps. At 300 um the view puts 85 ps more into the arc itself
(427.6 ps at the pin against 358.9 ps at the buffer's output) and 99 ps less into the wire, and the
far end sees a 619 ps edge against 827 ps. ``sta`` builds a driver model for the view's arc from
its delay and transition tables, which carry about 300 ps of the engine's clock tree and register
before the buffer, and the far end of a resistive wire behind that model rises faster than behind
the buffer itself. A stronger engine output buffer makes the error larger, not smaller, so the
engine's output drive is not the cause and would not be the fix.

At zero length the view is 9 ps late. Without derate it reads 326.0 ps against 317.1 ps: the
view adds the pin's own 7.35 fF of engine wire to the load at which it reads a table that already
holds that wire.

On run 22's global routes the longest top wire from an engine output to its load is 107 um
(``u_engine_0/scan_out[3]``) and the longest functional one 89 um (``u_engine_2/desc_free``), so
the arrival at the first top cell is within a few ps. The error that the hand-off comparison
sees is the short edge, which shortens the delay of the first top cell and, less so, of the cells
after it.

The view's output arcs also leave out the clock's edge at the engine pin. Their tables are indexed
by load only, written with an ideal clock edge, while the engine's first clock buffer slows with
its input edge. With 50 um of top wire the probe reads, by the clock edge at the engine pin
(``PROBE_CLOCK_SLEW``):

.. code-block:: text

   clock edge   flat rise   view rise
   0 ps         367.0       372.1
   40 ps        375.8       372.1
   80 ps        380.8       372.1

With an edge of 40 to 80 ps at the engine pin this is about the floor of the hand-off comparison
on run 22, where no output reads less than 7.9 ps optimistic in setup at SS although every top
wire is short.

Next
----

Two changes follow, for the next top. The output arcs can be measured in the engine's own timing,
as the input checks already are, as tables of the clock edge and the load, with the pin's own
wire left out of its capacitance. The second is on the top: a buffer beside each engine output pin, as the
routed ECO already places beside slow engine inputs, so that the view's arc drives one short stub
and a top cell drives the long wire in both kinds of timing. At 0 to 50 um the probe reads the
view 5 to 9 ps late, inside the comparison's 10 ps. Both need a new top, since its stages from
placement on read the engine's views, and neither was run in this session.
