Release 1.0
===========

Release 1.0 of Elda-RTU is the block that run clean-28 built from commit ``5650cf0`` (one ``make signoff`` from
a fresh clone with an empty build folder, ``runs/12-clean-signoff.rst``): tile run tile-13 and top run top-28.
The commits after it up to the release change no design input: ``bd493ec`` removes the three pending rows of run
top-26d that nothing failed under any more and commits the top's LEF and Liberty views of top-28 with their
``[[rebuilt]]`` entries, and the others change records and documents.

Runs on the build of clean-28
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Verdict
   * - ``make signoff`` (clean-28), from a fresh clone
     - ``5650cf0``
     - tile SIGNOFF PASS; top SIGNOFF FAIL, only on the two stale pending rows (every item of every check
       passed); own checks all passed; 5 h 34 min
   * - ``signoff run signoff/elda_tile.toml --release`` (3 threads, beside the top's flow)
     - ``5650cf0``
     - SIGNOFF PASS, 27 passed (the tile's configuration and inputs are the same at every later commit)
   * - ``make signoff`` again in the same clone after ``git pull`` to ``bd493ec``, which rebuilt no stage (every
       stage's content stamp matched) and ran the sign-off of both levels and the own checks
     - ``bd493ec``
     - tile SIGNOFF PASS (26 passed), top SIGNOFF PASS (29 passed); own checks all passed (scan shift 652, flat timing 20, flat clock tree 9, targets 11, slices 5), and ``make signoff`` ended with "signoff passed" (exit 0)
   * - ``signoff run signoff/elda_rtu.toml --release`` (8 threads), from the main checkout with ``build/`` pointed
       at the clean run's build folder
     - ``bd493ec``
     - SIGNOFF PASS, 31 passed (``lock``, ``rebuilt`` 3 of 3 and ``record`` 19 of 19 among them); 02:29 to 03:28, beside the second ``make signoff``

Own checks
----------

The first run's own checks (clean-28) all passed: scan shift 652, flat timing 20, flat clock tree 9, targets
11, slices 5 (figures in ``runs/12-clean-signoff.rst``). The second ``make signoff``'s: all passed (scan shift 652, flat timing 20, flat clock tree 9, targets 11, slices 5), and ``make signoff`` ended with "signoff passed" (exit 0).

Hand-off views
--------------

``views/elda_rtu.lef``, ``views/elda_rtu_slow.lib`` and ``views/elda_rtu_fast.lib`` were copied from
``build/views/elda_rtu/`` of run clean-28 (written by ``make views``, each Liberty model in a session with its
corner alone, from an SDC without a driving cell on the clock ports). The release run's ``rebuilt`` check
compared them with the build's: 3 of 3 items passed.

Times
-----

Clean build to views 4 h 30 min, sign-off and own checks 1 h 4 min (run clean-28); the second ``make signoff``
and the top's release run side by side: 1 h for the release run and 1 h 19 min for the second ``make signoff``.
