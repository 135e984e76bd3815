# Elda-RTU

Elda-RTU is the ray-triangle intersection unit of one ray-tracing core. It takes a leaf command and up to sixteen
rays from the traversal unit, reads the leaf's triangles from a 512-slot triangle buffer, broadcasts each triangle
to sixteen hardened tiles, and returns the nearest hit of every ray. Each tile transforms its ray by the triangle's
affine matrix with two pipelined FP32 multiply-add units and one reciprocal, and starts a test every 11 cycles, so
the block tests 1.45 triangles per cycle. It is built for ASAP7 at 1.0625 GHz (941 ps) at the SS corner with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top level (run top-25): sixteen tiles under the M7 wires, above the control strip with the eight SRAMs](doc/images/elda_rtu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst),
and the notes for the chip team that places the block are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The tile is: runs tile-11 and tile-12 (the same layout, tile-12 rebuilt from
an empty build folder) give SIGNOFF PASS. The top's last signed-off run, top-25, gave SIGNOFF FAIL with 24 checks
passing; its misses were one setup endpoint (-12.9 ps), hold at FF and in shift on input ports, 209 pins over
the slew limit after detailed routing, and 6 routing violations at the column-0 tiles' control pins.

Since then the flow has hold padding on the global routes (`flow/elda_rtu/hold_pad.tcl`), hold checks on the
scan ports in the flow's mode, slew and load margins at placement, a setup margin on the global routes, a 10 um
west margin and an ECO stage in the build chain. The build run top-26 on these changes (`make signoff` from a
fresh clone) reached setup +31.5 ps and hold +15.0 ps at both corners on its global routes, with no pin over the
slew or load limit, but its detailed routing stalled twice at about 250 violations at the column-1 tiles'
west-edge control pins, and it was stopped there. Experiments on those 112 nets alone trace the violations to
the global routes, which reach the pins from M7 through the tile because the tile is a core cell while the
global router runs (`runs/10-hold-slew-eco.rst`). The routing stage now keeps M5 to M7 closed at those pins
while the global router runs. With that, run top-26c's detailed routing fell to 1 violation from its 5th
iteration on (top-26b: about 265), but its global routes missed setup by 34.5 ps, and its ECO stage, final
stage and sign-off did not run: the route was stopped at its 24th iteration, still at 1 violation. The runs'
commits: tile-12 `f4c6164` (the tile's inputs unchanged since tile-11's `9e6f641`), top-26b `a090787`, top-26c
`5f13021`, each later stage started on the newer commit and earlier stages kept (`runs/10-hold-slew-eco.rst`),
top-25 `f162ee7` with the routing stage of `a2f8547`. Each figure below names its run, and
[runs/runs.csv](runs/runs.csv) gives the commit of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 941 ps | sign-off setup slack +10.3 ps | tile-11, tile-12 |
| Hold at FF, tile | met | sign-off hold slack +5.2 ps | tile-11, tile-12 |
| Core clock at SS, top | 941 ps | sign-off setup slack -12.9 ps on 1 endpoint (top-24: +6.1 ps); +31.5 ps on the global routes of top-26b, -34.5 ps in top-26c, neither routed to the end | top-25, top-26b, top-26c |
| Hold, top | met | sign-off hold slack -15.9 ps at FF (77 endpoints), -8.9 ps at SS (2), -60.6 ps in shift at SS (9); +15.0 ps at both corners on the global routes of top-26b and top-26c | top-25, top-26b, top-26c |
| Throughput | at least 1.45 tests per cycle | 1.4545 (`FIGURE tests_per_cycle`) | tile-11 and top-24 sign-off bench |
| Tile cells | about 22,000 | 22,949 at the first synthesis, 23,756 at the freeze (`FMA_UNITS` = 2) | run 01, tile-11 |
| Top cells of its own | about 14,000 | 18,685 after synthesis (6,708 flops); by unit in the plan, section Top size | top-24 |
| Scan chains | at most 300 flops, planned 280 | tile 16 chains of 279; top 12 of 280, 11 of 281 on `clk` and 1 of 247 on `pclk`; all 280 shifted in simulation on the routed netlists, each top chain on one clock | tile-11, top-24 (own check) |
| Utilization in tiles | 58% | 58.0% routed (the own check allows 1 point) | tile-11 (own check) |
| Channels between tiles | at most 10 um | 9.936 um between columns, 8.100 um between rows | top-24 (own check) |
| Outline | about 1.1 tall to 1 wide | tile 88.560 x 78.30 um; die 399.24 x 450.20 um, 1.128 (10 um west margin; routed to the end only with the 5 um margin, 394.24 x 450.20 um, in top-24 and top-25) | tile-11, top-26 |
| SLVT share | at most 35% of cells | 0.9% of the design's 449,146 cells (tile 0.8%, the top's own 1.3%) | tile-11, top-24 (own check) |
| Skew, insertion delay | 100 ps, 595 ps | flat at SS 484.4 to 574.1 ps from the corner pin, skew 89.7 ps over 77,885 registers; at FF 302.2 to 374.0 ps, skew 71.8 ps | top-25 (own check) |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.50% VDD, 0.38% VSS at 11.74 mW; top 0.46% VDD, 0.59% VSS at 237.87 mW | tile-11, top-25 |
| Slice registers | within 2 um of their sites after routing | 0 over 2 um, worst 0.000 um | tile-11 (own check) |
| Layers | tiles to M6, top to M7 | tile routed to M6 with no violation; top routed to M7 (6 violations, LVS clean in top-25; about 265 when stopped in top-26b, 1 in top-26c) | tile-11, top-25, top-26b, top-26c |

