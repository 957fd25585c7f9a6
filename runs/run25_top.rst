Run 25: the top with four store entries at each engine
======================================================

Run 25 is the top on commit e2ec6f7's RTL: the store in front of each engine holds four beats
(was two), the clock divider's phase comes from its toggle register, and port 0's frame without
an owner keeps off the engine that port 1's owner frame wants. The engine's RTL is unchanged;
its flow now reads only the wrappers that it instantiates, which changed its input hash, so it
was rebuilt from synthesis at 8 threads.

Rate with spread contexts
-------------------------

The testbench run ``+test=small`` saturates both ports with digest frames (a checksum word and
an opening digest word each) on contexts drawn at random from 256 a port, and compares each
size with the least rate that 400G line rate, one beat a cycle and one reserved result word a
cycle allow:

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
   * - Two store entries (commit 1f09f1f)
     - 1.051
     - 0.946
     - 0.953
     - 0.949
     - 1.003
     - 1.007
     - not run
     - 0.978
     - 0.988
     - 1.024
   * - Four store entries (commit e2ec6f7)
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

The run fails at 65, 74 and 75 bytes. To find where the cycles go, a probe (a copy of the
testbench, not kept, that counted cycles in which a port's head beat was valid and not granted)
sorted the waits by cause, per port:

.. list-table::
   :header-rows: 1

   * - Frame (bytes)
     - No free descriptor entry at the engine
     - Engine's store full
   * - 65
     - 29 and 25
     - 21 and 24
   * - 74
     - 65 and 72
     - 1 and 6
   * - 75
     - 63 and 34
     - 6 and 7

At 65 bytes the two causes weigh about the same. From 74 bytes the engine's descriptor queue
dominates: a frame holds one of the engine's 16 entries from its grant until its result
leaves the engine, and with frames falling at random on the engines, an engine that gets
several in a row keeps all of them in flight while it reads. Frames of 65 to 74 bytes leave a
port no cycle to spare, and 75 bytes 0.9%, so each such wait is lost. A deeper descriptor queue
is an engine change (``DESC_DEPTH`` in ``csum_engine``), which means a new engine layout and
sign-off; it is not made.

Coverage and mutants
--------------------

Because ``+test=small`` fails, sign-off cannot judge coverage or mutants on this RTL. A copy of
the bench at commit c0bc575, with the sweep's failure turned into a printed line and nothing
else changed, ran both checks: 100% of lines, 99.8% of branches (the one branch not reached was
port 0's fallback onto port 1's owner engine when no other engine is open), and 28 of 30 and
20 of 20 mutants caught. The survivors were the known clock inversion at a reorder hold gate and
a stuck term of port 0's least-loaded choice in that same fallback.

Grant depth
-----------

Keeping port 0's frame off port 1's owner engine first put port 1's head in series with port
0's choice, and port 1's choice after port 0's grant. Timed without wires on the synthesized
top (``report_checks`` on ``1_synth.odb``), the path from one ingress's head through both grants
to the other ingress's credit registers fell from +140.3 ps (run 24's RTL) to +16.3 ps.
Commit 57bc575 prepares port 0's choice without each engine, so that port 1's head only selects
one, and gives port 1 the grant that port 0 would make without the exclusion, which is the
same whenever port 1 uses it (assertion ``a_plain_grant``). The same path then has +116.2 ps.

Placement, clock tree and global routing
----------------------------------------

Run 25 used 6 threads beside the engine's rebuild. The crossbar grew from 46,851 cells (run 23)
to 77,075 after the placer's resizing, and the strip holds it with the port stages, the
dispatch and the AXI4-Lite slave in their regions at its west end (picture below). Legalization
moved no cell more than 70.8 um, with 1.93 m of wire (run 24: 1.40 m). Placement repair went
from -333.2 ps (worst at ``u_rx_ingress/ready_q``) to +0.02 ps, and the placement check read
-7.5 ps, TNS -31.4 ps.

After the clock tree, the hold repair put 14 buffers between the divider's toggle register and
the clock mux, for the loads of the new phase inverter, and ``clk_lite`` arrived 450 ps late:
-363.5 ps from the AXI4-Lite seed data to ``u_engine_2``. Commit dc05550 moves every load that
is not the divided clock behind a split buffer and holds the path's nets; tried on this
placement, it held 2 nets and split 2 loads. It has not run through the clock tree.

Global routing did not converge. After 15 of its 30 extra rounds the congestion report still
listed 20,000 tiles (its limit), H 29,820 and V 28,359 of overflow among them (after 5 rounds
H 43,883 and V 27,140), from x = 160 to 400 um and y = 50 to 230 um, so over the engines as well
as the strip. The run was stopped there with the session. Doubling the store added 5,104
flip-flops and a wider select at every engine to a strip that run 24's smaller crossbar had
already overflowed. The next run must either give the crossbar more tracks (a taller strip,
which moves the engine rows apart) or make the store smaller in wires; neither is decided.

.. image:: run25_placed.png
