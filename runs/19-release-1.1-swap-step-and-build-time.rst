Release 1.1 at the top: hold swaps in the ECO stage's last step, round 2, and the build time
===========================================================================================

This record follows run top-33 (records 17 and 18) from its first ECO round with every net routed again. It
adds hold repair by threshold-voltage swaps to the ECO stage's last step, measures that step on two routed
databases of the run, and makes the third attempt at the build-time aim of release 1.1 (under five hours
for a clean ``make signoff`` on this machine).

The ECO's first round, read
---------------------------

Run top-33's first round (``5_4_eco1.odb``, every net routed again; record 18) was read in a timing session of
its own on its extracted wires (scratch script, not committed: the flow's libraries, the SPEF read into each
corner, the project's SDC in the flow's mode). Setup at SS is -86.9 ps on the bank select into the
broadcast registers: ``u_tri_buffer.read_bank`` to ``g_column[0].u_bcast.near_data[260]``, 835 ps of data
path, of which three BUFx16f repeaters in a row (``wire27793`` to ``wire27791``, 20 to 27 fF each) take 50,
106 and 111 ps. It is the path that release 1.0's sign-off named as its worst (+9.6 ps, into column 3), and the
one for which the release's issue names a copy of the select register by column as the change; that is an RTL
change and was not made in this run. Hold at FF is -1.4 ps on one input port's path, ``ray_data[33]`` to
``u_ray_intake.launch_ray[33]`` (a BUFx2 hold buffer in RVT and the input buffer ``input1022`` in LVT, 11 fF
on its output); the next endpoint has +3.5 ps.

Hold swaps in the last step (commit ``6341333``)
------------------------------------------------

The ECO stage's last step swapped cells to SLVT for setup and for slew, which keeps every wire, since an
ASAP7 cell's flavours share one footprint and pin shapes. A hold miss that the last round's detailed route
left went to sign-off unmended. The step now also swaps the data cells of each endpoint's worst hold path
under 3 ps to the next slower threshold voltage (SLVT to LVT, LVT to RVT), where the setup slack through the
cell is above 10 ps, and undoes a round of swaps that takes the worst setup below the lower of its value
before the round and 10 ps (``flow/elda_rtu/vt_swap.tcl``, ``elda_vt_swap_hold``; margins in
``flow/top.mk``). A first version asked each pin's setup slack while it still walked the paths of
``find_timing_paths``; that query frees those paths, and OpenROAD stopped with a segmentation fault twice
before the reads were put in the order that the code now has.

The step as committed, run alone on two databases of run top-33 (``ELDA_ECO_STEP=swap``, one thread, output
to a scratch name and deleted):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Extracted database
     - Before the step (SS setup; SS, FF hold; slew pins)
     - After the step
   * - ``5_4_eco1`` (ECO round 1, every net routed again)
     - -86.9 ps; +4.0, -1.4 ps; 6
     - +3.6 ps; +15.1, +1.9 ps; 0. 178 cells to SLVT for setup, 6 drivers for slew, 1 cell to RVT for hold
       (``input1022``); no hold endpoint left with a cell to slow
   * - ``5_3_fillcell`` (the routing stage, before any ECO round)
     - -64.5 ps; -7.8, -8.8 ps; 72
     - +3.2 ps; +7.7, -5.6 ps; 55. 205 cells to SLVT for setup, 30 drivers for slew, 56 cells slowed for hold;
       26 hold endpoints under the 3 ps target with no cell left to slow

On round 1's database the step alone would have met every timing figure of the flow's mode; that database
still has 5 routing violations (on ``net21205`` and ``net24037``), which only a detailed route mends, so round
2 was not skipped.

Build time: a third attempt
---------------------------

Record 18 gives the stage times of a build on this machine: 6 h 1 min to the end of the top's detailed
route, then at least one ECO round of about 3 h at 15 threads, of which the detailed route's two full passes
over the top's grid take about two hours whatever they route. Two attempts to shorten the ECO's detailed route
were recorded there (the unchanged nets' wires kept; the global router's incremental mode, dropped). The third
attempt was to need no ECO detailed route at all: close the routed database with threshold-voltage swaps
alone, which keep every wire. The second row of the table above is that attempt, on the routing stage's
result of run top-33: it meets setup, but leaves hold at FF 5.6 ps short on 26 endpoints (the ports'
``ray_data`` paths into ``u_ray_intake.launch_ray``, whose hold buffers are already RVT) and 55 pins over the
slew limit (the worst ``place18935/A``, 419 ps against 320), which need new or larger cells and so routing.

