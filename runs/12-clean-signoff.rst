Clean make signoff of both levels (run clean-28: tile-13, top-28)
=================================================================

One ``make signoff`` in a fresh clone of commit ``5650cf0``, with ``build/`` a link to an empty folder under
``/var/cache`` (started 2026-12-26 20:50 UTC, 12 threads a top stage, 6 for the tile). This record gives the
changes that went into that commit, what was tried before it, and the run's results.

Changes before the run
----------------------

Three changes, each from a figure of run top-26d (``runs/11-top-route-eco.rst``), read on its routed
database after round 2 with the corrected swap step (top-26d-swapfix), in a timing session of its own
(OpenROAD's OpenSTA, the round's SPEF at SS and FF, the flow's constraints; the session's script was not
committed).

SRAM clock advance, 40 to 60 ps (``ELDA_SRAM_ADVANCE``, ``flow/elda_rtu/config.mk``)
  At 40 ps: setup -3.8 ps at SS on the read path (bank 0 to ``g_column[3].u_bcast.near_data[62]``, the only
  path from the SRAMs under 48 ps), +44.4 ps on the paths into the SRAMs (worst ``wd_in[115]`` of bank 0 row 0), hold at
  the SRAM inputs +15.6 ps at FF (``wd_in[42]`` of bank 1 row 1) and +88.0 ps at SS, hold from the SRAMs
  +175.9 ps at FF. The clock repair step only adds delay: it trims each SRAM's group to the common
  arrival less the advance (in top-26d the SRAM clock pins came to 461.3 to 468.8 ps at SS against the top
  registers' mean of 507.5 ps). 20 ps more advance moves 20 ps from the write paths' setup to the read path's,
  and the inputs' hold gains 20 ps, as long as the SRAMs' own tree arrives early enough; the repair step's
  report of the SRAM arrivals in this run is given below. The plan's paragraph on the clock now gives these figures; its figure of run top-23
  (10 ps on the write paths at 40 ps, with the earlier outline) no longer holds.

Clock gate copies within 20 um at the top (``GATE_CLUSTER_SPAN_UM``, 40 to 20)
  The clock pin over the 60 ps clock slew limit at TT in top-26d,
  ``u_fill_path.g_entry[0].stored_data[73]/CLK`` (109.8 ps), is one of the two registers of the copy
  ``u_entry_gate.u_icg_split9`` (ICGx5), at x 196 um; the other is at x 233 um and the copy at x 234 um, so
  22.5 fF of wire run 38 um to the far one. A cluster may span 40 um (half-perimeter) and the copy stands
  wherever legalization puts it. At the top a cluster may now span 20 um; the tile keeps 40 um (its clocks
  pass at every corner in tile-11).

Repeaters on nets over the slew limit in the ECO stage (``flow/elda_rtu/slew_repeat.tcl``)
  repair_design in the ECO rounds judges a net by the placement estimate of its route: in top-26d's round 2
  it found 57 slew violations at the 10% margin, inserted 7 buffers, and left 6 of the 7 pins over the limit
  on the extracted wires. The routed pin ``u_hit_merge.g_held[1].tri_id[31]/D`` (331.2 ps at SS) is driven by
  tile (0,1)'s output ``result_out_tri_id[31]`` 60 um away (34.4 fF of wire); the tile's driver gives 235 ps
  at its own pin at that load. Each ECO round now puts a BUFx6f halfway between the driver and the loads over
  the limit of each such net (clock nets excepted), after its second repair_design. Tried on top-26d's round
  2 database and SPEF (commit of the change, 6 threads, stopped before detailed routing): two repeaters
  (``result_tri_id[63]`` and ``net21548``), no slew violator left on the estimates, setup +3.2 ps and hold
  +10.1 ps at FF, 51 nets of the round's changes to route again. A first try stopped with a
  segmentation fault in ``insert_buffer`` without ``-buffer_name``; the step now names its buffers and nets.

Tried and dropped while the run went on: judging the ECO's setup repair with the parasitics source
``detailed_routing`` (``est::set_parasitics_src``), on top-26d's round-2 database and SPEF, so that resized
cells' nets would keep routed values. repair_timing stopped with a segmentation fault in the global router's
pin lookup (``grt::GlobalRouter::getPinGridPositions``) on its first move. Not in the flow.

The run, stage by stage
-----------------------

Times from the logs' dates (12 threads a top stage, 6 for the tile).

Tile (tile-13), 20:50 to 21:19 to GDS and timing views
  The tile's inputs are those of tile-11 and tile-12. Its LEF and its three Liberty views are byte for byte
  those of tile-12.

Top to its tree (top-28), 21:19 to 21:30
  Synthesis, floorplan and placement as in top-26. The clock gates were split into 593 copies (395 at 40 um in
  top-26d). The repair hook reported the registers' skew at 39.7 ps at SS and 33.5 ps at FF (SRAMs apart) and
  the SRAM clock pins at 442.5 to 450.1 ps at SS (461.3 to 468.8 in top-26d), against the top registers' mean
  of 506.5 ps: an advance of 56 to 64 ps, as set.

Global routing, 21:30 to 22:11
  75 overflows after the router's extra iterations (M6 32, M2 19, M4 13, M7 7, M3 4), against 58 in top-26c.
  After repair on the global routes: setup +18.3 ps, hold +15.0 ps (2,125 padding buffers), 2 pins over the
  slew limit.

Detailed routing, 22:11 to 23:12
  64 iterations; 5 violations left.

ECO round 1, 23:12 to 00:13
  Before: setup -17.0 ps at SS, hold -14.8 ps at SS and -14.7 ps at FF, 39 pins over the slew limit, the
  routing stage's 5 violations (nets ``net24033``, ``net23757``). repair_design left 14 pins over the limit on
  the extracted wires; the repeater step put a BUFx6f on each of 14 nets, after which no pin was over on the
  estimates. Setup +10.7 ps and hold +10.7/+10.1 ps on the estimates; 389 cells added, 16 resized. Detailed
  route: 0 violations. Routed: setup -22.6 ps at SS, hold +11.5 ps at SS and -0.4 ps at FF, 4 pins over the
  slew limit.

ECO round 2, 00:13 to 01:11
  repair_timing resized 5 cells (2 larger, 3 to a faster threshold voltage) and removed 1 buffer: -22.6 to
  +10.9 ps on the estimates, then hold padding and the repeaters (2 nets); 52 cells added, 6 resized.
  Detailed route: 0 violations. Routed: setup +9.6 ps at SS, hold +16.9 ps at SS and +9.4 ps at FF, 2 pins
  over the slew limit.

Swap step, 01:11 to 01:12
  No setup endpoint under its 3 ps margin; the drivers of the 2 slew pins went to SLVT, after which no pin was
  over the limit.

Final stage and views, 01:12 to 01:20
  Fill, extraction, the flow's report, the GDS with the tile's merged in, and the hand-off views.


Sign-off and own checks, 01:20 to 02:25
  ``elda_tile``: SIGNOFF PASS (26 passed), setup +10.3 ps, hold +5.2 ps, the figures of tile-12. A separate
  ``signoff run signoff/elda_tile.toml --release`` on the same tile build, run beside the top's flow at 3
  threads (21:20 to 21:43), gave SIGNOFF PASS (27 passed).

  ``elda_rtu``: SIGNOFF FAIL, 26 passed; failed: clocks, electrical. In both, every measured item passed, and
  the one failing item of each is the pending row that run top-26d's slew pins had put there: "nothing fails
  under the pending row elda_rtu:electrical: remove the row" (and the same for ``elda_rtu:clocks``). Figures:
  setup +9.6 ps at SS (``u_tri_buffer.read_bank`` to ``g_column[3].u_bcast.near_data[111]``, the bank select of
  the read path; ``runs/paths/top-28-elda_rtu-setup.txt``), hold +8.5 ps (``runs/paths/top-28-elda_rtu-hold.txt``),
  data slew worst 319.8 ps at SS against 320 (``place19390/A``), clock-pin slew worst 44.5 ps at TT against
  60, IR drop 0.50% VDD and 0.54% VSS, power 239.9 mW at TT on the workload (of which 221.8 mW is the
  sign-off's ``macro_power_mw``, the sixteen tiles and the eight SRAMs together), cell area 5,223.6 um2, drc, LVS and routing clean. ``runs/signoff.csv`` holds these figures
  (``--record``).

  Own checks: all passed. Scan shift 652 checks (tile 16 chains of 279; top 21 chains of 281 and 2 of 280 on
  ``clk``, 1 of 247 on ``pclk``). Flat timing 20: setup +9.6 ps at SS, hold +19.9 ps at SS and +5.2 ps at FF,
  shift mode met. Flat clock tree 9: ``clk`` insertion 488.9 to 584.0 ps at SS (limit 595) and 308.1 to 391.9
  ps at FF, skew 95.2 ps at SS and 83.8 ps at FF (limit 100), the tile alone 170.7 to 197.0 ps and 26.3 ps at
  SS; ``pclk`` 87.6 to 94.6 ps, skew 7.0 ps. Targets 11: tile utilization 58.0%, die 399.24 x 450.20 um
  (1.128), channels 8.100 to 9.936 um, SLVT 0.9% of 453,360 cells (the top's own 1.7%, 573 cells). Slices 5:
  0 of 3,122 registers over 2 um from their sites.

  ``make signoff`` therefore ended with "signoff failed: elda_rtu" (exit 2 at 02:24:41): 5 h 34 min in all.

After the run
-------------

The pending rows of run top-26d (``elda_rtu:electrical``, ``elda_rtu:clocks`` and the own check's
``clock-tree``) are removed, since nothing fails under them. The top's LEF and its Liberty models at SS and FF
from this run are committed under ``views/`` with ``[[rebuilt]]`` entries in ``signoff/elda_rtu.toml``; the
Liberty port table in the integration notes (``doc/generated/model_elda_rtu.rst``) and the routed picture
are this run's. The path excerpts of tile-11 stand for tile-13, whose sign-off figures and views are those of tile-11.

The routed picture draws the tiles of the top row without the M7 wires over them that the other rows show;
the M7 wires over a tile row are likely the nets that pass it on their way to a row farther north, of which
the top row has none. Not checked further.

Sign-off again on the same build
--------------------------------

In the clone of clean-28, ``git checkout runs/signoff.csv`` (the figures that ``--record`` had written there are
those committed in ``bd493ec``), ``git pull`` to ``bd493ec`` and ``make signoff`` (02:29 to 03:48): no stage
ran again, since every stage's content stamp matched, and the sign-off and the own checks ran on the clean run's
build. ``elda_tile``: SIGNOFF PASS (26 passed). ``elda_rtu``: SIGNOFF PASS (29 passed; ``rebuilt`` compared the
committed views with the build's, 3 of 3 passed). Own checks: all passed (scan shift 652, flat timing 20, flat clock tree 9, targets 11, slices 5), and ``make signoff`` ended with "signoff passed" (exit 0). Beside it, the top's release run
(``runs/13-release-1.0.rst``) slowed both: the top's drc took 59 min in the release run.
