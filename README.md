# Elda-RTU

Elda-RTU is the ray-triangle intersection unit of one ray-tracing core. It takes a leaf command and up to sixteen
rays from the traversal unit, reads the leaf's triangles from a 512-slot triangle buffer, broadcasts each triangle
to sixteen hardened tiles, and returns the nearest hit of every ray. Each tile transforms its ray by the triangle's
affine matrix with two pipelined FP32 multiply-add units and one reciprocal, and starts a test every 11 cycles, so
the block tests 1.45 triangles per cycle. It is built for ASAP7 at 1.0625 GHz (941 ps) at the SS corner with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top level (run top-28): sixteen tiles under the M7 wires, above the control strip with the eight SRAMs](doc/images/elda_rtu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst),
and the notes for the chip team that places the block are [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is **signed off** (section Release 1.0): SIGNOFF PASS at `elda_tile` and `elda_rtu`, and
`signoff run --release` gives SIGNOFF PASS at both levels. Main now carries the power changes of release
1.1 (section Release 1.1). Its tile is signed off (run tile-17). Its top is **not signed off**. The first
sign-off of that top (run top-33, 2026-12-28, database of ECO round 1 with the swap step, flow of commit
`6341333`) gave SIGNOFF FAIL with 28 checks passed. Two checks failed: `routing` (5 metal-spacing markers
between two top nets and a tile's obstruction) and `clocks` (one register clock pin at 60.98 ps of slew at TT,
against 60). Its `power_mw` is **204.76 mW** at TT on the workload, against the goal of at most 216 mW and
release 1.0's 239.9 mW. That database is of one ECO round. `make` runs two, and the layout it gives has
not been signed off here in full: its second round's detailed route leaves one short on M6 (run top-33's
second round, lost before its database was written, and a clean `make signoff` of commit `4811303`), which
fails `routing` and stands in `signoff/pending`. Figures of release 1.1 are in section Release 1.1. Every
figure in the table below is release 1.0's, from runs tile-14 and top-29, except the power row.

Run clean-29 was one `make signoff` from a fresh clone of commit `fe17273`, with `build/` a link to an empty
folder (2026-12-27 04:24 to 11:03 UTC, 6 h 39 min, record `runs/14-fresh-clone-signoff.rst`). It built both
levels to GDS and views, every saved stage database the same byte for byte as run clean-28's (tile-13, top-28)
and the GDS files the same layout, and ended with "signoff passed" (exit 0):

- `elda_tile`: SIGNOFF PASS (26 passed).
- `elda_rtu`: SIGNOFF PASS (29 passed): setup +9.6 ps, hold +8.5 ps, no pin over a slew limit, drc, LVS,
  routing and IR drop clean, the committed views equal to the rebuilt ones.
- Own checks: all passed: scan shift (652), flat timing in both modes at SS and FF (20; setup +9.6 ps, hold
  +5.2 ps at FF), flat clock tree (9; insertion 488.9 to 584.0 ps at SS, skew 95.2 ps at SS and 83.8 ps at
  FF), layout targets (11) and slices (5).

