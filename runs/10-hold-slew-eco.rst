Hold padding, slew margins and the ECO stage in the build
   ``make`` now runs the ECO stage between detailed routing (``5_3_fillcell``) and the final stage
   (``5_route``). It extracts the routed database in a session of its own, reads that extraction at both corners
   in the flow's mode, and passes the database through unchanged when nothing misses. Otherwise it repairs slew
   and load (10% margins), setup and hold (the same padding procedure, on the flow's 10 ps margins), legalises
   only the new and resized cells, routes the changed nets globally, and then routes every net again in detail
   from its guides.

   Tried on the routed database of run top-25 (its 5 um margin and its constraints' predecessors, with the new
   constraints): before, setup -12.9 ps at SS, hold -62.4 ps at SS and -41.0 ps at FF (the scan inputs, now timed
   in the flow's mode), 209 slew pins. After repair_design (168 buffers, 125 resized) setup was +11.9 ps and 20
   slew pins were left; hold padding put 168 buffers on 90 endpoints, after which none was under 10 ps. 821 nets
   were routed again globally. A first version then kept the other nets' wires and cleared their guides: the
   detailed router's first iteration ripped up those wires window by window, and its violations reached 26,291
   at 40% of the iteration, against 3,811 at the same point of the full route of top-25, so it was stopped. The
   stage now removes every wire and routes all nets from their guides, a full detailed route (checked up to the
   start of detailed routing: every net to route has guides).

Development run dev-26 (commit ``f4c6164``, tile-11 views)
-----------------------------------------------------------

Floorplan to global routing on 8 threads, to judge the stage changes before the build run.

- Placement: repair_design with the 35%/30% margins found 2,047 slew and 21 load violations and inserted 1,116
  buffers (8 s); setup after placement +4.0 ps.
- Tree: setup +10.3 ps, hold +10.0 ps on placement estimates after the tree stage's repair.
- Global routing: first route 12 min 57 s with 48 overflows (M6 40, M7 8), carried to the detailed router as
  before; repair_design to the limits 923 s (153 slew violations); setup repair to 30 ps 60 s; the second
  repair_design 31 s (6 slew violations).
- Hold padding stopped the stage in its first round: with the global routes as the parasitics source, the
  estimator routed the new net itself, without -allow_congestion, and raised GRT-0232 and EST-0104. The
  round's buffers now go in with placement parasitics between ``global_route -start_incremental`` and
  ``-end_incremental -allow_congestion``.
- The padding's search bound was passed in seconds where ``find_timing_paths`` takes ps, so it found only the
  endpoints under about 0 ps (a test of the padding on dev-26's tree database ended at +0.1 ps, far_data[109],
  while it reported none under 15 ps). Fixed before the build run.

Build run tile-12 and top-26
----------------------------

``make signoff`` in a fresh clone, with ``build/`` a link to an empty folder, started at commit ``f4c6164``
(tile 6 threads, top 12, sign-off 12). Four commits came in while it ran, each before the stage that reads the
changed file, and none changed an input of a stage already built, so each stage ran on the files of the last of
them (the pending file of ``115bbc1`` is read only by sign-off):

- ``707d4a7`` (ECO stage routes every net again) and ``4fd2221`` (padding edits with placement parasitics) during
  the top's tree stage;
- ``69b0f45`` (padding bound in ps) during the global routing stage's first repair, before the stage sources
  ``hold_pad.tcl``;
- ``384d218`` (ECO stage writes its database whatever violations remain), ``115bbc1``, ``a7b9e76`` (the ECO
  stage repairs slew again after its padding) and ``645717a`` (its own routing report name, no extraction after
  its write) during detailed routing.

Tile-12 is tile-11 rebuilt: its routed layout picture is byte-identical to tile-11's.

Top-26 global routing: first route 12 min 55 s, 27 overflows (carried to the detailed router), 1,354,744 um;
repair_design to the limits 765 s (153 slew and 2 load violations, 271 buffers, 14 resized); setup repair to
30 ps 48 s (113 endpoints); the second repair_design 23 s (6 slew violations); hold padding in four rounds
(1,792 endpoints under 15 ps at first, worst -12.4 ps; 1,965 buffers). At the end of the stage: setup +31.5 ps,
hold +15.0 ps on the global routes, and 5 pins over the slew limit, worst 516.1 ps at the input of a padding
buffer. That buffer is one of those put in front of a tile pin: the padding places each buffer at the
endpoint's instance origin, which for a tile lies up to 80 um from the pin, so the buffer drew a long wire.
Detailed routing of this first top-26 attempt stalled: 7,550 violations after its first iteration, 1,313 after
the second, then 314 and between 251 and 291 from the 4th to the 18th iteration (run top-25 reached 22 by its
9th). The route was stopped at its 18th iteration. The padding placed its buffers at the endpoint instance's
origin, which for a tile pin is the tile's south-west corner (``g_row[0].g_col[1].u_tile/bcast_data[357]`` lies
at x 119.28 um, y 101.52 um on the tile's south edge, the tile's origin at x 103.68 um), and that was first
taken for the cause: the padding now places each buffer at the endpoint pin, and its setup query sorts by slack
(commit ``a090787``), and the build was restarted with ``make signoff`` in the same folder, which rebuilt the
top from its global routing stage. The tile and the top's stages up to the tree are the earlier ones, whose
inputs the fix does not touch.

A closer reading of the 15th iteration's report does not bear that cause out. Binned by 5 um, the violations
lie at x 105 to 110 um and y 135 to 140, 220 to 228, 305 to 315 and 390 to 400 um, which is the west edge of
each column-1 tile about 37 um above its origin, where the tile's eight control pins sit on M4 within 4 um
(``clk`` at y 227.04 um, then ``rst_n``, ``scan_en``, ``test_mode`` and ``tile_index[0:3]`` every 0.48 um down
to y 223.15 um, for the row-1 tile). The nets in them are those pins' nets (the column's ``rst_n``, ``scan_en``
and ``test_mode`` nets, the ``tile_index`` tie cells, and the clock buffer beside the tile's clock pin), and
the shorts are on M6 just inside the tile outline (x 108.864 to 109.163 um) against the tile's own VDD and VSS.
This is the failure seen at the column-0 tiles in runs top-24 and top-25, now at column 1. Why column 1 is not
known. The 10 um west margin moved every column 5.184 um east against the top's M7 straps, which alternate every
2.7 um: the strap nearest the tiles' west edge is now 0.48 um outside it at column 1 (top-25: 0.6 um inside at
column 0, the failing column then), but also 0.38 um outside it at column 3, which has no violation in the
report, so the strap position alone does not explain it. Left open for the next session.

