Runs top-8 to top-22: top scan chains, clock tree and routing
=============================================================

The top was taken from its placed database through the scan stitch, the scripted clock trunk and H-tree, the tree
builder below the trunk taps, timing repair on the built tree, and global routing. Runs top-8 to top-13 used tile
views without a clock tree inside (first the placed tile's, then a stand-in of its arcs shifted by the planned
170 ps); runs top-14 to top-16 use the views of the routed tile (clock pin 10.3 fF, insertion 120 to 165 ps at SS).

Scan chains
-----------

The top's 6,698 flops are 6,451 on ``clk`` and 247 on ``pclk``, traced from the clock ports through buffers and
clock gates. Kept apart by clock, they do not fit 24 chains of 280, so the stitch (``flow/elda_rtu/scan_stitch.tcl``
after global placement) makes 23 ``clk`` chains and one ``pclk`` chain::

    [INFO FLW-0969] scan_stitch: 6698 flops in 24 chains (23 on clk, 1 on pclk)

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 12
     - clk
     - 280
   * - 11
     - clk
     - 281
   * - 1 (``scan_in[279]``)
     - pclk
     - 247

The longest is 281, within the specification's 300. Every synchroniser's first stage is followed by its own second
stage, so no chain ends on a first stage. The floorplan check traces the same chains from the ports ("24 scan chains
of its own flops, longest 281").

Clock tree
----------

Run top-9 hung the top's registers on taps beside the last H-tree nodes, with the placed tile's views, whose clock
pin was an unbuffered 141 fF. The tile pins came at 443 to 451 ps, the top's registers at 534 to 717 ps, and hold
repair stopped::

    [INFO RSZ-0032] Inserted 9061 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Three changes followed. The H-tree lost its last buffer level, so each row-pair node drives its four tile pins. The
32 clock gates are split into 282 copies of at most 32 registers each, so that gated and free-running registers sit
at one depth of the tree. The tree builder's roots for the top's registers moved up to the trunk, ahead of the
H-tree, and after the tree each group of registers that shares a last clock stage (a gate copy or a leaf buffer) is
trimmed with delay buffers to a common arrival, the 90th percentile of the group means. The SRAMs are clocked 40 ps
ahead of that, for their 50 ps hold and their read path, and the core reset register 100 ps ahead, because its wires
to the far tiles are the top's longest. Last, the H-tree or the taps get delay until the top's mean meets the
tiles' mean register arrival.

.. list-table:: Clock at SS, latest rise, views of the routed tile
   :header-rows: 1

   * - Run
     - Tap
     - Tile pins (ps)
     - Top registers (ps)
     - Tile registers mean (ps)
     - Hold buffers
   * - top-14
     - last trunk stage
     - 394 to 395
     - 489 to 564, mean 537
     - 537
     - 3,524
   * - top-15
     - second trunk stage
     - 377.0 to 377.6
     - 421 to 552, mean 517
     - 519
     - 3,580

In run top-15 the budget of 380 ps to the tile pins is met, the insertion delay is at most 552 ps (limit 595 ps),
and apart from the deliberately early SRAMs and reset register the registers of both levels lie within 55 ps
(tile registers from the view's 120 to 165 ps inside). Most hold buffers sit on scan links and on the input ports,
whose minimum delay of 0 against the mean arrival leaves about 50 ps of clock derate to cover at FF.

Routing
-------

Global routing of the first routed placement stopped at pin access::

    [ERROR DRT-0073] No access point for g_row\[0\].g_col\[0\].u_tile/bcast_data[0] (elda_tile).

The tile pins lie on M4 and M5 tracks of the tile's own frame, and the tile corners were on the site grid only. The
floorplan now puts every tile corner on the grid common to sites, rows and the M5 and M4 tracks, 0.432 um across and
2.16 um up from the die origin, so the channels are 9.936 um between columns and 8.640 um between rows. The next
run placed about 1,700 broadcast launch registers in the narrow channels beside tile row 0, where the top has no
horizontal layer, and the router reported cells of capacity 0. Soft placement blockages now keep the placer out of
those channels.

FastRoute then never converged. With one iteration its per-layer report shows why::

    M3             1938152        873565           45.07%             1 /  7 / 363646
    M5             1538988        457374           29.72%             2 /  4 / 138114
    M7             1355471         43908            3.24%             0 /  2 / 1870

It routes the wires that cross the tiles on M3 and M5, which the tiles block, and leaves M7 nearly unused. Its
result does not change when M7 over the tiles is blocked by a region adjustment, when the M7 supply straps or the
top's M1 to M6 obstructions are removed, or when the tile's M6 obstruction is taken out of its abstract, so it gives
M7 no capacity over the tiles at all. CUGR (``global_route -use_cugr``) keeps its guides off M2 to M6 over the tiles
and uses M7 there, but it still overflows, with its bottleneck on M4 in the channels under and between the tile
rows, and it detours some nets by a millimetre (one hit-merge input reached 238 fF and 3.1 ns). The resizer's
repair on CUGR routes stops with RSZ-0074, so the flow skips it. A placement density limit of 50% in the channel
under the array did not lower the overflow and cost 20 ps of placed slack, and was dropped. The M7 straps are now
0.288 um wide every 2.7 um instead of 0.544 um pairs every 10.8 um.

The cause of FastRoute's result was found by routing 30 nets alone that run from the strip to row 1 inside
column 0. Even with no congestion at all, every one of them left the column, climbed the channel between columns 0
and 1 and came back, 30 um longer than a straight wire over tile row 0. The same happened with M7 straps and all
obstructions removed. With the tile's master class changed from ``BLOCK`` to ``CORE`` in the session, the same
nets went straight up on M7 over the tile. FastRoute closes every layer over a block master, M7 included, although
the tile's abstract obstructs only M1 to M6. The global routing stage now treats the tile as a core cell while the
global router runs (the abstract's obstructions still close M1 to M6) and makes it a block again before the
database is written. The whole top then routed with 7 overflows::

    M5             1544533        302130           19.56%             0 /  1 /  1
    M6             1407013        298846           21.24%             1 /  0 /  6
    M7             3613871        738672           20.44%             0 /  0 /  0
    Total         11586328       2224015           19.20%             1 /  1 /  7

The 7 are tie cells in the north margin that drive row-3 tile ``result_in`` pins. The pin's routing cell lies over
the tile, where no horizontal layer is free, and the jog to the tie cell is left there. The detailed router makes
such a jog in the margin. The flow's own stage cannot pass them on, because its incremental routes after repair
run without ``-allow_congestion`` (run top-18 stopped with ``GRT-0232``, run top-19 with ``GRT-0116`` in the route
after power recovery). The stage now runs in the project's script ``flow/elda_rtu/global_route_stage.tcl`` with
the same steps and ``-allow_congestion`` throughout.

Run top-20 repaired setup on the global routes to +10.4 ps (612 endpoints, worst at the bank-1 SRAM write data and
the column-3 broadcast registers), and then found 1,228 hold endpoints at FF, worst -166 ps, from row-0 tile outputs
to the hit merge's held registers. The clock nets had been routed on every layer, while the tree was built and
balanced on an estimate of M6 and M7. On the default estimate the long wire from the trunk tap to the root of the
top's own tree (``wire25429``) takes 108 ps at FF instead of 43 ps, and the top's registers come about 170 ps after
the tile outputs::

    wire25429/Y (BUFx12f_ASAP7_75t_SL)                  107.6  199.2   (default clock wire estimate)
    wire25429/Y (BUFx12f_ASAP7_75t_SL)                   43.3  110.9   (M6 and M7 estimate)
    u_hit_merge.g_held[1].t[24]$_DFF_P_/D  hold at FF  -133.5 / +10.8

Hold repair placed one buffer per iteration and was stopped. Run top-21 routes the clock nets on M6 and M7 only.
That raised the overflow from 7 to 52 (46 on M6) and brought the hold misses at FF to 770 endpoints, worst -68 ps,
still at the hit merge. Setup after repair was -23.8 ps at two row-3 tile reset pins. The resizer again placed
about one hold buffer a minute on the global routes, so hold repair was stopped, and the stage now repairs setup
only. The remaining hold misses come from the top's own branch of the tree, whose long wires keep their delay at
FF while the buffered H-tree speeds up, and the record of the top's sign-off run lists them.

Run top-22 went on to detailed routing, which stopped in its first pass::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_tri_buffer.g_bank\[0\].g_row\[0\].u_sram.u_macro/rd_out[3]
    [ERROR DRT-0255] Maze Route cannot find path of net u_tri_buffer.g_bank\[0\].g_row\[0\].u_sram.rd_out\[0\] in worker of routeBox ( 127680 0 ) ( 131670 3990 ).

All 1,001 warnings name SRAM pins. The fakeram pins are 24 nm squares on the macro's 48 nm M4 grid, and the SRAMs
stood 3.78 um up, which is 36 nm off the top's M4 tracks. The floorplan now puts the SRAM origins on the 2.16 um
grid of rows and M4 tracks (2.16 um up, the ID SRAMs at 2.16 and 45.36 um), and the core reset register is
clocked 130 ps ahead of the common arrival instead of 100 ps, for the 23.8 ps that its row-3 paths missed.

.. list-table:: Global routing
   :header-rows: 1

   * - Run
     - Router
     - Overflow
     - Note
   * - top-12
     - FastRoute
     - 15,444 congested cells at iteration 5
     - registers beside the tiles
   * - top-13
     - FastRoute
     - 506,899 units after one iteration
     - M7 3.2% used
   * - top-13
     - CUGR
     - 31,572 units, 7,358 nets
     - bottleneck M4 at the SRAMs' top edge
   * - top-16
     - CUGR
     - 45,984 units, 10,288 nets
     - narrow M7 straps, repair skipped
   * - top-17
     - FastRoute, tile as a core cell
     - 7
     - stopped on the overflow (GRT-0116)
   * - top-18, top-19
     - FastRoute, tile as a core cell
     - 7
     - stopped in the flow's incremental routes
   * - top-20
     - FastRoute, own stage
     - 7
     - setup +10.4 ps, hold -166 ps at FF, stopped in hold repair
   * - top-21
     - FastRoute, own stage, clock on M6 and M7
     - 52
     - setup -23.8 ps, hold -68 ps at FF, stopped in hold repair
   * - top-22
     - FastRoute, own stage, setup repair only
     - 52
     - setup -24.4 ps, hold -85.4 ps at FF; detailed routing stopped (DRT-0255, SRAM pins off the M4 tracks)