The figures of tile-14 and top-29 are those of tile-13 and top-28 (clean-28, commit `5650cf0`) exactly; no design
input changed between the two commits. The records of clean-28 and of its second sign-off are
`runs/12-clean-signoff.rst` and `runs/13-release-1.0.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 941 ps | sign-off setup slack +10.3 ps | tile-14 (as tile-11 to tile-13) |
| Hold at FF, tile | met | sign-off hold slack +5.2 ps | tile-14 |
| Core clock at SS, top | 941 ps | sign-off setup slack +9.6 ps (bank select `u_tri_buffer.read_bank` to `g_column[3].u_bcast.near_data[111]`) | top-29 |
| Hold, top | met | sign-off hold slack +8.5 ps at every corner and mode; flat +5.2 ps at FF, +19.9 ps at SS | top-29 (sign-off and own check) |
| Throughput | at least 1.45 tests per cycle | 1.4545 (`FIGURE tests_per_cycle`) | top-29 sign-off bench |
| Tile cells | about 22,000 | 22,949 at the first synthesis, 23,756 at the freeze (`FMA_UNITS` = 2) | run 01, tile-14 |
| Top cells of its own | about 14,000 | 18,685 after synthesis (6,708 flops); by unit in the plan, section Top size | top-29 |
| Scan chains | at most 300 flops, planned 280 | tile 16 chains of 279; top 21 of 281 and 2 of 280 on `clk`, 1 of 247 on `pclk`; every chain of both levels shifted in simulation on the routed netlists (652 checks), each top chain on one clock | tile-14, top-29 (own check) |
| Utilization in tiles | 58% | 58.0% routed (the own check allows 1 point) | tile-14 (own check) |
| Channels between tiles | at most 10 um | 9.936 um between columns, 8.100 um between rows | top-29 (own check) |
| Outline | about 1.1 tall to 1 wide | tile 88.560 x 78.30 um; die 399.24 x 450.20 um, 1.128 (10 um west margin) | tile-14, top-29 (own check) |
| SLVT share | at most 35% of cells | 0.9% of the design's 453,360 cells (tile 0.8%, the top's own 1.7%) | tile-14, top-29 (own check) |
| Skew, insertion delay | 100 ps, 595 ps | flat over 77,885 registers: insertion 488.9 to 584.0 ps at SS (308.1 to 391.9 at FF), skew 95.2 ps at SS, 83.8 ps at FF; SRAM clock pins 56 to 64 ps ahead of the top registers' mean by design (plan, section Clock) | top-29 (own check) |
| Power at TT on the workload | release 1.1: at most 216 mW | release 1.0: 239.9 mW (the sign-off's macro power 221.8 mW for the tiles and the SRAMs, the SRAMs 23.9 mW by their model; the top's own cells 18.1 mW; 11.74 mW in the tile's own sign-off). Release 1.1 (not signed off): 204.76 mW, of which the sign-off's macro power is 189.99 mW (the tiles at the 11.07 mW of their own sign-off, 177.18 mW, and 12.81 mW for the SRAMs, whose instance rows give 2.81 mW) and the top's own cells 14.77 mW | top-29, tile-14; release 1.1: top-33 (sign-off FAIL on routing and clocks), tile-17 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.50% VDD, 0.38% VSS at 11.74 mW; top 0.50% VDD, 0.54% VSS at 239.9 mW | tile-14, top-29 |
| Slice registers | within 2 um of their sites after routing | 0 over 2 um, worst 0.000 um | tile-14 (own check) |
| Layers | tiles to M6, top to M7 | tile routed to M6, top to M7, both with no violation, drc and LVS clean | tile-14, top-29 |

Closed: the specification and review table, the reference model, the RTL of both levels and its freeze (with one
later change, the column reset registers), the top-level bench with its workload figure, the sign-off's function
checks at both levels (coverage 100% of lines and branches, no exclusion), the early sign-off of both levels, the
sign-off of both levels with the release bars, every own check, and the hand-off views of the top (all release
1.0). Since then: a k-induction proof of the APB counters' carry into their upper word (`make
formal-apb-counter`, in `make ci`, failing on the sign-off's surviving mutant 11); the survivors' port trace as a
make target (`make survivor-trace`) with proofs at the units' ports (`make survivor-proofs`, in `make ci`),
among them a proof of the result hop's rule that fails on survivor 100; the interface states the result order
after a reset and the cycle of a fill credit's return as free; review findings R23 and R32 closed by run top-28.

Open, and noticed:

- Release 1.1 (section below) is not signed off. Its top (run top-33) failed its first sign-off on two checks.
  `routing`: 5 metal-spacing markers between top wires and a tile's obstruction, four on M5 of `net21205`
  (`bcast_data[94]` of column 1, in the channel under the tile `g_row[3].g_col[1]`), one on M4 of `net24037` at
  `g_row[0].g_col[2]`. The ECO round's detailed route had left them. The second round's route, which `make` runs
  and signs off, leaves instead one violation of the same kind: a short on M6 of `net23762` with the obstructions
  at the west edge of the tile `g_row[0].g_col[2]`, at (207.185, 125.456) um, 0.175 um west of that edge (x
  207.36 um), inside the 0.2 um by which the top's M6 obstruction over a tile reaches beyond it (the floorplan's
  obstructions). It fails the `routing` check of a clean `make signoff` (commit `4811303`), and its router had
  left it after 64 iterations in run top-33's lost second round. `clocks`: the clock pin of
  `g_column[3].u_bcast.tile_rst_n` has 60.98 ps of slew at TT against 60, on the leaf net of its own tap buffer
  `clock_flop_tap_h03` (BUFx12f, LVT, about 88 um away); the flow repairs and reports only SS and FF. Every other
  check passed: setup +3.65 ps, hold +1.47 ps, power 204.76 mW, drc, LVS, IR drop, `rebuilt` (with the new views
  copied in for the run; they are not committed, so `views/` still holds release 1.0's signed-off views). The own
  checks passed: layout (scan shift 652, targets 11, slices 5), flat timing (20; setup +1.3 ps at SS, hold +3.8
  ps at FF) and clock tree (9; skew 90.3 ps at SS, 60.1 ps at FF). Record:
  `runs/19-release-1.1-swap-step-and-build-time.rst`. The picture `doc/images/elda_rtu_final_top-33.png` is the
  final layout of that run (`scripts/layout_picture.sh` on `6_final.odb`). Not tried yet: for `routing`, a repair
  of only the marked nets with every other net held (each ECO round's full detailed route takes about 2 h 15 min
  here and both rounds left markers of this kind), or keeping the top's wires one track off the tiles' edges; for
  `clocks`, the tap buffer in SLVT (same footprint, no routing) or the flow's slew repair at TT as well.
  `signoff/pending` lists the items for the layout that `make` gives, each with its figure: the M6 short under
  `routing` (top-33's five spacing markers are not in that layout, whose router ended with the one short, so they
  have no row), the clock slew at TT under `clocks` (measured on run top-33 only; on the two-round layout it was
  not measured here), and `rebuilt`. The other checks of the two-round layout (timing, power, drc, LVS) were not
  measured here either. The worst paths of run top-33 are in `runs/paths/top-33-elda_rtu-setup.txt` and
  `-hold.txt`.
- The sign-off's macro power holds about 10 mW that neither the tiles' own figures nor the SRAMs' instance
  rows explain: 10.0 mW in run top-33 (189.99 - 16 x 11.07 - 2.81) and 10.1 mW in release 1.0 (221.8 - 16 x
  11.74 - 23.9), which the README had read as 12.37 mW a tile. Where it comes from was not found (record 19).
- Review item D1 is not mended: `detour_stage.tcl` repeats the opening and closing of
  `global_route_stage.tcl`, `elda_pin_centre` in `detour.tcl` repeats `inst_centre` of `clock_repair.tcl`, and
  one test there (`$out ne $start_net`) is always true. Both files are inputs of the top's routing stage, so
  mending them reruns that stage (about 4 hours here); it waits for the next change of the stage.
- Release 1.0's margins are thin: setup +9.6 ps at SS on the bank select into column 3, the worst data slew
  319.8 ps against 320 ps (`place19390/A`), the flat skew 95.2 ps against 100 ps. A change of the layout may
  need the ECO stage's rounds again.
- The ECO stage's first round read 33 ps better on placement estimates than routed in top-28 (+10.7 ps
  estimated, -22.6 ps routed, after adding 389 cells and routing every net again), its second round 1.3 ps.
  Which part of the first gap comes from the new nets' estimates and which from the full detailed route of the
  nets that it did not touch was not separated.
- Build time (release 1.1's section 3, under five hours for a clean `make signoff` on this machine) is
  **missed**, after three attempts: the unchanged nets' wires kept in the ECO's detailed route (saved almost none
  of its time and stopped on DRT-1231), the global router's incremental mode in the ECO (dropped: it did not
  count the kept routes), and closure of the routed database by threshold-voltage swaps alone with no ECO
  detailed route (setup met, but hold 5.6 ps short at FF on 26 endpoints and 55 pins over the slew limit, run
  swap-step-19-fill). Best figure: 6 h 1 min to the end of the top's detailed route (runs p2 and p3), before any
  ECO round (about 3 h each at 15 threads) or sign-off. Cause: the detailed router's two full passes over the
  top's grid take about an hour each on this machine whatever they route; release 1.0's top took 65 minutes
  for its first iteration here (top-30) against 61 and 75 minutes for its whole detailed route in clean-28 and
  clean-29 (`runs/18-release-1.1-eco-and-build-time.rst`, `runs/19-release-1.1-swap-step-and-build-time.rst`).
  The tile's sign-off runs beside the top's flow and the own layout checks beside the top's sign-off; a
  stopped build keeps each finished ECO round (commit `3e936e5`).
- Surviving mutants of the sign-off at both levels (tile 4 and 100; top 2, 7, 11, 98 and 105,
  `runs/14-fresh-clone-signoff.rst`): 11 and 100 now fail a proof in `make ci`, but the sign-off's mutant check
  runs only the top-level bench, so they still survive there. 4, 105, 2 and 7 change no port in any bench run
  and are proved equal at their units' ports under stated conditions (4 and 105 once the register is loaded
  after reset, 7 with at most four results in flight, 2 for operands that are not a NaN); those conditions rest
  on arguments, not on proofs at the top. 98 changes only when a fill credit returns, which the interface
  leaves free.
- The first `make signoff` of a checkout must run after the pending list matches the layout, or a pending row
  with nothing under it fails the top, as in clean-28.

The records of the runs are in `runs/`; the latest is `runs/19-release-1.1-swap-step-and-build-time.rst`. Each figure names its run,
and [runs/runs.csv](runs/runs.csv) gives the commit of each run.

## Release 1.1 (in progress)

Release 1.1 takes the block's power at TT on the workload from 239.9 mW to at most 216 mW with every figure of
release 1.0's table held. Release 1.0's commit stays buildable from its own checkout. The breakdown of release
1.0 and the judgement of each change are in `runs/15-power-breakdown.rst`; the plan's section Power at the
workload gives the parts and the changes.

| Change | Where | Judged on | Effect |
|---|---|---|---|
| A clock gate at each SRAM, opened by its chip enable | `rtl/elda_sram_256x*.sv`, `flow/elda_rtu/clock_*.tcl` | equivalence proof (`make formal-sram-gate`); tree of run top-31 | SRAMs 23.9 to about 2.8 mW (estimate from the model and the workload's enables); SRAM clock 47.6 to 65.6 ps ahead at SS; worst gate enable +29.4 ps at SS on placement estimates |
| A ray load goes up its own tile's column alone | `rtl/elda_rtu.sv` | every output port of the top and the tiles equal to release 1.0's in every cycle of the twelve bench runs | tile 11.302 to 11.074 mW (runs tile-16a, tile-16b); each column's launch gate open 277 cycles instead of 637 |
| BUFx12f above the tile's leaves and BUFx6f leaf buffers instead of BUFx24 | `flow/elda_tile/config.mk` | routed tile, run tile-16 | tile 11.740 to 11.302 mW; insertion delay at SS 178.2 against 182.1 ps; setup +1.3 ps at SS on the hit record's compare (+10.3 in tile-15) |

From the SRAMs' model, the workload's enables and the tile's sign-off power (11.074 mW, the flow's tile of
commit `0175e64`), the block comes to an estimated 207.5 to 208.1 mW against the 216 mW goal, before the top's
own savings (`runs/15-power-breakdown.rst`).

Two flow changes came with it. After the top's global routing stage, a step of its own
(`flow/elda_rtu/detour_stage.tcl`) lays again on the straight line every repeater chain that runs more than
1.5 times its direct distance plus 50 um, which took the top from -52.8 to -14.9 ps of setup on the global
routes of run top-32 (`runs/17-release-1.1-top.rst`). The ECO rounds route in detail only the nets whose
wires they removed and keep every other net's wires, as tried on the tile in `runs/16-eco-incremental-route.rst`.

The ECO rounds first kept every unchanged net's wires (commit `5d86933`); at the top that saved almost none of
the router's time and stopped run top-33's first round on DRT-1231, so since commit `7cf43c2` they route every
net again, as in release 1.0, at 15 threads (`runs/18-release-1.1-eco-and-build-time.rst`).

The ECO stage's last step, which swaps cells to SLVT for setup and slew and keeps every wire, also mends hold
misses since commit `6341333`: it swaps the data cells of hold paths under 3 ps to a slower threshold voltage
where they keep more than 10 ps of setup. On run top-33's first ECO round it took setup from -86.9 to +3.6 ps
at SS and hold at FF from -1.4 to +1.9 ps, with no pin left over the slew limit (run swap-step-19-eco1,
`runs/19-release-1.1-swap-step-and-build-time.rst`).

Measured (not signed off): run top-33's top, ECO round 1 with the swap step (flow of commit `6341333`, stage
run with `TOP_ECO_ROUNDS=1` on the command line after round 2 was lost), gave SIGNOFF FAIL with 28 checks
passed and `routing` and `clocks` failed (section Status); `power_mw` 204.76 mW, 14.7% below release 1.0's
239.9 mW, with setup +3.65 ps and hold +1.47 ps at sign-off and throughput 1.4545. Not done yet: a layout
that passes `routing` and `clocks`, the views of that top and their commit (listed as pending under
`elda_rtu:rebuilt`), and the release run from a fresh clone, which on this machine takes longer than one
session (build time, section Status).

## Release 1.0

Release 1.0 is the block built from commit `5650cf0` by run clean-28 (one `make signoff` from a fresh clone,
`runs/12-clean-signoff.rst`); the later commits up to the release change no design input, only the pending
list, the committed views, the records and the documents. Release record: `runs/13-release-1.0.rst`.

- Verdicts: `signoff run --release` gives SIGNOFF PASS at `elda_tile` (27 passed, commit `5650cf0`, whose tile configuration and inputs the commits up to `5f4e0f0` keep) and at `elda_rtu` (31 passed, `lock`, `rebuilt` and `record` among them, commit `bd493ec`), both on the build of run clean-28.
- Hand-off views: `views/elda_rtu.lef`, `views/elda_rtu_slow.lib` and `views/elda_rtu_fast.lib` are those of run
  top-28, and the sign-off's `rebuilt` check compares them with the ones that `make views` writes in
  `build/views/elda_rtu/`. GDS, netlist, SPEF and the SDC by mode are written there by `make views` and are not
  committed. How to use them: [doc/integration.rst](doc/integration.rst).
- Closed and open: see Status above.

## Tools

The project needs the installed sign-off command `signoff`, which is the only sign-off of this design, and
OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with the standard library. `make` rebuilds every result from the committed files.

## Test

```
make ci
```

This runs the model's self-test, the arithmetic unit benches, the four-state reset check, the formal proofs
(the APB counters' carry and the same proof failing on its mutant, the SRAM clock gates against ungated SRAMs,
and the survivors' unit proofs), the sign-off's lock, design, bench and mutant checks at both levels, the tile
flow through placement, the early sign-off of both levels, the floorplan check and the placement gate.
`.ci/run` installs what it needs and calls it. On this machine (15 cores) a run from an empty build folder took
11 to 16 minutes before the proofs were added (14 min 55 s on commit `c79e54b`); with the APB and SRAM gate
proofs it took 26 min 34 s on commit `154dfb1`, beside two flow runs on the same machine.

## Build

| Command | Result |
|---|---|
| `make` | both levels to GDS: the tile, its timing views for the top (one corner a session, from the routed tile), then the top (its ECO stage included), then the hand-off views |
| `make signoff` | the tile to GDS and views, then the top's flow with the tile's `signoff run` beside it, then the top's `signoff run` with the own layout checks beside it, then the own timing checks; fails if any of them fails |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC and the SDC resolved in each mode |
| `make top-grt` | the top's global routing stage, then the detour step, which lays again on the straight line every repeater chain that the stage's repair strung along a detoured route |
| `make top-eco` | the top's ECO stage alone: two rounds, each on the extracted routed database (repair of slew, load, setup and hold in the flow's mode, the nets of routing violations and of leftover slew routed again, and a detailed route of the nets without wires, or the database passed through when nothing misses), then SLVT swaps of data cells that keep every wire |
| `make own-checks` | scan shift through every chain, flat timing, flat clock tree, layout targets and the slice check |
| `make bench` | the top-level bench, every run |
| `make unit` | the multiply-add and reciprocal benches against the model's vectors |
| `make reset-x` | the four-state reset check in Icarus |
| `make survivor-trace`, `make survivor-proofs` | the sign-off's surviving mutants: every output port traced in every bench run, and the proofs at their units' ports |
| `make gate-activity`, `make power-breakdown`, `make leakage-ss` | every clock gate's open cycles in the workload; the sign-off's power by unit and group; leakage at SS, 100 C |

Each stage is a file rule on its saved database and on a stamp of its inputs' content (`build/stamps/`), so
`make` restarts from the stage whose inputs changed in content; new file dates alone rebuild nothing. Make
`build/` a link to a folder outside the checkout (for example under `/var/cache`) before a long run. On this
machine, in run clean-28 (one `make signoff` from a fresh clone, 12 threads a top stage, 6 for the tile), the
tile took 29 minutes to GDS and views; the top 11 minutes to its tree, 41 minutes of global routing, 61 of
detailed routing, about an hour for each of the two ECO rounds (most of it the round's detailed route), and 8
minutes for the final stage and views; the sign-off took about 10 minutes for the tile and 33 for the top (drc 32
of them), and the own checks 19. The whole run took 5 h 34 min. Run clean-29, the same build on a slower day of
the machine, took 6 h 39 min (`runs/14-fresh-clone-signoff.rst`). On the machine of run top-33 the top's
detailed routing alone took 2 h 41 min (`runs/17-release-1.1-top.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, unit benches and the macro and clock-gate models for simulation |
| `model/` | the bit-exact Python reference model and the generators of `tests/cases/` |
| `tests/cases/` | generated test inputs |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS settings and Tcl hooks of both levels |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | sign-off configuration |
| `doc/` | specification, interface, review |
| `runs/` | the table of runs and their records |