Top-26 global routing again, with the buffers at the pins: first route 13 min 47 s; repair_design to the limits
736 s (153 slew violations); setup repair to 30 ps 54 s; the second repair_design 25 s (6 slew violations);
padding in three rounds (1,792 endpoints under 15 ps at first, worst -12.4 ps; then 35 and 3; 1,976 buffers).
At the end of the stage: setup +31.5 ps, hold +15.0 ps, and no pin over the slew or load limit on the global
routes.

Detailed routing of the second attempt stalled the same way: 7,884 violations after the first iteration, 1,286,
886, 311, then 290 down to 264 by the 10th iteration (the 10th iteration's report: 261, about 190 of them at the
column-1 tiles' control pins). The padding's placement was therefore not the cause. The route was stopped at
its 10th iteration, at 12:13, because at about 2 minutes an iteration its remaining 54 iterations, the ECO stage
and sign-off would not have ended in this session.

Routing at the tiles' west-edge control pins
---------------------------------------------

Each experiment read the global routing database of the second attempt, made every net special except the 112
nets on the tiles' ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and ``tile_index`` pins (so that nothing else
was routed or in the way), and ran ``detailed_route`` for 12 iterations on 12 to 14 threads, about 5 minutes
each.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Experiment
     - Violations (1st / 12th iteration)
     - By tile column (0 / 1 / 2 / 3), 12th iteration
   * - The stage's own guides
     - 761 / 233
     - 55 / 172 / 6 / 0
   * - Without the top's M7 strap pieces within 1 um west of each column (2 removed, at columns 1 and 3)
     - 761 / 233
     - 55 / 172 / 6 / 0
   * - The 112 nets routed globally again alone, the tile a core cell as in the stage
     - 732 / 285
     - 95 / 190 / 0 / 0
   * - The same with the global routing grid shifted by 0.3 um in x
     - 3,397 / 383
     - 108 / 215 / 21 / 39
   * - The same, the tile a block master while the global router runs
     - 18 / 0 (0 from the 4th iteration)
     - 0 / 0 / 0 / 0
   * - The tile a core cell, with global-routing obstructions on M5 to M7 reaching 1 um and 0.5 um around each
       tile's control pins, removed before detailed routing
     - 93 / 55
     - 0 / 52 / 0 / 0 (52 in the report)

