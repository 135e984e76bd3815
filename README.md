# Elda-RTU

Elda-RTU is the ray-triangle intersection unit of one ray-tracing core. It takes a leaf command and up to sixteen
rays from the traversal unit, reads the leaf's triangles from a 512-slot triangle buffer, broadcasts each triangle
to sixteen hardened tiles, and returns the nearest hit of every ray. Each tile transforms its ray by the triangle's
affine matrix with two pipelined FP32 multiply-add units and one reciprocal, and starts a test every 11 cycles, so
the block tests 1.45 triangles per cycle. It is built for ASAP7 at 1.0625 GHz (941 ps) at the SS corner with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top level (run top-26d): sixteen tiles under the M7 wires, above the control strip with the eight SRAMs](doc/images/elda_rtu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst),
and the notes for the chip team that places the block are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The tile is: runs tile-11 and tile-12 (the same layout, tile-12 rebuilt from
an empty build folder) give SIGNOFF PASS. The top's latest run, top-26d, is the first routed run of the current
floorplan, and its sign-off is SIGNOFF OPEN with two open items, both listed in [signoff/pending](signoff/pending):
one data pin over the slew limit at SS (331.2 ps against 320 ps) and one clock pin over the clock slew limit at
TT (109.8 ps against 60 ps). Setup and hold are met at every corner and mode there, and drc, lvs, routing, IR
drop and the other checks pass (`runs/11-top-route-eco.rst`). But the project's own flat clock check fails on
that layout (skew 124.0 ps against 100 ps): the last ECO step had put clock buffers on the SRAM's launch path into
SLVT, which is also where most of its setup margin came from. With the step corrected to leave the clock network
alone, the same database reads -3.8 ps of setup, not yet taken through sign-off.

Top-26d continues run top-26c (a `make signoff` from a fresh clone at commit `5f13021`, restarted at global
routing): its detailed routing ran to the end on top-26c's global routes (1 violation left), and the ECO stage
then ran in two rounds and a swap step, each added to the flow during the run (commits `f15212d`, `e1abf58`,
`41aa4a3`, `d43caed`). Round 1 routed the violation's net again and every net in detail (0 violations), round 2
repaired the setup that round 1's detailed route had moved, and the swap step put 21 cells into SLVT on the
extracted wires, which brought setup from -12.1 ps to +14.7 ps without new routing. These stages ran one by one
by their make targets, from the main checkout with its `build/` pointed at the clone's build folder, so the run
is not yet one `make signoff` from a clean checkout. The commits of the other runs: tile-12 `f4c6164` (the
tile's inputs unchanged since tile-11's `9e6f641`), top-25 `f162ee7` with the routing stage of `a2f8547`. Each
figure below names its run, and [runs/runs.csv](runs/runs.csv) gives the commit of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 941 ps | sign-off setup slack +10.3 ps | tile-11, tile-12 |
| Hold at FF, tile | met | sign-off hold slack +5.2 ps | tile-11, tile-12 |
| Core clock at SS, top | 941 ps | sign-off setup slack +14.7 ps, but reached by SLVT swaps that included clock buffers (see the skew row); -3.8 ps on the read path to `g_column[3].u_bcast.near_data[80]` with the clock tree as built (swap step corrected, not taken through sign-off) | top-26d |
| Hold, top | met | met at every corner and mode in sign-off; flat +1.7 ps at FF, +20.0 ps at SS | top-26d (sign-off and own check) |
| Throughput | at least 1.45 tests per cycle | 1.4545 (`FIGURE tests_per_cycle`) | tile-11 and top-24 sign-off bench |
| Tile cells | about 22,000 | 22,949 at the first synthesis, 23,756 at the freeze (`FMA_UNITS` = 2) | run 01, tile-11 |
| Top cells of its own | about 14,000 | 18,685 after synthesis (6,708 flops); by unit in the plan, section Top size | top-24 |
| Scan chains | at most 300 flops, planned 280 | tile 16 chains of 279; top 12 of 280, 11 of 281 on `clk` and 1 of 247 on `pclk`; all 280 shifted in simulation on the routed netlists (652 checks), each top chain on one clock | tile-11, top-26d (own check) |
| Utilization in tiles | 58% | 58.0% routed (the own check allows 1 point) | tile-11 (own check) |
| Channels between tiles | at most 10 um | 9.936 um between columns, 8.100 um between rows | top-26d (own check) |
| Outline | about 1.1 tall to 1 wide | tile 88.560 x 78.30 um; die 399.24 x 450.20 um, 1.128 (10 um west margin) | tile-11, top-26d (own check) |
| SLVT share | at most 35% of cells | 0.9% of the design's 453,074 cells (tile 0.8%, the top's own 1.7%) | tile-11, top-26d (own check) |
| Skew, insertion delay | 100 ps, 595 ps | **missed in top-26d**: flat at SS 445.0 to 569.0 ps, skew 124.0 ps over 77,885 registers, since its swap step put the strip's clock buffers into SLVT (fixed since, not rebuilt); top-25: 484.4 to 574.1 ps, skew 89.7 ps, at FF 71.8 ps | top-26d, top-25 (own check) |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.50% VDD, 0.38% VSS at 11.74 mW; top 0.48% VDD, 0.51% VSS at 238.6 mW | tile-11, top-26d |
| Slice registers | within 2 um of their sites after routing | 0 over 2 um, worst 0.000 um | tile-11 (own check) |
| Layers | tiles to M6, top to M7 | tile routed to M6 with no violation; top routed to M7 with no violation, drc and LVS clean | tile-11, top-26d |

