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
