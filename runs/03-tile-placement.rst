Runs tile-1 to tile-4: tile placement at 941 ps
===============================================

The tile was taken through synthesis, floorplan, slice placement, global and detailed placement with timing repair,
at SS with scan flops, clock gates, 5% derates and 28 ps of setup uncertainty, and ideal clocks.

Run tile-1 showed the binding stages. Before repair 23 endpoints were at -8.7 ps::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -8.738 | -14.9 | -86.4 | 23 | u_datapath.fma\[1\].u_fma.stage1_exponent\[0\]$_DFF_P_/D

The worst path runs from ``u_datapath.test_valid[18]`` through the operand select, two fanout buffers and a
four-level AND-OR operand multiplexer into FMA stage 1 (22 cells). The 74-bit add and the rounding follow within
4 ps. The repair margin given as ``SETUP_SLACK_MARGIN`` did not reach the placement stage, because ORFS clears that
variable there, so the hook passes its own ``PLACE_SETUP_MARGIN`` of 40 ps. Run tile-2 then ended at the margin::

    corner slow  setup WNS     37.5 ps  TNS        0.0 ps  hold WNS    -10.7 ps

Run tile-3 moved the register bands north to spread the logic over the whole height, at the same slack. Run tile-4
rebuilt every stage from an empty build folder on the RTL with the operand register module, and insets the core by
four sites so that the M1 and M2 rails carry no supply pins (the floorplan check had failed run tile-3 on
"supply pins on routing levels {1 2 6}").

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS
     - TNS
     - Cells
     - Utilization
     - SLVT
   * - tile-1
     - +0.4 ps
     - 0
     - 24,604
     - 55%
     - 0.0%
   * - tile-2
     - +37.7 ps
     - 0
     - 24,604
     - 55%
     - 0.6%
   * - tile-4
     - +36.9 ps
     - 0
     - 24,595
     - 55.2%
     - 1.4%

``signoff run signoff/elda_tile.toml --early build/elda_tile/results/3_place.odb`` gives SIGNOFF PARTIAL with lock,
placement, constrained (19 of 19), exceptions (3 of 3) and sdc (20 of 20) passing. Before the configuration gave the
tile's own port budgets, the sdc check failed on every port ("no [[timing.port]] gives input_ns").

Not run: the clock tree, routing, and timing with propagated clocks or extracted parasitics. Hold is repaired after
the clock tree.
