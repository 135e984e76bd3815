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
nothing, a change of content rebuilds, and a missing input stops the stamp's rule with an error. In the CI
clone of commit ``c9df185``, after CI had built the tile to placement, ``touch`` on every file under ``rtl/``,
``flow/``, ``constraints/`` and ``designs/`` and then ``make tile-place`` ran no stage.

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

Round 2's detailed route (50 min) ended with 0 violations. The final stage on it read -12.1 ps of setup (2
endpoints, TNS -16.0 ps; the same read path to ``near_data[80]``, its last net now behind the round's new
repeater ``wire31101``), so the round's repair again came out about 20 ps better on placement estimates than
routed. A sign-off of that database (stopped after its first checks, when the swap step below replaced it)
read setup -12.1 ps on 2 endpoints, hold met, 2 pins over the slew limit at SS (331.2 ps at
``u_hit_merge.g_held[1].tri_id[31]``, 323.7 ps at ``place21549/Y``), and the same clock pin at 109.8 ps of
slew at TT.

The swap step (``flow/elda_rtu/vt_swap.tcl``, commit ``d43caed``) on round 2's database, after its own
extraction: 2 endpoints under 3 ps (worst -12.1 ps), 20 cells on their worst paths to SLVT, then none; 1 net
driver to SLVT for slew. After it, on the same extracted wires: setup +14.7 ps at SS, hold +20.0 ps at SS and
+2.6 ps at FF, 1 pin over the slew limit (``tri_id[31]``, 331.2 ps; its net's driver was not swapped, since the step swaps only LVT and RVT core
cells, and which driver it is was not looked into). The final
stage read +14.7 ps of setup and TNS 0.

Sign-off of run top-26d (the swap step's database)
--------------------------------------------------

``make TOP_RESTART=1 top-final``, then ``signoff run signoff/elda_rtu.toml -j 11 --record`` with the pending
rows for routing and slack removed (both checks passed in the sign-off of round 1 and of round 2 as far as it
ran), and rows added for the one data slew pin and the one clock slew pin. The views (``make views`` recipe for
the top: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) were written from this database, and the
``rebuilt`` check (``--only rebuilt``, own output folder) passed on them against a copy.

Sign-off: setup and hold met at every mode and corner (slack passes 36 of 36), drc, lvs, ir, routing, power
and the rest pass; open: electrical (``tri_id[31]``, 331.2 ps at SS) and clocks (``stored_data[73]/CLK``, 109.8
ps at TT). Verdict: SIGNOFF OPEN, 27 checks passed, open clocks and electrical (both on the pending list);
setup +14.7 ps at SS, hold +2.6 ps at FF, power 238.6 mW, IR drop 0.48% VDD and 0.51% VSS, 1,276,600 um of
wire; figures in ``runs/signoff.csv`` (``--record``). drc took 30 min of the 42. Path excerpts of the worst
setup and hold paths: ``runs/paths/top-26d-elda_rtu-*.txt`` (the worst setup path now ends at an SRAM's
inputs, whose clock the swap made earlier). ``scripts/path_excerpts.sh`` took the first path of a report,
which at the top was a reset path delay at +401.8 ps; it now takes the path with the lowest slack, and was seen
to fail on a missing report and on a report without a slack line.

Own checks on it (``make own-checks``): scan shift 652 passed (every chain of both levels); flat timing 20
passed, setup +14.7 ps at SS and hold +1.7 ps at FF, flat in both modes with every tile's SPEF; targets 11
passed (tile utilization 58.0%, die 399.24 x 450.20 um at 1.128, channels 8.100 to 9.936 um, SLVT 0.9% of the
design); slices 5 passed; **the clock tree check failed**: flat skew 124.0 ps at SS over 77,885 registers
(limit 100 ps), the top's registers at 445.0 to 551.5 ps and the tiles' at 493.2 to 569.0 ps, earliest
``u_dispatch.read_slot[1]``.

Cause, found from the layout: the swap step took the pins of each path from OpenSTA, and a path's pins include
its launch clock path, so it swapped to SLVT the trunk, fork and strip clock buffers on the SRAM's launch clock
path (``clock_trunk_0``, ``clock_fork``, ``clock_strip_root``, ``clock_strip_0``, ``clock_strip_01``,
``clock_strip_1u``, three delay buffers, the strip tap, its first tree buffer and ``clock_sram_8``). That made
the strip's registers about 40 ps earlier than in run top-25 (484.4 ps there), and it is where most of the
+14.7 ps of setup came from. Sign-off's clocks check counts only the top's own registers and passed its skew
items. The step now skips every cell on a clock net (commit ``20259e2``). Run again on round 2's database with
that fix, it swapped 7 cells on the two paths and 1 driver for slew and ended at -3.8 ps of setup at SS (hold
+17.1 ps at SS, +6.6 ps at FF, 1 slew pin), with no cell left to swap on the worst path. That database went
through no final stage or sign-off. So the top's setup with its clock tree as built is -3.8 ps on the read path
from bank 0 word 0 to ``g_column[3].u_bcast.near_data[80]``.

The views of run top-26d are not committed, since its clock tree is not the one the flow now builds; the
Liberty table in the integration notes is generated from them and names the run.
