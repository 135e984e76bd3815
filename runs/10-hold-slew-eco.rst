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
9th). The 15th iteration's report put them on M4 to M6 around x 108.9 um, the west edge of tile column 1, and
near each tile row's start (y 101.5, 187.9, 274.3 and 360.7 um), with shorts between signal nets and the tiles'
VDD and VSS pins and the clock buffers beside the tile clock pins. Those are the tiles' south-west corners,
where the padding had placed its buffers for the tile pins (a tile's ``bcast_data`` pins lie along its south
edge, for example ``g_row[0].g_col[1].u_tile/bcast_data[357]`` at x 119.28 um, y 101.52 um, while the tile's
origin is at x 103.68 um). The route was stopped at its 18th iteration.

Fix (commit ``a090787``): the padding places each buffer at the endpoint pin, and its setup query sorts by
slack. The build was restarted with ``make signoff`` in the same folder, which rebuilt the top from its global
routing stage; the tile and the top's stages up to the tree are the earlier ones, whose inputs the fix does
not touch.

Before the build run's ECO stage started, its script and the padding were read once more against OpenROAD
26Q2 (commands, options and units tried in small sessions; the part after detailed routing had never run).
Nothing was found that would stop the stage. Three changes followed in the ECO stage: its routing report no
longer overwrites the detailed routing stage's, the extraction and report after its write were dropped (they
read a second SPEF into scenes that already held one, never tried; the final stage extracts anyway), and slew
and load are repaired again after its padding. Two findings stay open for the next build, because they change
the routing stage's inputs: the padding's setup query should sort by slack (with several path groups at one pin
it may read a path that is not the worst), and the padding should place each buffer at the pin. The ECO stage,
like the global routing stage, runs no antenna repair after its detailed route; ASAP7 has no antenna rules, and
sign-off's antenna check is not applicable (run top-25).
