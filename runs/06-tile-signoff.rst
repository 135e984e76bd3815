Tile sign-off run on tile-6 (superseded by tile-8)
==================================================

``signoff run signoff/elda_tile.toml`` was run once on the routed tile of run tile-6 (RTL of commit ``c430a6e``,
flow of ``e353f6f``). The verdict was SIGNOFF FAIL. Every check passed except these:

.. code-block:: none

    parasitics  SS: 32 of 26844 loaded nets have no or partial parasitics (unrouted or open?): _01836_, _01860_, ...
    power       the parasitics do not fit the layout (instance scan_out\[11\]_buffer:A not found)
    ir          (the same)
    electrical  slew/func/SS: 8 pins over; worst u_queue.slot[3].u_gate.u_icg_split7/ENA 0.3245 ns (at most 0.32)
    record      runs/signoff.csv has no row for elda_tile: run once with --record, and commit it

Passed: lock, design, bench, coverage (100% of lines and branches), mutants (29 of 30, 19 of 20), gatesim, size,
equiv, rtl, structure, crossings, placement, grid, routing, drc, lvs, corners, slack, clocks, sdc, constrained and
exceptions. Not applicable: frozen, macros, antenna (the kit has no antenna rules), rebuilt, levels, goals, faults.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +11.0 ps (``tile_index[1]`` to a datapath gate copy's enable)
   * - hold slack, func, FF
     - +6.7 ps
   * - clock latency, SS
     - 160.7 ps
   * - clock skew
     - 33.2 ps
   * - port skew
     - 14.8 ps (limit 47 ps)
   * - clock slew, TT
     - 46.7 ps (limit 60 ps)
   * - utilization
     - 60.1%
   * - router and DRC violations
     - 0 and 0

Diagnosis. The parasitics, power and ir faults have one cause: the scan stitch inserts port buffers named
``scan_out[k]_buffer`` with bare brackets, while every name that synthesis gave has escaped ones. The written
netlist and the extracted parasitics then name those buffers differently, so their nets lose their parasitics and
the power analysis stops. The fix, which escapes the brackets after the stitch, is written but was not rerun and is
not part of this record's flow. The slew faults are 8 enable pins of the result queue's clock-gate copies at SS,
4.5 ps over the limit; the next run gives the gate copies' enable nets a slew repair.

Both faults were fixed in runs tile-7 and tile-8 (``runs/05-tile-routing.rst``). The whole run on tile-8 gives
SIGNOFF PASS with 27 checks passed, and its figures are recorded in ``runs/signoff.csv``.
