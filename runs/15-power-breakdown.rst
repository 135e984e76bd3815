Power breakdown of release 1.0 and the first levers
==================================================

Release 1.0 takes 239.9 mW at TT on the workload (run top-29), about 23 W for the 96 copies in the GPU: the
sign-off's macro power of 221.8 mW for the sixteen tiles and the eight SRAMs, and 18.1 mW in the top's own
cells. This record splits the tile's figure by unit and group on release 1.0's rebuilt tile, works out the
SRAMs' part from their model, and judges each lever that the split points at before any of them is routed at
the top.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Run
     - Commit, stage
     - What it is
   * - tile-15, top-30
     - ``5f4e0f0``, ``make all``
     - Release 1.0 rebuilt from a fresh clone, with ``build/`` a link to an empty folder (the earlier builds were
       gone). The tile's sign-off power is 11.7403 mW, as in tile-14.
   * - tile-16
     - tile-15's placed database, stages from the tree on
     - The tile's tree with ``-tree_buf BUFx12f -sink_clustering_buffer BUFx6f`` (4 threads, so not the flow's
       result). Its power was read twice: with the bench of release 1.0 (tile-16a) and with the bench of the
       ray loads per column (tile-16b).
   * - top-31
     - ``3b88d11``, to the tree
     - The SRAMs' clock gates, on tile-15's views (6 threads).

Commands
--------

Each level's power is the sign-off's own, run on the routed database with ``--only power``; the split reads its
``power/instances.tsv``::

    signoff run signoff/elda_tile.toml --only power -j 2 --out DIR
    make power-breakdown POWER_TILE_RUN=DIR        # scripts/power_breakdown.tcl, both levels
    make leakage-ss                                # scripts/leakage_ss.tcl
    make gate-activity                             # every clock gate's open cycles in the workload

The breakdown counts registers, clock gates and macros by their instance names, cells that drive clock nets as
the clock tree, and every other cell with the unit whose register, gate or macro input it feeds through the
fewest cells. The register group holds the registers' own clock-pin power, which the sign-off does not split
out.

Tile
----