Closed: the specification and review table, the reference model, the RTL of both levels and its freeze (with one
later change, the column reset registers), the top-level bench with its workload figure, the sign-off's function
checks at both levels (coverage 100% of lines and branches, no exclusion), the early sign-off of both levels, the
tile on its 58% outline with SIGNOFF PASS (tile-11, and tile-12 from an empty build folder), the top's scan
chains and their clocks, and the project's four-state reset check. The top's clock tree within the insertion and
skew targets, its IR drop and LVS were met in run top-25, on the 5 um west margin.

Open:

- Routing of the top: the global routes reached the tiles' M4 control pins (`clk`, `rst_n`, `scan_en`,
  `test_mode`, `tile_index`) from M7 through the tile, and detailed routing stalled there (runs top-26a and b:
  about 250 violations at the column-1 tiles; top-25: 6 at column 0). With obstructions on M5 to M7 at those pins
  during global routing, run top-26c's detailed routing reached 1 violation (an M6 short at the east edge of
  tile (0,0)); the route was stopped at its 24th of 64 iterations.
- Setup on the global routes of top-26c: -34.5 ps (the column-3 read path at -21.0 ps after setup repair, the rest
  after hold padding, which guards only each padded endpoint's own setup).
- Timing and slew of the top after detailed routing: the new padding, margins and ECO stage have been measured
  only up to global routing (top-26). Run top-25's routed misses stay listed in [signoff/pending](signoff/pending).
- The ECO stage's detailed route routes every net again (about as long as the routing stage's). A round that
  kept the unchanged wires diverged (26,291 violations at 40% of its first iteration, run top-25), so a cheaper
  ECO needs the held nets made special or routed apart. The stage has not yet run to its end on a real
  database.
- The hand-off views of the top and the release: no routed top of the current outline exists yet, so no view
  is committed and `signoff run --release` has not been run.
- `make signoff` from a clean checkout has not yet given a verdict on the top: run top-26 started from an
  empty build folder (tile-12, SIGNOFF PASS) and was stopped in detailed routing.

The records of the runs are in `runs/`; the latest is `runs/10-hold-slew-eco.rst`.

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
machine (15 cores) a run from an empty build folder takes 11 to 15 minutes (14 min 7 s on commit `a090787`, and
12 min 25 s on `5f13021`, each beside a global routing run).

## Build

| Command | Result |
|---|---|
| `make` | both levels to GDS: the tile, its timing views for the top (one corner a session, from the routed tile), then the top (its ECO stage included), then the hand-off views |
| `make signoff` | `make`, then `signoff run` on the tile and on the top, then the project's own checks; fails if any of them fails |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC and the SDC resolved in each mode |
| `make top-eco` | the top's ECO stage alone: on the extracted routed database, repair of slew, load, setup and hold in the flow's mode and a new detailed route, or the database passed through when nothing misses |
| `make own-checks` | scan shift through every chain, flat timing, flat clock tree, layout targets and the slice check |
| `make bench` | the top-level bench, every run |
| `make unit` | the multiply-add and reciprocal benches against the model's vectors |
| `make reset-x` | the four-state reset check in Icarus |

Each stage is a file rule on its saved database, so `make` restarts from the stage whose inputs changed. Make
`build/` a link to a folder outside the checkout (for example under `/var/cache`) before a long run. On this
machine the tile took about 30 minutes to GDS (run tile-11, 6 threads) and the top about 2 h 30 min, 1 h 30 min of it in detailed routing (runs top-23 and top-24, 8 threads). The whole sign-off run takes about 15 minutes for the tile and 32 minutes for the top on 10 cores, and the own checks about 10 minutes.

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