Closed: the specification and review table, the reference model, the RTL of both levels and its freeze (with one
later change, the column reset registers), the top-level bench with its workload figure, the sign-off's function
checks at both levels (coverage 100% of lines and branches, no exclusion), the early sign-off of both levels, the
tile on its 58% outline with SIGNOFF PASS (tile-11, and tile-12 from an empty build folder), the top's scan
chains and their clocks, and the project's four-state reset check. On the current outline (run top-26d): the
top's routing (0 violations), drc, LVS, IR drop, hold at every corner and mode, flat timing in every mode, and
the layout targets.

Open:

- Flat clock skew: 124.0 ps at SS in top-26d (limit 100 ps), caused by that run's swap step, which put clock
  buffers on the SRAM's launch path into SLVT; the step now leaves the clock network alone, not yet rebuilt.
- Setup with the clock tree as built: -3.8 ps at SS on the read path from bank 0 word 0 to
  `g_column[3].u_bcast.near_data[80]` (the corrected swap step on top-26d's second round; no final stage or
  sign-off of it). Each ECO round's repair came out about 20 ps better on placement estimates than routed
  (+1.1 to -27.9 ps, +10.4 to -12.1 ps). The read path is the specification's four-cycle read and stays the
  block's critical path; next are a stated SRAM clock advance beyond 40 ps, or the ECO's repair judged on
  global routes of the new nets.
- One data pin over the slew limit at SS (331.2 ps at `u_hit_merge.g_held[1].tri_id[31]`, limit 320) and one
  clock pin over the clock slew limit at TT (109.8 ps at `u_fill_path.g_entry[0].stored_data[73]`, limit 60),
  both in [signoff/pending](signoff/pending) with their causes.
- Each ECO round routes every net again in detail (50 min at 12 threads); a round that kept the unchanged
  wires diverged (run top-25).
- `make signoff` from a clean checkout has not yet given a verdict on the top: run top-26d's stages after
  global routing ran by their make targets, with flow changes made during the run.
- The hand-off views of the top and the release: top-26d's views were written and checked, but not committed,
  since its clock tree is not the one the flow now builds; `signoff run --release` has not been run.

Commit `5650cf0` takes three fixes for these items from top-26d's figures: the SRAM clock advance from 40 to 60
ps (read path -3.8 ps, write paths +44.4 ps at 40 ps), clock gate copies at the top within 20 um instead of 40
(the clock slew pin), and a repeater halfway along each net that the ECO stage still finds over the slew limit
on its extracted wires (the data slew pin). The figures above are from top-26d, before these fixes; a run of
that commit is recorded in `runs/` once it has ended.

The records of the runs are in `runs/`; the latest is `runs/11-top-route-eco.rst`.

## Tools

The project needs the installed sign-off command `signoff`, which is the only sign-off of this design, and
OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with the standard library. `make` rebuilds every result from the committed files.

## Test

```
make ci
```

This runs the model's self-test, the arithmetic unit benches, the four-state reset check, the sign-off's lock,
design, bench and mutant checks at both levels, the tile flow through placement, the early sign-off of both
levels, the floorplan check and the placement gate. `.ci/run` installs what it needs and calls it. On this
machine (15 cores) a run from an empty build folder takes 11 to 15 minutes (11 min 8 s on commit `c9df185`,
12 min 25 s on `5f13021` beside a global routing run).

## Build

| Command | Result |
|---|---|
| `make` | both levels to GDS: the tile, its timing views for the top (one corner a session, from the routed tile), then the top (its ECO stage included), then the hand-off views |
| `make signoff` | `make`, then `signoff run` on the tile and on the top, then the project's own checks; fails if any of them fails |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC and the SDC resolved in each mode |
| `make top-eco` | the top's ECO stage alone: two rounds, each on the extracted routed database (repair of slew, load, setup and hold in the flow's mode, the nets of routing violations and of leftover slew routed again, and a new detailed route, or the database passed through when nothing misses), then SLVT swaps of data cells that keep every wire |
| `make own-checks` | scan shift through every chain, flat timing, flat clock tree, layout targets and the slice check |
| `make bench` | the top-level bench, every run |
| `make unit` | the multiply-add and reciprocal benches against the model's vectors |
| `make reset-x` | the four-state reset check in Icarus |

Each stage is a file rule on its saved database and on a stamp of its inputs' content (`build/stamps/`), so
`make` restarts from the stage whose inputs changed in content; new file dates alone rebuild nothing. Make
`build/` a link to a folder outside the checkout (for example under `/var/cache`) before a long run. On this
machine the tile took about 35 minutes to GDS and views (run tile-12, 6 threads). The top took about 20 minutes to its tree, 40 to 50 minutes of global routing, 1 h 15 min of detailed routing and about 55 minutes for each ECO round, most of it the round's detailed route (run top-26d, 12 threads). The whole sign-off run takes about 15 minutes for the tile and 42 minutes for the top (30 of them in drc) on 11 cores, and the own checks about 20 minutes.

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
