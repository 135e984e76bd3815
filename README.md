# Elda-RTU

Elda-RTU is the ray-triangle intersection unit of one ray-tracing core. It takes a leaf command and up to sixteen
rays from the traversal unit, reads the leaf's triangles from a 512-slot triangle buffer, broadcasts each triangle
to sixteen hardened tiles, and returns the nearest hit of every ray. Each tile transforms its ray by the triangle's
affine matrix with two pipelined FP32 multiply-add units and one reciprocal, and starts a test every 11 cycles, so
the block tests 1.45 triangles per cycle. It is built for ASAP7 at 1.0625 GHz (941 ps) at the SS corner with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed top level: sixteen tiles above the control strip with the eight SRAMs](doc/images/elda_rtu_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The tile is: its whole sign-off run gives SIGNOFF PASS (run tile-8, figures in
`runs/signoff.csv`). Both levels are synthesised at full size and placed at 941 ps, and the tile is routed without
violations with a GDS. The top's clock tree and routing, and the
top's whole sign-off run, are not done yet. Each figure below names its run, and
[runs/runs.csv](runs/runs.csv) gives the commit of each run (the RTL of `c430a6e` for the latest runs of both
levels).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 941 ps, WNS >= -47 ps after placement | WNS +38.0 ps, TNS 0 (placed, ideal clocks) | tile-5 |
| Core clock at SS, top | 941 ps, WNS >= -47 ps after placement | WNS +2.5 ps, TNS 0 (placed, ideal clocks, tile views from the placed tile) | top-7 |
| Core clock at SS, routed tile | 941 ps | sign-off setup slack +10.8 ps (flow's own extraction +8.1 ps) | tile-8 |
| Hold at FF | met | tile +7.0 ps at sign-off; top -1.8 ps with ideal clocks before hold repair | tile-8, top-7 |
| Throughput | at least 1.45 tests per cycle | 1.4545 (`FIGURE tests_per_cycle`) | bench, `signoff run --only bench` |
| Tile cells | about 22,000 | 22,949 at the first synthesis, 23,756 now (`FMA_UNITS` = 2) | run 01 |
| Top cells of its own | about 14,000 | 18,650 after synthesis (6,698 flops) | top-7 |
| Scan chains | at most 300 flops, planned 280 | tile 16 chains, at most 279; top 24 chains planned, not stitched yet | tile-5 |
| Utilization in tiles | 58% | 58.0% planned at the first synthesis, 60.0% on the current RTL; 60.2% routed | tile-8 |
| Channels between tiles | at most 10 um | 9.99 um, 9.79 um to the strip | top-7 |
| Outline | about 1.1 tall to 1 wide | 394.24 x 439.40 um, 1.115 | top-7 |
| SLVT share | at most 35% of cells | tile 1.2% | tile-8 |
| Skew, insertion delay | 100 ps, 595 ps | tile alone: 140 to 176 ps inside the tile (mean 158, budget 170 for the mean), 36 ps spread; flat with the top's first tree 288 ps skew, 958 ps insertion | tile-8, own checks |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.40% (limit 1.0%) at 11.7 mW; top not run | tile-8 |
| Slice registers | within 2 um of their sites after routing | 3,122 at 0.000 um from their sites on the routed tile | tile-8 |
| Layers | tiles to M6, top to M7 | tile routed to M6; top not routed | tile-8 |

Closed: the specification and review table, the reference model, the RTL of both levels, the top-level bench with
its workload figure, the sign-off's lock, design, bench, coverage and mutant checks at both levels, the early
sign-off of both levels (SIGNOFF PARTIAL, the best verdict of an early run), placement of both levels at 941 ps,
and the project's four-state reset check.

Open: the top's clock trunk and H-tree (scripted, not yet meeting the 100 ps skew), the top's routing and GDS,
the hand-off views, the top's whole sign-off run, RTL freeze, and running the project's scan shift, flat timing,
clock tree, target and slice checks (`make own-checks`) on routed databases of both levels. The top's worst
placed path is the core reset from the strip's one pipeline register to the row-3 tiles (+2.5 ps), which the
clock tree can turn negative.

The tile's first whole sign-off run (tile-6, `runs/06-tile-signoff.rst`) failed on parasitics, power and ir (one
naming fault of the scan port buffers) and on 8 slew pins; runs tile-7 and tile-8 fixed both (`runs/05-tile-routing.rst`).
The tile's clock-tree nets route at double spacing and minimum width, not double width: double-width M5 wires
broke the kit's rectangles-only rule. A flat preview of the project's own checks on the routed tile and the top
after its first clock tree gives 288 ps of skew, up to 958 ps of insertion and -194 ps of flat setup slack; these
stand in [signoff/pending](signoff/pending). The top has had no whole sign-off run yet.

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
machine (15 cores) a run from an empty build folder takes about 15 minutes (measured on commit `e29f98c`).

## Build

| Command | Result |
|---|---|
| `make` | both levels through placement, and the tile's views for the top |
| `make bench` | the top-level bench, every run |
| `make unit` | the multiply-add and reciprocal benches against the model's vectors |
| `make reset-x` | the four-state reset check in Icarus |
| `make tile-place`, `make top-place` | one level through placement |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before a long run.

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
