Trial 41: two beats a cycle into an engine against 400G with spread contexts
============================================================================

Each engine now takes two beats of one frame in a cycle while it empties its store. When the
engine turns to a frame whose beats wait in the store, the dispatch selects the oldest entry as
before and, unless that beat ends the frame, the beat after it as a second beat, from the port's
next entry or from the spine beat that arrives in the same cycle. The crossbar carries the second
beat's last flag, count and data to new engine inputs (``in_next_valid``, ``in_next_last``,
``in_next_count`` and ``in_next_data``), and the engine writes both beats into consecutive slots,
which lie in different macro pairs, so that the reader waits for that cycle. The store keeps its
two shared entries. Each engine also has 32 descriptor entries instead of 16, taken from trial
31's patch, and the dispatch counts 32. Nothing here went through layout.

Causes
------

A probe bound into a throwaway copy of the bench recorded, for each cycle in which a port's head
beat was valid but not granted, the reason that the dispatch refused it. On main, with seed 1,
the cycles lost in each size's run were the following.

.. list-table::
   :header-rows: 1

   * - Frame
     - Store full, port 0 / 1
     - Descriptor entries, port 0 / 1
   * - 65 B
     - 111 / 113
     - 27 / 17
   * - 74 B
     - 107 / 116
     - 3 / 3
   * - 75 B
     - 110 / 114
     - 19 / 27
   * - 129 B
     - 186 / 187
     - 4 / 0
   * - 133 B
     - 185 / 210
     - 0 / 0

Most store waits were seen with the engine between frames and both entries full, for example::

   PROBE 17669 0 store 3 7 first=1 serve=00 store=11 ports=11
   PROBE 17776 0 store 0 5 first=1 serve=00 store=11 ports=00

The engine takes one beat a cycle, so beats that wait behind the other port's frame leave the
store no faster than the spine brings new ones, and the next collision finds it full. When a
descriptor wait was seen, 14 or 15 entries were held, 8 to 11 of them by frames that had not
reached setup, that is frames waiting for the reader at about 75% load::

   DESC 18054 marina_csum_tb.dut.u_engine_0.u_probe_engine in_use=14 before_setup=8 after_setup=6 slots=20

A queueing model of the dispatch's store, checked against main (92 to 131 store waits a port at
65 bytes against 111 and 113 in the RTL), gave the same order of results as trial 31 for deeper
stores and showed that taking a second beat from the store removes the waits of two-beat frames
after the first few cycles, while a second beat from the store alone, without the spine beat,
gains almost nothing.

Changes and results
-------------------

The ratio is the worse port's in the bench's ``+test=small`` sweep. Cell counts are sign-off's
``size`` figure ``logic_cells`` on a synthesis of the flow's own script, which gives main's
45,670 top cells and 47,403 engine cells. The worst path is the engine's synthesized netlist
timed at SS without wires, as in trial 31.

.. list-table::
   :header-rows: 1

   * - Change
     - Seed
     - 65 B
     - 74 B
     - 75 B
     - 79 B
     - 129 B
     - 133 B
     - Top cells
     - Engine cells
     - Worst path
   * - main
     - 1
     - 0.946
     - 0.953
     - 0.949
     - 1.003
     - 0.972
     - 0.986
     - 45,670
     - 47,403
     - -107.7 ps
   * - 32 descriptor entries
     - 1
     - 0.955
     - 0.956
     - 0.960
     - 1.007
     - 0.964
     - 0.999
     - not measured
     - 57,591 (trial 31)
     - -206.6 ps (trial 31)
   * - 32 descriptor entries
     - 2
     - 0.953
     - 0.953
     - 0.966
     - 1.004
     - 0.964
     - 0.985
     - 
     - 
     - 
   * - and two beats a cycle from the store
     - 1
     - 1.000
     - 1.000
     - 1.009
     - 1.052
     - 1.007
     - 1.030
     - 52,212
     - 60,656
     - -206.6 ps
   * - and two beats a cycle from the store
     - 2
     - 1.000
     - 1.000
     - 1.009
     - 1.052
     - 1.006
     - 1.032
     - 
     - 
     - 
   * - and two beats a cycle from the store
     - 3
     - 1.000
     - 1.000
     - 1.009
     - 1.052
     - 1.007
     - 1.033
     - 
     - 
     - 

With both changes the sweep passes on seeds 1, 2 and 3, and the least ratio is 1.000. At 65 and
74 bytes the probe saw at most one store wait a port, outside the counted frames. At 129 bytes about 108 waits a port remain, against 107 spare cycles in the
counted frames, so that size passes by under 1%. Descriptor waits are gone from 65 to 140 bytes
but for 97 bytes, which has 18% to spare.

Full bench
----------

``signoff run signoff/marina_csum.toml --only bench`` passed 11 of the 12 runs, ``+test=small``
among them (workload 59.37 bytes a cycle, 64-byte latency 24 cycles, 1,500-byte latency 42
cycles). The check also fails the pending row of ``+test=small``, which no longer fails. A copy of
the bench built with Verilator's assertions on ran ``+test=small``, ``+test=owner`` and
``+test=random`` with no assertion failed.

``+test=owner`` fails in its fallback case::

   owner: engines 1 to 3 closed by cycle 7463, frames presented at 7468 and 7468, last beats 8 and 8 cycles later
   BENCH FAIL cycle 7772: port 1's owner frame for engine 0 took 8 cycles for 8 beats, at least 14 when port 0's frame goes first on engine 0

The test closes engines 1 to 3 by sending each of them 15 frames, which held 15 of 16 descriptor
entries. With 32 entries the engines stay open, port 0's frame takes one of them, and both frames
stream at once. The setup no longer does what its check assumes, as trial 31 found, and the test
was left unchanged.

Weaknesses
----------

The sweep measures ten sizes. A throwaway copy of the bench that measured every size from 65 to
79 and from 129 to 134 bytes fell short at 73 bytes with seed 1 (0.990) and at 74 bytes with
seed 2 (0.998), and met the bound at every other size. At 73 bytes the probe saw 20 and 17
descriptor waits, with 31 of engine 2's 32 entries held, and one and three store waits::

   PROBE 36213 1 desc 2 31 first=1 serve=00 store=00 ports=11

So the change does not meet the bound at every size. The frames that wait for the reader at
about 75% load still fill 32 descriptor entries now and then, and only a bound with some
allowance, or entries that are freed before the result leaves the engine, would cover that.

The engine's worst synthesized path stays at -206.6 ps, from ``res_ready`` into the ingest's
setup pointer, as with 32 descriptor entries alone. The engine gains 521 input pins, 1,322 in
all along its 210 um edge, about 0.16 um apart against 0.26 um now, and 521 input registers at
that edge. The top stays within its size limit by 1,788 cells. The plan's sizing of the reorder
buffers for four engines of 16 frames no longer holds with 32 descriptor entries.

Not run: layout, timing of the top, gate-level simulation, coverage, mutants and equivalence.
The specification and the interface still describe one beat a cycle and 16 descriptor entries.

Outcome
-------

The change is kept as runs/trial41_two_beats.patch, written by ``git diff`` against commit
5f22ba0's RTL, and is not applied. It needs a new layout of the engine and of the top, its
engine misses timing by about 200 ps before any wire, ``+test=owner`` would need a new setup,
and it still falls short at 73 and 74 bytes. Main keeps its RTL, which is the one being laid out.
