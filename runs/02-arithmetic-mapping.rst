Run 02: ABC mapping of the arithmetic units
===========================================

``elda_fma`` and ``elda_rcp`` were synthesised and placed alone with ORFS at SS, 941 ps, 28 ps uncertainty and
ideal clocks, to choose the mapping before the tile flow was fixed. The ABC area script (``ABC_AREA = 1``) maps
without a timing target, and it rebuilt the FMA's 75-bit adder as a ripple chain.

.. list-table::
   :header-rows: 1

   * - Unit, settings
     - Cells
     - Worst stage at floorplan
     - After placement
     - After sizing repair
   * - FMA, speed script, LVT RVT SLVT
     - 5,974
     - +308 ps
     - +214 ps
     - +214 ps
   * - FMA, speed script, LVT
     - 5,983
     - +201 ps
     - +134 ps
     - +188 ps
   * - FMA, area script
     - 7,339
     - -48.6 ps
     - -15 ps
     - +6 ps
   * - reciprocal, speed script, LVT RVT SLVT
     - 3,223
     - +299 ps
     - +103 ps
     - +200 ps
   * - reciprocal, area script
     - 3,747
     - +332 ps
     - +151 ps
     - +202 ps

Decision: the speed script (``ABC_AREA = 0``) for both levels. With all three threshold voltages offered to the
mapper, 33 to 39% of the units' cells were SLVT, against a limit of 35% of all cells, so the tile maps to LVT and
leaves SLVT to timing repair. The scratch configurations are not kept.
