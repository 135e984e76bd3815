Runs tile-6 to tile-8: tile clock tree, routing and sign-off
============================================================

The placed tile of run tile-5 was taken through the clock tree, global and detailed routing to M6, antenna check,
fill, extraction and GDS (``make tile-cts``, ``tile-route``, ``tile-final``), and its views were written from the
final database (``make tile-views``). The clock enters at the middle of the west edge. Every run repairs setup and
hold at SS and FF after the tree, with the SDC read again so that the port budgets count from the built tree.

Clock tree
----------

The stock tree (run tile-6a, scratch) put the 50 clock gates on a tree of their own and gave each gate a subtree of
two to four levels of BUFx24::

    [INFO CTS-0011]  Clock net "clk" for macros has 50 sinks.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -149.393 | ... | u_datapath.u_datapath_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 5162 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The registers arrived at 299 to 327 ps at SS, but each gate sat ahead of its whole subtree: the datapath gate was
clocked at 107 ps and its registers at about 313 ps. A gate's enable check then loses that difference against
paths launched at the mean arrival, and the paths from ``tile_index``, ``result_in_valid`` and ``rst_n`` into the
gate enables, which have 450 ps of outside budget, failed by up to 150 ps. With a hold margin of 15 ps every scan
link also needed a buffer, and hold repair stopped at the resizer's buffer limit.

The flow now splits every gate into copies for clusters of at most 32 registers within a 40 um half perimeter
(``split_clock_gates.tcl``, ICGx5, each placed at its registers' centre and fed by the same enable), and builds
the tree on the root net alone (``-clk_nets clk``), eight gate copies to a leaf buffer. The 50 gates became 315,
a gate copy now leads its registers by about 35 to 50 ps, and the insertion fell to 168 to 192 ps at SS before routing.
Hold repair uses the kit's HB4xp67 delay cells, which the platform bars with the other weak cells, and a margin of
10 ps: 1,570 delay cells instead of 4,527 buffers, and 60% utilization instead of 62%.

Routing
-------

The clock wires were first given a double-width, double-spacing rule on M5 and M6. Run tile-6b (rule on every
clock net) stopped after 36 minutes with 6 markers that 20 router passes did not clear, and run tile-6c (rule on
the tree's own nets, clock nets on M5 and M6) still had 293 after seven passes::

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M5
    Rect Only            6

A double-width M5 wire meets a minimum-width via pad in a notched shape, which breaks the layer's rectangles-only
rule, and the kit's DRC deck also flags short wires whose width is an even multiple of the minimum (M5.W.3,
M6.W.3). The 52 nets of the tree above the register leaf nets now route at double spacing and minimum width on M5
and M6 (``route_setup.tcl``), and the 323 leaf nets at the default rule. Run tile-6 routed clean in 8 minutes.
Global routing had no overflow (M2 44%, M3 43%, M4 25%, M5 10%, M6 7% of the tracks), so detailed routing
followed it directly. The densest rows are the operand register band (``doc/images/elda_tile_congestion.png``,
drawn by ``flow/elda_tile/congestion_picture.tcl`` from the global route of ``5_1_grt.odb``).

Sign-off
--------

The first whole sign-off run, on tile-6, failed on parasitics (32 nets), power and ir, because the scan stitch named
its port buffers ``scan_out[k]_buffer`` with bare brackets, so that the written netlist and the extracted SPEF
named them differently, and on electrical, with 8 gate-copy enables at 0.3245 ns against the 0.32 ns limit at SS.
The tile's stitch hook now escapes those names. Run tile-7 also repaired slew with a 10% margin from placement on;
that moved the whole repair and left the gate enables short::

    corner slow  setup WNS    -18.5 ps  TNS     -441.4 ps  hold WNS     17.5 ps
       -18.5   12  tile_index[1] -> u_datapath.u_datapath_gate.u_icg_split58/ENA

The enable reaches the 64 datapath gate copies through three BUFx16f, and the copy is clocked 76 ps before the
register that the input budget counts from. Run tile-8 keeps the margin to the repair after global routing, which
found 4 nets and left the rest of the flow as in tile-6. Its first whole sign-off run, with ``--record``, which
wrote ``runs/signoff.csv``, failed only on the pending rows of tile-6, under which nothing failed any more. With those
rows removed, the next run gave::

    SIGNOFF PASS elda_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-5 (placed)
     - tile-6
     - tile-7
     - tile-8
   * - WNS SS, flow extraction
     - +38.0 ps (ideal clock)
     - +8.6 ps
     - -18.5 ps
     - +8.1 ps
   * - Hold FF, flow extraction
     - -10.7 ps (ideal clock)
     - +6.7 ps
     - +4.9 ps
     - +7.0 ps
   * - Setup and hold, sign-off
     - not run
     - +11.0 ps, +6.7 ps
     - not run
     - +10.8 ps, +7.0 ps
   * - Insertion at SS after the port driver, mean and latest
     - ideal clock
     - 158 ps, 178 ps
     - 157 ps, 177 ps
     - 158 ps, 176 ps
   * - Spread of register arrivals at SS
     - ideal clock
     - 37 ps
     - 38 ps
     - 36 ps
   * - Routing and DRC violations
     - not routed
     - 0, 0
     - 0
     - 0, 0
   * - Cells, utilization, SLVT
     - 24,121, 55.6%, 0.5%
     - 26,264, 60.1%, 1.2%
     - not recorded
     - 26,272, 60.2%, 1.2%

The tile-8 sign-off figures are: power 11.7 mW on the workload, static drop 0.40% (limit 1.0%), clock slew at TT
47 ps (limit 60 ps), port skew 14.7 ps (limit 47 ps), clock skew 32 ps, drc and lvs clean, mutants 29 of 30 and
19 of 20. ``runs/signoff.csv`` holds its recorded figures.

The mean insertion inside the tile, 158 ps after the port driver, is within the plan's 170 ps, but the latest
register arrives at 176 ps. The plan's double-width clock wires are not used in the tile, for the reason above.
The worst setup path is the ``tile_index`` enable into the datapath gate copies, with 8 to 11 ps left. Not run:
the top on the tile-8 views, and any check of the clock slew at TT in the flow, which reads SS only (59.6 ps there).
