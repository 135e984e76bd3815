Design review
=============

The plan was reviewed before any design work by reviewers who had not written it and who had only the
requirements and the plan. Each finding was worked through a concrete case, and the plan was fixed before the
RTL was written. Findings R15 to R19 were found later while the specification was written or the layout was built, and
were given the same treatment. The last column names the bench run (``elda_rtu_tb`` plusargs) or the flow check that would fail
without the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With both FMA units full, each unit issues one operation at every residue modulo 11. A test that starts
       12 or 17 cycles after the previous one needs a unit twice in one cycle, and the tile cannot stall.
     - high
     - Triangles are read only in the issue slots of a free-running count modulo 11. A one-triangle leaf of
       sixteen rays gives 16 tests in 22 cycles.
     - ``+test=spacing``
   * - R2
     - Leaf A is read at cycles 0 and 11 and leaf B at 22. B's first test clears the hit record while A's tests
       still decide against it, so A reports against B's tmax and B starts from A's record.
     - high
     - First, last, tmin, tmax and the ray ID travel with each test. A first test compares against
       (not found, tmax), a last test writes the result queue, and a broadcast never touches the record.
     - ``+test=partial``, ``+test=spacing``
   * - R3
     - A sixteen-ray leaf is followed by a four-ray leaf. Tile 12 is gated at the second leaf's first triangle
       while its last test of the first leaf is in flight, so its result and every result behind it in the
       column chain are held.
     - high
     - Only the test datapath is gated, and only when no test is in flight. The broadcast input, ray registers,
       result queue and chain hop stay clocked.
     - ``+test=partial``
   * - R4
     - A result returns about 64 cycles after its last triangle is read. With one result register per tile and
       two-triangle leaves every 22 cycles, the leaf period becomes 64 cycles and the workload about 1.15 tests
       per cycle.
     - medium
     - A result queue of three entries in each tile, counted by the dispatcher.
     - ``+test=workload`` (figure ``tests_per_cycle``)
   * - R5
     - The window from the first result of leaf 2 to the first result of leaf L spans the reads of leaves 3 to L.
       Counting leaves 2 to L-1 gives 1.64 or 1.29 tests per cycle depending on the leaf sizes at the ends.
     - medium
     - The figure counts the tests of leaves 3 to L in that window.
     - ``+test=workload``
   * - R6
     - With ``hit_ready`` held low each tile holds a result of leaf A and one of leaf B. When it rises, a bubble
       from the registered ready lets row 0 insert its B result ahead of row 2's A result, and a merge that waits
       for all of A waits forever.
     - high
     - Results return in any order, across leaves too, each with its ray ID. No merge waits for a leaf.
     - ``+test=backpressure``
   * - R7
     - A clock-gated register keeps a stale valid and misses the synchronous reset. The first leaf after a reset
       returns a result with a ray ID from before the reset.
     - high
     - Valid, full, first and last flags run on the ungated clock. Every gate enable includes the reset, and the
       minimum reset length counts the gate's latency.
     - ``+test=reset_core``
   * - R8
     - A command over slot 511 is dropped, so its rays become the first rays of the next command. A triangle
       count of 0 or a ray count of 17 fits the field and stops the dispatcher.
     - high
     - Counts are encoded as count minus one, slots wrap from 511 to 0, and every command is legal.
     - ``+test=extremes``
   * - R9
     - A fill beat is written three or more cycles after it is accepted, so a read issued in between returns
       the old word. A refill of a slot that a queued leaf uses can mix new rows with an old ID.
     - medium
     - Ordering by acceptance: a leaf sees every beat accepted no later than its command. A collision delays a
       buffered write. A refill of a slot in use gives a word-by-word mix, as the specification states.
     - ``+test=fill``
   * - R10
     - From the corner pin the trunk is 465 um and the H-tree adds up to 320 um. At the stock clock-wire RC the
       pin to tile pin delay is about 474 ps, and the insertion delay about 634 ps against 595 ps.
     - high
     - Trunk and H-tree on M6 and M7 at double width, with BUFx12f or BUFx16f every 150 to 200 um and the
       clock-wire RC set to match. Budgets: 380 ps to the tile pin, 170 ps inside the tile.
     - insertion-delay script on the routed layout (not yet run)
   * - R11
     - 3,900 um2 of cells in an 88 x 76 um tile is 58.3%, and scan replacement adds 328 um2 for 63.2% before
       any tree or repair buffer. 76 um is not a whole number of rows.
     - high
     - The outline is sized with every flop as a scan flop plus an allowance for the tree and repair, in whole
       rows.
     - floorplan check (``scripts/check_floorplan.tcl``)
   * - R12
     - A top flop count of 5,000 is too low: the broadcast registers alone are 3,392.
     - medium
     - The plan counts about 5,600 top flops, with the hit-chain hops in the tiles. Chain and scan-port counts
       follow the first synthesis.
     - first synthesis record in ``runs/``
   * - R13
     - The usable logic per cycle ignored skew and the clock-path derate: 941 - 28 - 80 = 833 ps, less 100 ps of
       skew and 57 ps of derate, then 5%, is 644 to 682 ps.
     - low
     - About 745 ps inside a tile and 680 ps on port and boundary paths.
     - placed timing of both levels
   * - R14
     - ``fill_ready`` cannot drop for a collision about 360 um away, two stages from its register.
     - low
     - Merged with R9: a four-entry write buffer with credits.
     - ``+test=fill``
   * - R15
     - Rays for leaf B are loaded into tiles 4 to 7 while leaf A, of four rays, still waits for its first
       triangle. If a tile took part in a leaf because its next-ray register was full, tiles 4 to 7 would join
       leaf A with B's rays.
     - high
     - A triangle beat carries the leaf's last tile index in ``bcast_tile``. A tile takes part only when its
       index is not above it.
     - ``+test=partial``
   * - R16
     - A core reset during a counter snapshot clears the clock-side acknowledge while the APB side waits, so a
       level handshake could hang with STATUS.busy set.
     - medium
     - Request and acknowledge are toggles. The clock side answers any request that differs from the last one it
       saw, so a reset on either side ends in a completed snapshot.
     - ``+test=reset_apb``, ``+test=reset_core``
   * - R17
     - The fix of R4 compared 3 x 22 = 66 cycles with a 64-cycle return, but a leaf's last read comes 11 cycles
       after its start and sixteen results need 16 cycles at the merge. With two-triangle leaves of sixteen
       rays, leaf j+3 would wait for leaf j's results, giving about 1.25 tests per cycle.
     - medium
     - ``RESULT_DEPTH`` = 4, derived in the specification.
     - ``+test=workload`` (figure ``tests_per_cycle``)
   * - R18
     - ``hit_ready`` straight into a register only: the output register must hold its result after a cycle with
       ``hit_ready`` low and load the next one after a cycle with it high, so at one result per cycle its load
       depends on ``hit_ready`` in the same cycle.
     - low
     - ``hit_ready`` enters one flop and the output register's clock-gate enable (two cells). The queue's
       pointers learn of a transfer one cycle later from the registered copy. The interface states the exception.
     - ``+test=backpressure``, ``+test=random``
   * - R19
     - Clock wires at double width on M5 inside the tile: a double-width wire meets a minimum-width via pad in a
       notched shape, and detailed routing stopped with 6 to 293 Rect Only markers on M5 that 20 passes did not
       clear.
     - medium
     - Tree nets at double spacing and minimum width on M5 and M6, leaf nets at the default rule. The top's
       trunk on M6 and M7 is to be checked for the same rule.
     - runs tile-6b, tile-6c and tile-8 (routing and drc checks)
