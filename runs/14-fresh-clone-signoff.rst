Fresh-clone make signoff of the release commit (run clean-29)
=============================================================

One ``make signoff`` in a fresh clone of commit ``fe17273`` (the release 1.0 commits plus records; no design
input changed since ``5650cf0``, the commit of run clean-28), with ``build/`` a link to an empty folder under
``/var/cache``, started 2026-12-27 04:24:50 UTC at the pinned thread counts (12 threads a top stage, 6 for the
tile, 12 for the sign-off). Its purpose is the project's closure criterion in one run: SIGNOFF PASS at both
levels and every own check passed, from an empty build folder, with the pending list empty.

Stage results against run clean-28
----------------------------------

Each stage's saved result was compared byte for byte (``cmp``) with the same file of run clean-28 as soon as it
was written.

.. list-table::
   :header-rows: 1

   * - Result
     - Written (UTC)
     - Same bytes as clean-28
   * - tile: LEF and Liberty views at SS, TT and FF (``build/elda_tile/views/``)
     - 05:00
     - yes, all four
   * - top: ``4_cts.odb`` (after the tree and its repair)
     - 05:20
     - yes
   * - top: ``5_1_grt.odb`` (global routes and their repair)
     - 06:15
     - yes
   * - top: ``5_2_route.odb``, ``5_3_fillcell.odb`` (detailed routing)
     - 07:30, 07:31
     - yes
   * - top: ``5_4_eco1.odb`` (ECO round 1)
     - 08:37
     - yes
   * - top: ``5_4_eco2.odb`` and ``5_route.odb`` (ECO round 2 and swap step)
     - 09:41, 09:43
     - yes
   * - top: ``6_final.odb`` (final stage)
     - 09:43
     - yes

Every compared result so far is the same as clean-28's, whose top passed every item of every check; the
sign-off, which is the only judge, had not run on clean-29's build when this record was last written.

Stage times
-----------

The stages took 1.2 to 1.6 times as long as in clean-28 at the same thread counts, and their CPU time grew
alike, so the machine ran each thread slower, not under a heavier load (load average about 1 during the
single-threaded repairs):

.. list-table::
   :header-rows: 1

   * - Stage (log)
     - clean-28 elapsed, CPU user
     - clean-29 elapsed, CPU user
   * - tile placement (``3_3_place_gp``)
     - 2:04, 195 s
     - 3:10, 290 s
   * - tile detailed routing (``5_2_route``)
     - 9:46, 3,096 s
     - 13:37, 4,295 s
   * - top tree (``4_1_cts``)
     - 2:16, 202 s
     - 3:11, 278 s
   * - top detailed routing (``5_2_route``)
     - 1:00:18, 35,648 s
     - 1:14:52, 44,895 s

The tile took 36 minutes to its views (29 in clean-28), the top 20 minutes from there to its tree (11), global
routing 55 minutes (41), detailed routing 75 (61), and the two ECO rounds 66 and 64 minutes (61 and 58). The top
reached its final stage at 09:43, 5 h 18 min into the run (4 h 21 min in clean-28); the sign-off of both levels
and the own checks took 65 minutes in clean-28. At this pace the whole run takes about 7 h, more than
the 5 h 34 min that the earlier records give for it.

Checked while the run went on
-----------------------------

The routed picture of the top shows no M7 wires over the top tile row (noted in
``runs/12-clean-signoff.rst``). Read on clean-28's routed database (``6_final.odb``, OpenROAD's Python, one
thread; the script was not committed): the M7 wire length that runs upright within each tile row's height is
127,297 um on 1,663 nets over row 0, 115,947 um on 1,489 nets over row 1, 106,298 um on 1,361 nets over row 2,
and 626 um on 13 nets over row 3. Every tile stands in R0 with its signal pins on its south edge. The three broadcast nets read in full
(``bcast_data[103]``, ``[27]`` and ``[85]`` of tile (3,1)) start at a driver in the channel between rows 0 and 1
(y 183 to 184 um), climb on M7 (one of them partly on M5 in a column channel) and drop to M5 at the south edges of the two tiles that they feed, those of rows
2 and 3 of their column. No net needs to pass over row 3, since no tile lies north of it; the picture shows what
the netlist asks for. Only those three nets were read wire by wire.