The target of under five hours is therefore listed as missed after three attempts. Its best figure is
record 18's: 6 h 1 min to the end of the top's detailed route, before the ECO stage and sign-off. The cause is
the detailed router's cost on this machine: on release 1.0's top the first iteration alone took 65 minutes
here (run top-30), where the whole detailed route of the same top took 61 minutes in clean-28 and 75 in
clean-29 (record 14), on the machine of those runs.

ECO round 2, lost
-----------------

``make all`` in run top-33's build (p3), from 14:53 UTC, at 15 threads. The stage kept round 1
(``5_4_eco1.odb`` newer than its input and than the stage's stamp) and ran round 2 from it with the scripts of
commit ``e41cab8``. Its repair was record 18's (+12.5 ps of setup, hold +15.1 and +10.0 ps on the estimates,
43 cells added, 12 resized). Its detailed route took 2 h 15 min (8,270 s; 13,510 violations after the first
iteration, 1,709 after the second) and ended its 64 iterations with one violation left: a short on M6 of
``net23762`` with the obstruction of a tile, at (207.16, 125.44) um.

The stage then stopped with ``STA-0341 incomplete command at end of file`` after placing the fill cells, and
wrote no database. Cause: commit ``6341333`` changed ``eco.tcl`` (ten lines inserted in the swap step, above the
round's own code) while the round ran. The error is OpenSTA's, from its reading of a script, and it shows that
the session read the script in parts as it ran, not whole at its start: after the edit, the rest of the file no
longer began where the session's reading stood. This explanation was inferred from the error and the edit; the
reading code was not looked up. A stage's scripts are not to be edited while the stage runs. The round's routed result is lost; it
would not have passed the sign-off's routing check either, with its one violation.

Round 1 with the swap step
--------------------------

Round 1's database has 5 routing violations, all metal spacing to a tile's obstruction: four on M5 of
``net21205`` (``bcast_data[94]`` of column 1, routed in the 8.1 um channel between tile rows 2 and 3), each a
wire end 0.061 um below the bottom edge of the tile ``g_row[3].g_col[1]``, and one on M4 of ``net24037`` at
the tile ``g_row[0].g_col[2]``. Both rounds thus ended with violations against the tiles' obstructions, which
release 1.0's rounds did not leave. With no time left in the session for a third round (about 2 h 30 min), the
stage was run again with one round (``make all TOP_ECO_ROUNDS=1`` on the command line; the committed value
stays 2), so that the swap step, the final stage, the views and the sign-off judge round 1 with its swaps, and
measure the release's power and every other figure. The stage's stamp was written by hand with the content of
commit ``6341333``'s scripts and its earlier date, since that commit changed only the swap step and the
procedures that it alone calls, and round 1 ran before it; otherwise the changed stamp would have run round
1 again.

The swap step on round 1 (log ``5_4_eco_swap``) gave exactly the figures of run swap-step-19-eco1 above: setup
+3.6 ps at SS, hold +15.1 ps at SS and +1.9 ps at FF, no pin over the slew limit; 184 cells to SLVT, 1 to RVT.

The final stage and the views followed (``make all TOP_ECO_ROUNDS=1``, ended 18:25 UTC), then the top's
sign-off, ``signoff run signoff/elda_rtu.toml -j 12 --record --out build/signoff/elda_rtu``, with the own layout
checks beside it (``make own-checks-layout``), as ``make signoff`` runs them; the tile's sign-off was not run
again (tile-17-signoff-2 stands). The new top views were copied into ``views/`` for the run, so that
``rebuilt`` compared them, and were not committed afterwards (the layout is not signed off); the LEF came out
equal to release 1.0's. ``--record`` wrote the top's figures into ``runs/signoff.csv``; that change was not
committed either, so the file keeps release 1.0's top figures.

Sign-off of run top-33 (round 1 with the swap step)
---------------------------------------------------

SIGNOFF FAIL, 28 checks passed, 2 failed, 4 not applicable (frozen, antenna, faults, record). Figures
(``report.json``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run top-33
     - Release 1.0 (top-29)
   * - ``power_mw`` at TT on the workload
     - 204.76 mW
     - 239.9 mW
   * - ``macro_power_mw`` (tiles and SRAMs)
     - 189.99 mW
     - 221.8 mW
   * - the top's own cells (``power_mw`` less ``macro_power_mw``)
     - 14.77 mW
     - 18.1 mW
   * - setup slack, hold slack
     - +3.65 ps, +1.47 ps
     - +9.6 ps, +8.5 ps
   * - throughput (``bench_tests_per_cycle``)
     - 1.4545
     - 1.4545
   * - cell area of the top's own cells, wire length
     - 5,074.1 um2, 1,263,600 um
     - 5,223.6 um2, 1,280,990 um
   * - cells after synthesis (top)
     - 18,703
     - 18,685

The sign-off's note says that each tile counts with the 11.07 mW of its own run, 177.18 mW for sixteen, so
``macro_power_mw`` leaves 12.81 mW for the eight SRAMs; their rows in the sign-off's instance report
(``power/instances.tsv``, read by ``make power-breakdown``) give 2.81 mW. Where the other 10.0 mW comes from was
not found. Release 1.0 has a remainder of the same size: 221.8 - 16 x 11.74 - 23.9 = 10.1 mW, which the
README had counted as 12.37 mW a tile.

The two failed checks:

- ``routing``: 5 of 7 items passed. ``rules/Metal_Spacing/M5``: 4 markers on ``net21205`` at the bottom edge of
  the tile ``g_row[3].g_col[1]`` (x 118.188, 121.692, 125.484 and 157.548 um, y 360.690 um). ``rules/Metal_
  Spacing/M4``: 1 marker on ``net24037`` at the tile ``g_row[0].g_col[2]`` (207.329, 132.972 um). These are the 5
  violations that the ECO round's detailed route reported. ``net21205`` (``bcast_data[94]`` from
  ``place21206`` to the tiles of column 1 in rows 2 and 3) runs along y 360.396 to 360.636 um on M4, with M5
  pieces between, under the tile edge at y 360.720 um (the routing check's ``nets.def``); the M5 ends of those
  pieces lie 0.061 um from the tile's obstruction.
- ``clocks``: 14 of 16 items passed. ``slew/func/TT`` and ``slew/shift/TT``: 60.982 ps against 60 at
  ``g_column[3].u_bcast.tile_rst_n$_DFF_P_/CLK``, the one load of ``clock_flop_tap_h03`` (BUFx12f, LVT, at
  (349.65, 184.14) um; the register at (303.37, 142.02) um). The flow repairs and reports slew at SS and FF only,
  so no stage saw this pin.

The worst paths of the sign-off are in ``runs/paths/top-33-elda_rtu-setup.txt`` (the bank select into
``g_column[0].u_bcast.near_data[260]``, +3.6 ps at SS) and ``runs/paths/top-33-elda_rtu-hold.txt``
(``ray_data[33]`` into ``u_ray_intake.launch_ray[33]``, +1.5 ps at FF), written by ``scripts/path_excerpts.sh``.

After the run, ``signoff/pending`` lists the failed items with their figures (``elda_rtu:routing:rules/
Metal_Spacing/M5`` and ``M4``, ``elda_rtu:clocks:slew/*/TT``), and the reason of ``elda_rtu:rebuilt`` now says
that run top-33's views were written and not committed. On the same build, ``signoff run --only rebuilt`` and then
``--only clocks,routing`` gave OPEN for each of the three checks, so every row has a failing item under it
(the committed Liberty views differ from top-33's). With these rows the other 28 checks of the run above
would leave the verdict SIGNOFF OPEN; the whole sign-off was not run again with them.

Own checks: ``own-checks-layout`` passed (scan shift 652 passed, layout targets 11, slices 5; SLVT 1.2% of the
design's cells, the top's own 2.3%). ``own-checks-timing``, run after the sign-off as ``make signoff`` runs it,
passed: flat timing 20 passed (setup +1.3 ps at SS, hold +19.3 ps at SS and +3.8 ps at FF, both modes), clock
tree 9 passed (flat insertion 481.3 to 571.6 ps and skew 90.3 ps at SS over 77,885 registers; 306.2 to 366.3 ps
and 60.1 ps at FF). Power by unit (``make power-breakdown``, ``build/power/breakdown_top.txt``):
clock tree 5.48 mW, launch and repeater registers 3.82, triangle buffer SRAMs and their gates 3.56 (the SRAMs
2.81), fill path 1.18, the row "tiles" (logic) 1.01, hit queue 0.81, APB registers 0.64; 17.58 mW with the SRAMs. Leakage at
SS, 100 C (``make leakage-ss``): tile 0.314 mW, the top's own cells 1.422 mW.
