Run 21: release 1.0, make signoff from a clean checkout
========================================================

Run 21 is ``make signoff`` in a fresh clone of commit 6ef44a0, with ``build/`` linked to an empty
folder, 12 threads (the Makefile's default at that commit) and the engine's sign-off at four jobs
beside the top's router. It is the first top built on the engine views whose input setup and hold
are slew tables (runs/trial21_views.rst). It started at 21:42 UTC on 2026-12-28. The session
that started it ended before the top was finished, so this record holds the stages reached; the
stages saved on disk are kept, and ``make signoff`` resumes from them when their inputs are
unchanged.

Engine
------

The engine rebuilt to the same figures as run 16: 47,403 logic cells, 507,763 um of wire, 0
router violations after 56.2 minutes of detailed routing (22.9 GB), setup +7.2 ps at SS and hold
+5.9 ps at FF in mode func, IR 0.279%, power 50.24 mW. Its sign-off ran beside the top's
routing and read:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3202 s
   PASS  mutants      2 of 2 items passed, 3316 s
   SIGNOFF PASS csum_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

The top's global routing ECO on the new views read, against run 20t's on the old ones:

.. code-block:: text

   run 21:  setup at slow in mode func, worst 2.5 ps, 0 endpoints failing, 5 pins over their slew limit
   run 21:  hold at fast in mode func, worst 7.8 ps, 0 endpoints failing
   run 20t: setup at slow in mode func, worst 7.4 ps, 0 endpoints failing, 3 pins over their slew limit
   run 20t: hold at fast in mode func, worst 7.8 ps, 0 endpoints failing

Its detailed routing followed run 20t's course (35,720 markers after the first iteration against
34,403, 4,578 after the fourth against 4,804) and stopped at its bound of 16 iterations with 17
markers left (run 20t: 1), after 230.1 minutes on 12 threads. The routed ECO, which routes the
nets of the router's last markers again, started at 03:32 and had not finished when the session
ended.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Note
   * - Engine synthesis to global routing
     - 22:16
     - placement 13 min, global routing 13.5 min
   * - Engine views from global routing
     - 22:21
     - 3 corners, each with its input tables
   * - Engine detailed routing
     - 23:14
     - 56.2 min, 22.9 GB
   * - Engine ECO, finish, final views
     - 23:26
     -
   * - Top synthesis to global routing with its ECO
     - 23:40
     - ECO 30.5 min
   * - Engine sign-off
     - 00:22
     - 56 min, beside the top's routing
   * - Top detailed routing
     - 03:32
     - 230.1 min, 17 markers left for the ECO
   * - Top routed ECO
     - not finished in this session
     -

Not run: the end of the top's routed ECO, its last ECO stage, finish, sign-off, the own
checks and the hand-off views.

The build machine was replaced before the next session, and the saved stages were lost with it.
The release was run again from the start as run 22 (runs/run22_release.rst).