Power at TT on the workload, mW (tile-15 is release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - tile-15
     - tile-16a
     - tile-16b
   * - Multiply-add units (two)
     - 6.800
     - 6.802
     - 6.802
   * - Reciprocal
     - 1.627
     - 1.631
     - 1.631
   * - Clock tree buffers
     - 1.257
     - 0.819
     - 0.819
   * - Datapath control (mostly the datapath gate's copies)
     - 0.695
     - 0.698
     - 0.698
   * - Operand registers
     - 0.634
     - 0.639
     - 0.604
   * - Broadcast input register and tile control
     - 0.391
     - 0.393
     - 0.213
   * - Hit record, result queue, hop, ray registers
     - 0.273
     - 0.277
     - 0.265
   * - Ports and unreached logic
     - 0.066
     - 0.045
     - 0.043
   * - Total (sign-off ``power_mw``)
     - 11.740
     - 11.302
     - 11.074

By group, mW, for tile-15: clock gates 0.816 (internal 0.303, switching 0.512), clock tree buffers 1.257 (0.655,
0.601), registers 3.702 (2.910, 0.776), logic 5.965 (3.027, 2.920); leakage 0.036 in all. The sign-off's own
groups are clock 2.130, sequential 3.702 and combinational 5.909. Leakage at SS, 100 C is 0.312 mW
(``make leakage-ss``), 2.7% of the tile's figure, so threshold-voltage swaps were not pursued.

In the workload (2,055 cycles, 28 of them in reset) tile (0,0)'s datapath gate is open 1,786 cycles, its
operand register gates 185 (157 tests and the reset cycles), and its broadcast input gate 665: 157 triangle
beats, the 480 ray loads of all sixteen tiles, of which it uses 30, and the reset cycles. The two multiply-add units issue in every cycle of a test, so no gate can be closed
there.

Clock gates in the workload
---------------------------

Share of the workload's 2,055 cycles in which each clock gate of release 1.0 is open (``make gate-activity`` on
the RTL of ``5f4e0f0``; gates of one kind listed once, the tile's for tile (0,0)):

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Gate
     - Open cycles
     - Share
   * - Tile datapath gate (multiply-add units, reciprocal)
     - 1,786
     - 86.9%
   * - Tile broadcast input register
     - 665
     - 32.4%
   * - Tile operand registers (36), ray ID pipe (3), hit record
     - 185 each
     - 9.0%
   * - Tile hop output, skid
     - 148, 88
     - 7.2%, 4.3%
   * - Tile next and current ray
     - 58 each
     - 2.8%
   * - Tile result queue entries (4)
     - 35 to 36
     - 1.7%
   * - Column launch and repeater registers (4 + 4)
     - 637 each
     - 31.0%
   * - Hit queue head
     - 2,055
     - 100%
   * - Hit queue entries (3), hit merge held (4)
     - 187, 147
     - 9.1%, 7.2%
   * - Fill pin, repeater, entries (4)
     - 957, 628, 157
     - 46.6%, 30.6%, 7.6%
   * - Command pin register, entries (8)
     - 706, 3 to 4
     - 34.4%, 0.2%
   * - Ray intake held register
     - 480
     - 23.4%

The hit queue's head register and the command and fill pin registers are clocked in more cycles than they take
a transfer; by their fields' widths they hold about 300 flops together, and they were left as they are.

Levers
------

Clock tree buffers. Left to choose, the tree builder put BUFx24 at every level of the tile (48 of them, leaves
driving 15 to 22 fF). With BUFx12f above the leaves and BUFx6f leaves (tile-16), the tree's buffers take 0.819
mW instead of 1.257, and the flow's final report gives a mean insertion delay at SS of 178.2 ps against 182.1,
a spread of 22.3 against 26.3 ps and a worst clock-pin slew of 56.5 against 59.5 ps. Setup at SS fell from
+10.3 to +1.3 ps on the hit record's compare (``u_record.record_t[27]`` to ``record_v[15]``), where the new
tree's skew moved. For the sixteen tiles: -7.0 mW.

Ray loads per column. Every tile captured every ray load into its 416-bit input register. A ray load now goes
up its own tile's column alone, so tile (0,0)'s input gate opens 305 cycles instead of 665 and each column's
launch and repeater gates 277 instead of 637. The bench passes all twelve runs with the same results. In the
tile (tile-16b against tile-16a): -0.228 mW, -3.6 mW for the sixteen tiles, before the top's own launch and
repeater registers and broadcast wires.

SRAM clock gates. The SRAM model's clock pin takes 1.345 pJ on each edge, enabled or not, and each SRAM also
leaks 0.129 mW, so the eight SRAMs clocked in every cycle take 8 x (2 x 1.345 pJ x 1.0625 GHz + 0.129 mW) =
23.9 mW. In the workload the four SRAMs of bank 0 are enabled in 314 of 2,055 cycles and those of bank 1 in
none, so with a clock gate at each SRAM, enabled by its chip enable, they take about 4 x 2.86 mW x 0.153 + 1.03
mW = 2.8 mW: -21.1 mW. On the built tree (top-31) the SRAM clock pins arrive 47.6 to 65.6 ps ahead of the top
registers' mean at SS (release 1.0's tree: 56.4 to 64.0 ps), the registers' spread is 44.3 ps (39.7), and the
worst enable of an SRAM gate has +29.4 ps of setup at SS on placement estimates (ICGx5 setup 55.1 ps), the
worst chip enable +97.6 ps. The tree has 1,494 delay buffers against release 1.0's 1,155.

These figures rest on the SRAMs' typical-only model and are estimates.

Ports against release 1.0. The RTL of commit ``b3369b4`` (SRAM gates and ray loads per column) and that of
``5f4e0f0`` (release 1.0) were each traced with ``make survivor-traces SURVIVOR_LIST=`` in a worktree of their
own (for release 1.0, the worktree's ``rtl/`` checked out from ``5f4e0f0``), and the two sets of traces were
compared with ``compare_traces`` of ``scripts/survivor_trace.py``: all 174 output ports of the top and the tiles
are equal in every cycle of all twelve bench runs, every run BENCH PASS. This is a check by simulation of the
bench's runs, not a proof; the SRAM gates also have the proof above.

Release 1.1 candidate
---------------------

Run p2 builds commit ``0175e64`` (all three changes) with the flow's own thread counts from an empty build
folder. Its tile (tile-17) gives the same figures as tile-16: setup +1.3 ps and hold +6.4 ps in the flow's final
report, sign-off power 11.074 mW. Its worst setup endpoints are in ``runs/paths/tile-17-elda_tile-setup-flow.txt`` and
its routed layout in ``doc/images/elda_tile_routed_tile-17.png``. Its top (top-32) on the built tree:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree, SS unless noted
     - top-30 (release 1.0)
     - top-32
   * - Groups, delay buffers
     - 706, 1,155
     - 557, 1,205
   * - Register skew at SS, FF
     - 39.7, 33.5 ps
     - 42.6, 27.5 ps
   * - Latest register arrival
     - 535.1 ps
     - 527.9 ps
   * - SRAM clock pins ahead of the top registers' mean
     - 56.4 to 64.0 ps
     - 51.7 to 66.2 ps
   * - Worst setup, hold after the tree's repair
     - +12.6, +10.0 ps
     - +11.3, +10.0 ps
   * - Overflow of the first global route
     - 75
     - 97
   * - Setup, hold at SS after the global routing stage
     - +18.3, +15.0 ps
     - -52.8, +15.0 ps (TNS -408.0 ps)

After the global routing stage of top-32 the worst setup endpoints are the column launch registers
(``g_column[0].u_bcast.near_data[328]`` in the stage's repair, which started at -824.4 ps where top-30's started
at -540.4 ps and ended at -52.8 ps). A timing session of its own on the stage's database, on placement
estimates, put the worst path on the bank select ``u_tri_buffer.read_bank`` to
``g_column[3].u_bcast.near_data[19]`` (-33.4 ps, ``runs/paths/top-32-elda_rtu-setup-grt.txt``), whose launch clock
arrives 98 ps after the capture clock
(three group delay buffers and four tap delay buffers ahead of the bank select's leaf). Whether the SRAM gates,
the capped tap trim or a different placement causes it was not found. Release 1.0's worst path was the same bank
select (+9.6 ps after the ECO stage). The detailed route of run p2 was stopped at 50% of its first
iteration, with the session.

Estimate for the block
----------------------

With the three changes, the SRAMs drop by about 21.1 mW and each tile from 11.740 to 11.074 mW (tile-16b, the
flow's own tile of commit ``0175e64`` gives the same 11.074 mW). If the top counts each tile at its own
sign-off's figure, the tiles drop by 10.7 mW; release 1.0's macro power implies 12.37 mW a tile at the top
against 11.74 in the tile's own run, and at that ratio they drop by 11.2 mW. Either way the block comes to 207.5 to
208.1 mW before the top's own savings on the launch and repeater registers and the broadcast wires, under the
216 mW goal. This is an estimate; the figure that counts is the top's sign-off on the routed release 1.1.

What was not done
-----------------

The top's breakdown by unit is not in this record: release 1.0's top was rebuilt (top-30) but its detailed
route, slowed by the runs beside it, was still in its second iteration after 2 h 20 min and was stopped, and the run folders of top-28 and top-29 are gone. Why
the top counts 12.37 mW a tile against the tile's own 11.74 mW was therefore not read from an instance report. Threshold-voltage swaps, operand isolation and further
gating inside the multiply-add units were not tried: leakage is 0.3% at TT, and the units issue in every cycle
of a test.
