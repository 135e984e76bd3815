Top routing to the end, the ECO stage's first run, content stamps
====================================================================

This record continues run top-26c (``runs/10-hold-slew-eco.rst``): its global routing database, written by
``make signoff`` in a fresh clone at commit ``5f13021``, whose detailed routing was stopped at its 24th
iteration with 1 violation.

Content stamps in the build
---------------------------

Each stage's result now depends on ``build/stamps/NAME.sha256``, the SHA-256 sums of the stage's source
inputs, which ``flow/stamps.mk`` writes again only when that content changes (commit ``57c927d``). Before, a
checkout laid anew gave every source file a new date, and ``make`` rebuilt both levels from synthesis. Seen on
a small make file before it went in: a first run builds, a second does nothing, ``touch`` on an input does
nothing, a change of content rebuilds, and a missing input stops the stamp's rule with an error.

Run top-26d: detailed routing of top-26c's global routes
--------------------------------------------------------

The same database routed again in detail, to its end (64 iterations, 12 threads), with the routing stage of
commit ``5f13021`` (``make TOP_RESTART=1 top-detail-route`` in the clone, whose files are those of that
commit). Its first iteration repeated top-26c's exactly (7,537 violations at 100%).

The one violation of top-26c: ``net8542`` runs from the repeater ``wire8543`` (BUFx16f) in the strip (x 97.8
um) to ``scan_in[7]`` of tile (3,2). Its global route climbs on M7 in the 0.57 um global-routing column from x
98.61 to 99.18 um, across the east edge of tile (0,0) at x 98.928 um, and turns onto M6 there. The floorplan's
M6 obstruction covers the tile and 0.2 um beyond it (to x 99.128 um), so of that column 0.05 um is free on M6,
and the via's M6 shape overlaps the obstruction by 3 nm (the short at x 99.125 to 99.128 um, y 154.30 um). The
global router counts a horizontal layer's capacity where the tracks cross a cell's edge, which the obstruction
does not reach. Routed alone (every other net held), the same net routed clean by the 3rd iteration, so the
fault needs the crowd around it.

Rejected: bands on M2 and M6 at the tiles' west and east edges while the global router runs (0.8 um, the halo
and more than one cell), to close those cells' horizontal capacity. On top-26c's tree database, the first
global route then had 641 overflows (M6 484, M7 126) against 58, and still 11 M6-M7 via cells across a tile's
west or east edge against 16 (counted from the guides). Not committed.

Kept: the ECO stage now reads the routing stage's report, counts its violations as misses, and removes the
wires of the nets named in them, which it then routes again globally and in detail with the rest of its
changes (commit ``6afb426``). The report's reading was seen to stop on a missing report and on a line it does
not read.

Top-26d's detailed routing ended after its 64 iterations in 1 h 15 min (the routing stage's own log) with the
same one violation, on the same net, 3.9 um lower (x 99.125 um, y 150.40 um, M6 short against the halo). No
antenna violation was found after it.

The ECO stage's first run to its end
------------------------------------

``make TOP_RESTART=1 top-eco`` at commit ``f15212d``, from the main checkout with its ``build/`` pointed at the
clone's build folder, on top-26d's routed database (12 threads).

- Extraction 18 s; the repair session read the SPEF at both corners and the constraints in the flow's mode in
  35 s.
- Before: setup -56.9 ps at SS (26 endpoints under the 10 ps margin), hold -14.6 ps at SS and -14.1 ps at FF,
  114 pins over the slew limit (worst 552 ps at the input of a padding buffer from the global routing stage,
  most of the rest at about 395 ps on one net's loads), and the routing stage's one violation (``net8542``).
- repair_design (10% margins): 130 slew violations found, 76 buffers, 2 resized; 10 pins left over the limit.
- Setup repair: -56.9 to +1.1 ps at SS (RSZ-0062: the 10 ps margin not reached; 7 cells resized, 2 buffers
  removed, 1 inserted).
- Hold padding: 195 endpoints under 10 ps (worst -14.6 ps), 240 buffers, then 3 and 3 buffers; after it, hold
  +18.4 ps at SS and +10.0 ps at FF, setup still +1.1 ps. The second setup repair and padding round changed
  nothing that the figures show; the second repair_design still left 10 pins over the slew limit.
- 320 cells added in all (243 padding buffers), 9 resized; legalization moved only those (2 s).
- 624 nets routed again globally (14 s), ``net8542`` among them, then every net in detail from its guides:
  13,043 violations after the first iteration, then 1,361, 797, 21, 1 and 0 after the 6th iteration; 51 min.
  So the stage's full detailed route converged where the routing stage's had stalled at 1.

Final stage and sign-off of the first round (run top-26d, round 1)
------------------------------------------------------------------

``make TOP_RESTART=1 top-final`` (6 min), then ``signoff run signoff/elda_rtu.toml -j 12 --record`` (42 min, 41
of them in drc). The tile's own sign-off was run again first into the same build folder (SIGNOFF PASS, 27
checks, the figures of tile-11 and tile-12), since the top's ``levels`` check reads it.

SIGNOFF FAIL, 25 checks passed. Passed for the first time on the current outline: drc, lvs (no short), ir,
routing's own items (0 violations), power (238.6 mW), levels, goals. Failed or open:

- slack: setup -27.9 ps at SS on one endpoint, ``rd_out[80]`` of bank 0 word 0 to
  ``g_column[3].u_bcast.near_data[80]``, whose last four repeaters (BUFx16f, 62 to 107 ps each) came from the
  round's repair; hold -0.22 ps at FF on one endpoint, ``ray_data[66]`` to ``u_ray_intake.launch_ray[66]``.
- electrical: 7 pins over the 320 ps slew limit at SS (3 at TT, 2 at FF), worst 450 ps at ``wire23978/A``:
  net23978 is a BUFx12f driving one load 110 um away with 56 fF of wire, a route much longer than the
  distance. repair_design sizes its buffering by the estimated route, so it left these nets as they were.
- clocks: one clock pin at 110.5 ps of slew at TT (limit 60 ps), ``u_fill_path.g_entry[0].stored_data[73]``,
  on a split clock gate's net whose other sink is beside the gate and which reaches this register 38 um away
  (22.6 fF of wire).
- routing: the pending row for routing has nothing left to cover and is to be removed.

The final report of the flow read the same setup endpoint (-27.9 ps). The ECO stage now runs in two rounds
(commit ``e1abf58``), and routes again on fresh global routes the nets still over the slew limit after its
repair (commit ``41aa4a3``).

Round 2 (``5_4_eco2``), on round 1's database: before, setup -27.9 ps at SS, hold +5.3 ps at SS and -0.9 ps at
FF, 7 slew pins. After repair_design 6 pins were left; setup repair brought setup to +10.4 ps; padding and a
second setup repair left hold +19.7 ps at SS and +10.0 ps at FF. 27 cells were added (20 padding buffers), and
62 nets were routed again globally, 6 of them for slew (net23978, net18922, net20021, net23408, net21548,
net20906). A first start of this round without the slew nets was stopped in its detailed route.