So the violations follow from the global routes alone: the stage routes with the tile as a core cell, so that
FastRoute may use M7 over the tiles (as a block master, every layer over it is closed), and the guides then
reach the tiles' M4 control pins from M7 through the first gcell inside the tile (for example, the guides of
``clock_pin_g_row1_g_col1_u_tile_clk`` run M6 to x 108.87 um, M7 down the tile's first gcell column, then M6,
M5 and M4 at the pin, where those of the same net at column 3 stay on M1 to M4 outside the tile). Detailed
routing cannot follow them past the tile's M6 and its halo, and stalls. With the tile as a block master the
same nets route clean; with obstructions over the pins, columns 0, 2 and 3 route clean and column 1 keeps 52.
Why column 1 differs is still open (all routing layers' tracks have the same offset at every column's edge).

Next: global routing must reach the tiles' edge pins from the channel while it keeps M7 over the tiles, for
example by routing the nets of the tiles' edge pins in a pass with the tile as a block master, or by
obstructions over the pins that also cover column 1's case. This is to be judged at detailed routing of these
nets alone, as above, before the next build.

A last experiment widened the obstructions to 1.5 um on either side of each tile's west edge and 1 um above and
below its control pins, on M5 to M7: 34 violations after the first iteration, 3 after the ninth, all on one net
(``net30``, a ``tile_index`` tie net of tile (0,1)), at the column-1 edge. The global routing stage and the ECO
stage's global route now create these obstructions while the global router runs and remove them before the
database is written (commit ``5f13021``), which run top-26c below used.

Top-26c: the build restarted from global routing with the pin obstructions (commit ``5f13021``). First route
12 min 15 s, 58 overflows (27 without the obstructions), 1,366,312 um; repair_design to the limits 1,113 s (218
slew violations, 410 buffers); setup repair to 30 ps 85 s, which ended at -21.0 ps on one endpoint
(``g_column[3].u_bcast.near_data[62]``, the column-3 read path; top-26b: +31.5 ps); padding in four rounds
(1,896 endpoints under 15 ps at first, worst -45.4 ps; 2,332 buffers). At the end of the stage: setup -34.5 ps
(TNS -305.5 ps), hold +15.0 ps, and 3 pins over the slew limit, worst 598 ps at a padding buffer's input. So the
obstructions cost setup on the read path, and the padding, which guards only the padded endpoint's own setup,
cost another 13.5 ps on endpoints that share its nets.

Detailed routing of top-26c converged at the tiles' control pins: 7,537 violations after the first iteration,
then 942, 529, 9, and 1 from the 5th iteration on (top-26b: 7,884, 1,286, 886, 311, and about 265 from the
10th). The one left is an M6 short of ``net8542`` against the halo obstruction at x 99.125 um, y 156.03 um, on
the east edge of tile (0,0). The route was stopped at its 24th iteration (of 64) at 14:36, still at that one
violation, because the iterations left, the ECO stage and sign-off would not have ended in this session. So the
ECO stage, the final stage and sign-off of top-26c have not run, and its routed timing and slew are not known.
Its global routes missed setup by 34.5 ps (above), which the ECO stage is there to repair on the extracted
parasitics.

``doc/images/elda_rtu_placed.png`` shows top-26c's global routing database (written by
``scripts/layout_picture.sh``): the 10 um west margin, the tile columns and the strip. No routed picture of the
current outline exists; the README's routed picture is run top-25's.
