Run 01: first synthesis and the sizing parameter
================================================

The complete tile was synthesised with ORFS (Yosys 0.69 with read_slang, ABC speed script, CORNER = WC, flat) at
each value of ``FMA_UNITS``, and the top with the tile and the SRAMs as macros. Commit ``a4a45aa`` for the tile
flow settings; the RTL was that of commit ``eb9dfb2`` for ``FMA_UNITS`` = 2 and a copy of it with only the package
constant changed for 1 and 3 (``build/sizing/``).

.. list-table::
   :header-rows: 1

   * - Level
     - ``FMA_UNITS``
     - Cells
     - Cell area (um2)
     - Flops
   * - tile
     - 1
     - 16,267
     - 2,320
     - 3,386
   * - tile
     - 2
     - 22,949
     - 3,185
     - 4,136
   * - tile
     - 3
     - 29,625
     - 4,020
     - 4,782
   * - top, own cells
     - \-
     - 21,036 with 24 macros
     - \-
     - 6,671

The estimate is 22,000 tile cells, so ``FMA_UNITS`` = 2, 4.3% over it.

After the FMA operands were registered (commit ``c430a6e``) the three values were synthesised again under the same
settings:

.. list-table::
   :header-rows: 1

   * - ``FMA_UNITS``
     - Cells
     - Cell area (um2)
     - Flops
   * - 1
     - 16,869
     - 2,419
     - 3,618
   * - 2
     - 23,756
     - 3,281
     - 4,464
   * - 3
     - 30,640
     - 4,180
     - 5,204

Two units remain nearest the estimate, now 8% over it. The design is left as it is: neither padded nor cut. The yosys report lines::

    22949 3.19E+03 cells          (FMA_UNITS = 2)
    16267 2.32E+03 cells          (FMA_UNITS = 1)
    29625 4.02E+03 cells          (FMA_UNITS = 3)

The top's own flops are 6,671 against the plan's 5,600 (review finding R12 expected about 5,600). The difference
is in the hit merge and output queue registers and the APB counters and snapshot registers. The top count was taken
before the strip's input pins and the result return were registered (commit ``b0d8f6e``).

Chain counts follow: 4,136 tile flops in 16 chains of at most 259, and the top's own flops in chains of at most 280.
