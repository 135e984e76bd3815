Runs tile-9, tile-10 and top-23: rebuild from a clean checkout
==============================================================

The tile's sign-off of run tile-8 rested on a build folder in which some stages had been restarted with earlier
versions of the settings and hooks. From run tile-9 on, every level is built by ``make`` in a fresh clone of the
repository with an empty build folder (a link to a folder under ``/var/cache``), at the default thread counts
(6 for the tile, 8 for the top), and signed off there with ``signoff run`` and ``-j 4``.

Tile
----

Run tile-9 (commit ``1a91463``) rebuilt the tile from synthesis to GDS and its views. The flow's final report gave
+9.2 ps of setup at SS and +2.8 ps of hold at FF. The whole sign-off run failed on one check::

    FAIL  slack        29 of 30 items passed, 131 s
            fail setup/func/SS: -0.004722 ns (at least 0), tile_index[0] to u_datapath.u_datapath_gate.u_icg_split53/ENA; 12 of 9244 endpoints miss, by 0.02587 ns in all

All 12 paths start at ``tile_index``. The top ties every bit of each tile's ``tile_index`` to a tie cell, and its
floorplan script stops (FLW-0911) unless every bit is tied, so these paths never switch in the design. A false path
from the pins was tried first and failed the constrained check (``4 inputs are cut in every mode``). The tile's
SDC now bounds them with ``set_max_delay`` of two periods and skips their hold, and ``signoff/elda_tile.toml``
lists ``tile_index`` as a static crossing, because a port bounded only by a maximum delay counts as asynchronous
(580 unlisted crossings in the first sign-off of run tile-10).

Run tile-10 (commit ``8c801eb``, sign-off configuration of ``87dc4b6``) rebuilt the tile with that SDC. The whole
sign-off run gives SIGNOFF PASS, 25 checks passed. The lock check is not applicable in the clone, which has no
locked copy beside it; in the project's checkout it passes in CI.

.. list-table:: Tile sign-off, before and after
   :header-rows: 1

   * - Figure
     - tile-8 (restarted stages)
     - tile-9 (clean)
     - tile-10 (clean)
   * - verdict
     - PASS
     - FAIL (slack)
     - PASS
   * - setup, func, SS
     - +10.8 ps
     - -4.7 ps
     - +11.5 ps
   * - hold, func, FF
     - +7.0 ps
     - +2.8 ps
     - +5.4 ps
   * - cell area
     - 3,951.1 um2
     - 3,961.2 um2
     - 3,951.4 um2
   * - power
     - 11.71 mW
     - 11.75 mW
     - 11.71 mW
   * - IR drop, VDD
     - 0.40%
     - not read
     - 0.41%

Coverage in run tile-10 is 100% of 270 lines and 90 branches, with no exclusion, and the mutants are caught at
96.7% (29 of 30) and 95% (19 of 20). The flow's hold margin inside the tile is small (+5.4 ps at FF against the 4 to
6 ps that flat timing can lose), which the top's flat timing has to confirm.

Top
---

Run top-23 (commit ``25528ff``) rebuilt the top on the views of run tile-10, with the SRAM origins on the M4
track grid and the core reset register clocked 130 ps early. Global routing left 60 overflows (48 on M6, 11 on
M7), and setup after repair on the global routes was -8.5 ps at SS, with hold at -77.7 ps at FF, not repaired.
No pin is off the tracks now (no DRT-0419). Detailed routing took 1 h 35 min on 8 threads: 12,060 violations
after the first pass, 1,050, 538 and 39 after the next three, and 11 at the end::

    Viol/Layer          M2     M6
    Metal Spacing        4      0
    Short                0      7

All 11 lie on two nets at the west edge of the column-0 tiles (x 5.17 to 5.48 um): the ``test_mode`` net to the
tiles of rows 1 to 3 (``net24031``, from ``place24032``), which runs north in the 5 um west margin, and one
broadcast net into the row-0 tile. Both enter the tile outline by up to 0.3 um, where the tile's M6 supply pins
end at its west edge. They are left for an ECO round on the routed database.
