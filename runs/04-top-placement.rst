Runs top-1 to top-6: top placement at 941 ps
============================================

The top was synthesised with the tiles and the SRAMs as macros and placed with timing repair at SS, ideal clocks.
The tile's timing views come from the placed tile without its clock tree, so paths through tile pins are estimates.

Runs top-2 and top-4 found the strip's long paths (run top-2, stand-in tile views)::

    hit_ready -> u_hit_queue.hit_tri_id[*]           856.2 ps  +21.8 ps   7 levels, fanout-58 buffer
    tile result_out_tile -> u_ray_intake.ray_ready   836.2 ps  +48.4 ps  13 levels after a tile output

Both paths start at a pin and pass logic before their first register, and the tile's clock tree would add about
170 ps to the second. The RTL then registered the valid pins of the command, ray and fill ports, the result return
into the dispatcher (one cycle later, counted conservatively) and ``hit_ready`` (into one flop and one clock-gate
enable). In run top-4 the tile views carried an unbuffered clock pin of 129 fF with a 2,580 ps arc, which made
every tile output look early, so its tile paths were not judged. The views were then written with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - WNS SS
     - TNS
     - Placed cells
     - Cell area (um2)
   * - top-2
     - stand-in, 92 x 79.38 um
     - +21.8 ps
     - 0
     - 29,525
     - 4,442.5
   * - top-4
     - placed tile, clock arc unbuffered
     - +13.5 ps
     - 0
     - 26,735
     - 4,277.4
   * - top-5
     - placed tile, ideal clock
     - +34.7 ps
     - 0
     - 25,496
     - 4,131.1
   * - top-6
     - as top-5, 24 top scan chains
     - +11.5 ps
     - 0
     - 25,530
     - 4,123.7

The worst path of run top-6 is the core reset from the strip's pipeline register to a row-3 tile, about 350 um
away::

    g_row[3].g_col[3].u_tile/rst_n (elda_tile)  649.3  637.8   11.5 (MET)

Global placement ended at the usual overflow of 0.10 but printed ``GPL-0089 Routability finished. Reverting to
minimal observed routing congestion, could not reach target``, so the top's congestion is to be read at global
routing, which was not run. Hold before repair is -1.3 ps at FF with ideal clocks.
