Run tile-6: tile clock tree, routing and GDS
============================================

The placed tile (run tile-5) was taken through the clock tree, routing to M6, antenna repair, fill and GDS with the
flow of commit ``e353f6f``. The clock enters at the middle of the west edge. The 50 clock gates of the RTL were
split into copies of ICGx5 for clusters of at most 32 registers within 40 um (``split_clock_gates.tcl``), and the
tree was built on the root net up to the gate copies and the free-running registers. After the tree the SDC was
read again, so that the port budgets count from the built tree, and setup and hold were repaired at the slow and
fast corners.

The final report (``build/elda_tile/reports/6_final_timing.rpt``)::

    corner slow  setup WNS      8.6 ps  TNS        0.0 ps  hold WNS     20.8 ps
    corner fast  setup WNS    166.3 ps  TNS        0.0 ps  hold WNS      6.7 ps
    clock pin slew up to 59.1 ps over 4464 register clock pins
    corner slow  clock latency  157.9 to  195.2 ps, mean  175.4 ps, spread  37.3 ps; after the driver  140.5 to  177.8 ps, mean  158.1 ps

Detailed routing ended with ``Completing 100% with 0 violations`` and antenna checking with ``Found 0 net
violations``. The worst setup path now runs from the ``tile_index`` pins into the enables of the datapath's gate
copies (11 cells, +8.6 ps). The first detailed route was stopped after 36 minutes at 6 violations that it did not
clear; the second, with the clock routing settings as committed, finished clean in 8 minutes. What changed between
the two was not recorded in detail.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-5 (placed)
     - tile-6 (routed)
   * - WNS SS
     - +38.0 ps (ideal clock)
     - +8.6 ps
   * - Hold FF
     - -10.7 ps (ideal clock)
     - +6.7 ps
   * - Cells
     - 24,121
     - 26,264
   * - Utilization
     - 55.6%
     - 60%
   * - SLVT
     - 0.5%
     - 1.2%

The insertion delay inside the tile (158 ps mean after the port driver) is within the plan's 170 ps. A congestion
picture of global routing was made with ``flow/elda_tile/congestion_picture.tcl``; the densest rows are the FMA
stage bands. The whole sign-off run of the tile was started on this database and had not ended when these figures
were recorded, so its verdict is not part of this record.
