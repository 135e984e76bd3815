# Elda-RTU

Elda-RTU is the ray-triangle intersection unit of one ray-tracing core. It takes a leaf command and up to sixteen
rays from the traversal unit, reads the leaf's triangles from a 512-slot triangle buffer, broadcasts each triangle
to sixteen hardened tiles, and returns the nearest hit of every ray. Each tile transforms its ray by the triangle's
affine matrix with two pipelined FP32 multiply-add units and one reciprocal, and starts a test every 11 cycles, so
the block tests 1.45 triangles per cycle. It is built for ASAP7 at 1.0625 GHz (941 ps) at the SS corner with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top level (run top-23): sixteen tiles under the M7 wires, above the control strip with the eight SRAMs](doc/images/elda_rtu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The tile is: a rebuild from a clean checkout (run tile-10, commit `8c801eb`)
gives SIGNOFF PASS in its whole sign-off run, with the figures in `runs/signoff.csv`. The RTL is frozen (see
[doc/plan.rst](doc/plan.rst), section RTL freeze). The top is built by `make` from a clean checkout to GDS in run
top-23 (commit `25528ff`, on the tile-10 views), and its first whole sign-off run gives SIGNOFF FAIL, with each
failing check listed in [signoff/pending](signoff/pending) and recorded in `runs/08-top-signoff.rst`: setup
-54.3 ps and hold -65.9 ps at FF, data and clock slew, one unbounded scan link between the clocks, VSS drop
3.73%, and 11 routing violations (one of them an LVS short) at the column-0 tile edge. Each figure below names its run, and [runs/runs.csv](runs/runs.csv) gives the
commit of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 941 ps | sign-off setup slack +11.5 ps | tile-10 |
| Hold at FF, tile | met | sign-off hold slack +5.4 ps | tile-10 |
| Core clock at SS, top | 941 ps | sign-off setup slack -54.3 ps (SRAM read to the column-3 launch registers, 197 endpoints) | top-23 |
| Hold at FF, top | met | sign-off hold slack -65.9 ps at FF (668 endpoints), not repaired (the top's own tree comes late at FF) | top-23 |
| Throughput | at least 1.45 tests per cycle | 1.4545 (`FIGURE tests_per_cycle`) | tile-10 sign-off bench |
| Tile cells | about 22,000 | 22,949 at the first synthesis, 23,756 at the freeze (`FMA_UNITS` = 2) | run 01, tile-10 |
| Top cells of its own | about 14,000 | 18,650 after synthesis (6,698 flops) | top-7 |
| Scan chains | at most 300 flops, planned 280 | tile 16 chains of 279; top 12 of 280, 11 of 281 on `clk` and 1 of 247 on `pclk`; all 280 shifted in simulation on the routed netlists | tile-10, top-23 (own check) |
| Utilization in tiles | 58% | 58.0% planned at the first synthesis; 60.2% routed on the frozen RTL (the own check allows 2.6 points) | tile-10 (own check) |
| Channels between tiles | at most 10 um | 9.936 um between columns, 8.640 um between rows | top-23 floorplan |
| Outline | about 1.1 tall to 1 wide | 394.24 x 439.40 um, 1.115 | top-23 floorplan |
| SLVT share | at most 35% of cells | 1.3% of the design's 452,823 cells (tile 1.3%, the top's own 1.9%) | tile-10, top-23 (own check) |
| Skew, insertion delay | 100 ps, 595 ps | tile alone 153.0 to 188.7 ps after its driver at SS (mean 166.4, budget 170); flat 407.3 to 636.3 ps from the corner pin, skew 229.0 ps | tile-10, top-23 (own check) |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.41% at 11.71 mW; top VSS 3.73% (VDD passes) | tile-10, top-23 |
| Slice registers | within 2 um of their sites after routing | 0 over 2 um, worst 0.000 um | tile-10 (own check) |
| Layers | tiles to M6, top to M7 | tile routed to M6; top routed to M7 (11 violations left, 1 LVS short) | tile-10, top-23 |

Closed: the specification and review table, the reference model, the RTL of both levels and its freeze, the
top-level bench with its workload figure, the sign-off's function checks at both levels (coverage 100% of lines
and branches at both levels, no exclusion), the early sign-off of both levels, the tile to GDS with SIGNOFF PASS
from a clean checkout, the top's scan chains, clock trunk and H-tree, and global routing of the top over the tiles
(60 overflows left, which detailed routing resolved but for 11 violations), the make targets to GDS, views and sign-off (`make` and `make views` ran from a clean
checkout for runs tile-10 and top-23; the parts of `make signoff` ran one by one there, not yet as one command),
and the project's four-state reset check.

Open:

- The top's sign-off failures (run top-23, `runs/08-top-signoff.rst`): setup on the SRAM read path to column 3,
  slew on broadcast nets after detailed routing (no repair on the routed database yet), clock slew in the hit
  merge, a scan link from `clk` into a `pclk` register, VSS drop, and 11 routing violations at the west edge of
  the column-0 tiles where the `test_mode` net enters the tile outline. The sign-off configuration's own faults
  found there (unread APB bits, the crossing list) are fixed and pass when run alone.
- The project's own checks on the routed top (run top-23): scan shift through all 280 chains, layout targets and
  slices pass; flat timing (setup -54.3 ps, hold -77.8 ps) and the flat clock tree (insertion up to 636.3 ps,
  skew 229.0 ps) fail, as listed in the pending list.
- Hold at FF at the top. The top's own registers hang on a branch whose long wires keep their delay at FF, while
  the buffered H-tree to the tiles speeds up, so after the tree was balanced at SS the flat hold slack is
  -77.8 ps at SS and -65.9 ps at FF (962 endpoints at FF). The resizer places about one hold buffer a minute on global routes, so hold
  is not repaired there. The fix belongs in the tree (balance at both corners, shorter wires before the top's own
  tree).
- Tile utilization: 60.2% against 58%, because the outline was set from the first synthesis and the FMA operands
  were registered later (plan, section RTL freeze).

The records of the runs are in `runs/`: the top's clock tree and routing in `runs/06-top-clock-and-routing.rst`
(FastRoute closes every layer over a block master, so the global routing stage treats the tile as a core cell
while it runs), and the clean rebuild in `runs/07-clean-rebuild.rst`.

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
machine (15 cores) a run from an empty build folder takes about 12 minutes (measured on commit `87dc4b6`).

## Build

| Command | Result |
|---|---|
| `make` | both levels to GDS: the tile, its timing views for the top (one corner a session, from the routed tile), then the top |
| `make signoff` | `make`, then `signoff run` on the tile and on the top, then the project's own checks; fails if any of them fails |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make own-checks` | scan shift through every chain, flat timing, flat clock tree, layout targets and the slice check |
| `make bench` | the top-level bench, every run |
| `make unit` | the multiply-add and reciprocal benches against the model's vectors |
| `make reset-x` | the four-state reset check in Icarus |

Each stage is a file rule on its saved database, so `make` restarts from the stage whose inputs changed. Make
`build/` a link to a folder outside the checkout (for example under `/var/cache`) before a long run. On this
machine the tile took about 35 minutes to GDS (run tile-10, 6 threads) and the top 2 h 15 min, 1 h 35 min of it in detailed routing (run top-23, 8 threads). The whole sign-off run takes about 15 minutes for the tile and 32 minutes for the top on 10 cores, and the own checks about 10 minutes.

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
