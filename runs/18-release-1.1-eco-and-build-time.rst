Release 1.1 at the top: the ECO stage, and where a build's time goes
=====================================================================

Run top-33 (record 17) routed release 1.1's top with no violation. This record follows it through the ECO
stage and says where the time of a whole build goes on this machine (15 cores, 48 GiB), against the five-hour
aim of the release.

ECO round 1 with the other nets' wires kept (commit ``d859c78``)
----------------------------------------------------------------

``make signoff`` in run top-33's build, at 12 threads a top stage. The round read the extracted routed
database (setup -64.5 ps at SS, hold -7.8 ps at SS and -8.8 ps at FF, 72 pins over the slew limit) and
repaired it on placement estimates to setup +13.8 ps, hold +16.4 and +10.0 ps, no slew pin: 276 cells added
(190 of them hold buffers), 23 resized, 602 nets routed again; every other net kept its wires. The round's
repair gave the same figures and cell counts each time it ran (four runs: record 17's, this one, the try
below and the full-route round, at 12 and 15 threads); the cells themselves were compared only near one register.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Detailed route step
     - Kept wires (this round)
     - Full route (run top-33's routing stage)
     - Note
   * - pin access
     - 2 min 23 s
     - 2 min 26 s
     -
   * - iteration 0
     - 62 min 25 s, 5,419 violations
     - 63 min 45 s, 13,029 violations
     - CPU 11 h 43 min against 11 h 36 min
   * - iteration 1
     - 49 min 53 s, 489 violations
     - 60 min 45 s, 1,743 violations
     -
   * - iteration 2
     - stopped at 90% (4 min 28 s)
     - 11 min 56 s, 976 violations
     -

In its third iteration the router stopped on ``[ERROR DRT-1231] Pin g_column\[1\].u_bcast.near_data\[126\]$_DFF_P_/SI
does not have access point``. That register, its neighbours within 2 um and its scan input's net are the same
in the round's legalized database as in the routed one (a scratch script, not committed, read on both databases): the
round touched nothing there, so the router met the pin when it ripped up a kept net to repair a violation.
The stage's handler for DRT-1231 removes the wires of the nets that the error names and routes again, but in
this OpenROAD version the error that the Tcl ``catch`` returns is the bare code, with no pin or net in it, so the
stage stopped ("eco: DRT-1231 names no routed net"). Nothing of the round is used.

Two things follow. Keeping the wires does not shorten the router's passes over the grid at the top: the first
pass cost what the full route's did, to the minute, and the second 11 minutes less. And the kept-wire route
brought a failure that the full route of the same database had not. Commit ``7cf43c2`` therefore routes every
net again in each round, as release 1.0 did (the kept-wire route stays behind ``ELDA_ECO_KEEP_WIRES=1``), and
gives the ECO stage all 15 threads (``TOP_ECO_THREADS``), since it runs alone at the end of the flow.

A probe of the pass's fixed cost
--------------------------------

``detailed_route`` on the tile's routed database (``5_2_route.odb`` of tile-17) with no net left to route, at 3
threads (scratch script ``noop_dr.tcl``, not committed): pin access 10 minutes, then one pass over the grid in
8 min 45 s with 24 min 34 s of CPU and no violation, after which the router stopped. The tile's full route took
34 min 19 s of CPU for the same pass. So about 72% of a pass's work does not depend on the nets routed in it; it
grows with the area (the top's 179,738 um2 against the tile's 6,934 um2: 11 h 36 min of CPU against 34 min,
0.23 against 0.29 CPU seconds a square micron).

A try that was dropped: the global router's incremental mode opened before the repairs (worktree, scratch,
stopped before detailed routing), so that the new nets would be routed over the kept routes of the others. It
routed 514 nets, and its congestion report showed 0.44% of the resources used, as the plain route on the
routed database does (0.48%): it did not count the kept routes either.

Where a build's time goes
-------------------------

Stage times on this machine, from the logs of runs p2 (tile-17 and top-32, commit ``0175e64``, ``make all`` from
an empty folder) and p3 (top-33), at the pinned thread counts (tile stages 12, top stages 12):

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Stage
     - Time
     - Run
   * - tile: synthesis to final stage and views
     - 69 min
     - p2, 20:14 to 21:23
   * - top: synthesis to clock tree
     - 32 min
     - p2, 21:23 to 21:55
   * - top: global routing stage (its first global route alone 30 min 30 s)
     - 90 min
     - p2, 21:55 to 23:25
   * - top: detour step
     - 9 min
     - p3
   * - top: detailed route
     - 2 h 41 min
     - p3
   * - top: ECO round (repair, full detailed route), at 15 threads
     - 3 h 8 min
     - top-33, round 1, 09:25 to 12:33 UTC
   * - top: sign-off, own checks beside it
     - about 35 min
     - earlier top sign-offs on this machine

Up to the end of the detailed route that is 6 h 1 min, before any ECO round or sign-off. The detailed router's
two full passes take about an hour each at 12 threads whatever they route, and a build runs them at least
twice (the routing stage and each ECO round that finds a miss). The tile's sign-off already runs beside the
top's flow and the own layout checks beside the top's sign-off (``make signoff``). Under five hours needs at
least one of: a route with no ECO round after it, a cheaper pass of the router, or the top's flow started before
the tile's ends; none of them is in hand.

ECO round 1 with every net routed again (commit ``3e936e5``)
------------------------------------------------------------

``make all`` in run top-33's build, the ECO stage at 15 threads. The round's repair was the same as above
(276 cells added, 23 resized, +13.8 ps of setup on the estimates); its full detailed route left 5 violations, and
on the extracted wires setup was -86.9 ps at SS, hold +4.0 ps at SS and -1.4 ps at FF, with 6 pins over the slew
limit: the full route of the nets that the round did not touch took back 100 ps of setup. Round 2 repaired that
to +12.5 ps of setup, hold +15.1 and +10.0 ps on the estimates (43 cells added, 12 resized, 119 changed nets) and
was stopped in its detailed route when the session ended. The round's log was read only for these figures;
its worst routed path was not read. ``5_4_eco1.odb`` stays in the build for the next run (commit ``3e936e5``).
