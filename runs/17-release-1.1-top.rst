Release 1.1 at the top: detoured repeater chains after global routing
======================================================================

Run top-32 (commit ``0175e64``, the release 1.1 changes) met setup at its tree (+11.3 ps at SS) and missed it by
52.8 ps after its global routing stage, where release 1.0's top (top-30) had +18.3 ps. This record finds the
cause, gives the fix, and follows the top (run top-33) from there.

Cause
-----

Both global routing results were timed again at SS with the global routes' parasitics, in a session of their
own (OpenSTA in OpenROAD, the stage's constraints, ``estimate_parasitics -global_routing``; scratch scripts, not
committed). The earlier reading of the bank select as the worst path came from placement estimates on the
routed database, which do not see the routes. On the routes, every one of the 40 worst endpoints of top-32 starts
at ``u_hit_merge.held_valid[1]`` and ends in the hit queue's stored results:

.. code-block:: text

   top-32, u_hit_merge.held_valid[1] -> u_hit_queue.g_entry[1].stored_result[97], SS, global routes
     _14944_/Y   (NAND2x1_ASAP7_75t_SL)   @ 121.4  93.2     960.5
     place18554  place18553                @ 122.5 / 157.3   1016.4
     wire27730/Y (BUFx16f_ASAP7_75t_SL)   @ 115.7  16.7     1094.1   +77.7
     wire27729/Y (BUFx16f_ASAP7_75t_SL)   @ 104.6 156.1     1176.4   +82.3
     wire27728/Y (BUFx16f_ASAP7_75t_SL)   @ 226.5 184.4     1261.2   +84.8
     _14945_/Y   (OA211x2_ASAP7_75t_SL)   @ 304.5  93.2     1387.5   +126.3
     slack -52.8 ps (launch clock 573.4 ps, capture registers 551 ps on average)

The NAND and the OA211 stand 183 um apart on one row, and the five buffers between them run 624 um, down into
the strip to y = 17 um and up over tile row 0 to y = 184 um. A scan of every chain of single-load buffers
(driver, buffers, one sink) against the direct distance from driver to sink found:

.. list-table::
   :header-rows: 1
   :widths: 45 20 20

   * - Database
     - Chains
     - Longer than 1.5 times direct plus 50 um
   * - top-32 after its tree (``4_cts.odb``)
     - 593
     - 0
   * - top-32 after global routing
     - 765
     - 25
   * - top-30 (release 1.0) after global routing
     - 883
     - 12

No chain detours after the tree, so the detours come from the global routing stage: its repair buffers each
net along the net's global route, and the router had sent these nets round the channel between the strip and
row 0. Release 1.0 had half as many, and its worst path of the same kind also climbed to y = 181 um and back, with
+33.5 ps left. Why the router detours there was not read from the router; the channel's own gcells held no
overflow at the end (the 34 left lie on the tiles' west-edge pin obstructions).

Fix
---

Three tries, each from top-32's tree (``4_cts.odb``) or its global routing result:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Try
     - Result
     - Kept
   * - ``global_route -critical_nets_percentage 10`` in the stage's first route
     - the same routes as top-32 to the last um (1,356,514 um) and the same repair figures; stopped
     - no
   * - the chains laid again inside the stage, after its first repair
     - 24 chains, 51 repeaters; after the stage setup -1087.7 ps at SS on one new net of its last repair
       (``load_slew23632`` to ``place20403``, 96 um apart, 127 fF of wire on a 92-box route), and 5 chains
       detoured again
     - no
   * - the chains laid again after the stage, as a step of their own
     - 24 chains, 51 repeaters, 0 left; setup -52.8 to -14.9 ps at SS, TNS -408 to -152.6 ps, hold +15.0 ps,
       one pin over the slew limit (``wire27905/A``, 326.6 against 320 ps, as in top-32)
     - yes

The kept step (``flow/elda_rtu/detour_stage.tcl`` with the procedures in ``detour.tcl``, run by ``make
top-grt`` after the stage, which now writes ``5_1_grt_stage.odb``) finds each chain whose path through its
buffers is longer than 1.5 times the direct distance plus 50 um, removes its buffers, puts a BUFx6f every 60 um
on the straight line from driver to sink, legalizes, and routes the new nets incrementally. The later repairs
(detailed routing, the ECO stage) size them.

Run top-33 starts from top-32's tree and its global routing stage, whose inputs are unchanged (the stage's
result, saved as ``5_1_grt_stage.odb``), and runs the step and everything after it in the build of ``5d86933``.

Run top-33
----------

The make targets ran in the build of commit ``5d86933`` (``make -f flow/top.mk top-grt-detour``, then ``make
top-detail-route`` and ``make signoff``) at 12 threads a top stage, on the same machine as top-30. Times come
from the logs.

Detour step, 02:23 to 02:32
  24 chains laid again with 51 repeaters, none left; setup -14.9 ps at SS on the global routes (``u_hit_merge.
  held_valid[1]`` into the hit queue), TNS -152.6 ps, hold +15.0 ps at both corners, one pin over the slew
  limit (``wire27905/A``, 326.6 ps against 320, as in top-32).

Detailed routing, 02:33 to 05:14
  2 h 41 min, 28 iterations, 0 violations. The first iteration took 64 minutes and left 13,029 violations, the
  second 61 minutes and left 1,743 (top-30, release 1.0 rebuilt on this machine: 65 minutes and 12,794 for
  the first). Run clean-28 had taken 61 minutes for the whole detailed route on the machine of that time.

ECO round 1, from 05:14
  On the extracted routed database: setup -64.5 ps at SS, hold -7.8 ps at SS and -8.8 ps at FF, 72 pins over
  the slew limit (top-28 at the same point: -17.0, -14.8, -14.7 ps and 39 pins). The repairs took about a
  minute and a half on the estimates: setup +13.8 ps, hold +16.4 and +10.0 ps, no pin over the slew limit;
  276 cells added, 23 resized, 602 nets routed again. The detailed route of those nets alone, with every other
  net's wires kept, did its first tenth of the first iteration in 6 min 12 s with 207 violations, against
  4 min 39 s and 725 violations for the full route of top-30: keeping the wires does not shorten the router's
  pass over the grid, only the repairs in it. The round was stopped in that detailed route when the session ended; nothing of it is used.

The worst path after the detour step is in ``runs/paths/top-33-elda_rtu-setup-detour.txt`` (a timing session of
its own on the step's result), and the routed top before the ECO stage is in
``doc/images/elda_rtu_routed_top-33.png`` (``scripts/layout_picture.sh`` on ``5_3_fillcell.odb``).

What is left
------------

The round's routed result, a second round if it misses, the swap step, the final stage, the top's sign-off
with its ``power_mw``, the new views and the release run. On this machine a whole build takes far longer than
the five-hour aim: the top's detailed route alone took 2 h 41 min. A run with the global router's derating
raised on M2 and M3 (0.5 and 0.4 against 0.25; M4 and M5 0.25 against 0.2), started from the same tree to see
whether the detailed router's first iterations get cheaper, gave 94 overflows after its first global route
(97 in top-32); it was stopped in its repair with the session, and its timing and detailed route were not read.
