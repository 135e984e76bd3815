Design review
=============

The plan was reviewed before any design work by reviewers who had not written it and who had only the
requirements and the plan. Each finding was worked through a concrete case, and the plan was fixed before the
RTL was written. Findings R15 to R19 were found later while the specification was written or the layout was built, and
were given the same treatment. Findings R20 to R28 come from the routed top of run top-23, its sign-off run and its
netlist. Findings R29 to R33 come from a review of the changed plan sections (clock structure and read path) by
a reviewer who had only the requirements and those sections, before the top was rebuilt; the delays in them are hand
estimates. The last column names the bench run (``elda_rtu_tb`` plusargs) or the flow check that would fail without the
fix. Where that run is still to be made, the column says what is planned and is marked open. Findings R34 to R36
come from two reviews of the power changes of release 1.1 (the SRAMs' clock gates; ray loads sent up their own
column and the tile's clock buffers), each by a reviewer who had only the requirements and the changed plan
sections. The second review found no fault in the ray loads per column.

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
       saw, so a core reset ends in a completed snapshot, and an APB reset abandons it.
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
   * - R20
     - The routed tile of run tile-10 fills 60.2% of its core against the specification's 58%. The outline was set
       from the first synthesis, and registering the FMA operands later added 3% of cells.
     - high
     - Outline derived again at 58% on the frozen RTL: 288 core rows, tile 88.560 x 78.30 um, die 394.24 x
       450.20 um. The band of the own utilization check is narrowed to 57 to 59%.
     - run tile-11: routed utilization 58.0%, sign-off PASS; own targets check fails on tile-10 (60.2%) and passes on tile-11
   * - R21
     - The top's global routing stage treats the tile as a core cell, so FastRoute sees capacity on M1 to M6 over
       the tiles, which detailed routing cannot use. In run top-23 setup went from -8.5 ps at global routing to
       -54.3 ps routed, 245 broadcast pins were over the slew limit after detailed routing, and detailed routing
       took 1 h 35 min.
     - high
     - M1 to M6 are blocked over the tile outlines for global routing.
     - checked on run top-23's guides: no M1 to M6 segment lies inside a tile, since the floorplan already blocks M1 to
       M6 over the tiles, so the finding does not hold as stated. The guides showed instead that the row-pair clock
       nets, which reached the tiles' M4 clock pins, ran on M2 and M3; pin buffers put them on M6 and M7 (run top-25)
   * - R22
     - The SRAM read path to the column-3 launch registers misses setup by 54.3 ps at SS on 197 endpoints (run
       top-23). It crosses the strip from the bank-0 word-1 SRAM to the east column. The figure rests on the
       SRAM's typical-only model and is an estimate.
     - high
     - The path's capture registers were clocked 132 ps before the SRAM in run top-23. With the regional taps
       (R23) the SRAMs are clocked ahead of the registers, and no stage is added to the read.
     - run top-24: setup passes at every corner (+6.1 ps at SS) with the regional clock taps, which clock the SRAMs ahead
       of the launch registers instead of 132 ps after them
   * - R23
     - The flat clock tree of run top-23 has an insertion delay of 636.3 ps (limit 595 ps) and a skew of 229.0 ps
       (limit 100 ps), hold misses by 65.9 ps at FF and 85.3 ps in shift, and 24 clock pins in the hit merge have
       a slew of 377.7 ps. The top's own registers hang on two taps of the trunk with deep subtrees, whose long
       wires keep their delay at FF while the buffered H-tree speeds up.
     - high
     - Regional taps of the same kind as the H-tree, balanced at SS and FF. The core reset register, clocked
       130 ps early, is replaced by one reset register per tile column (RTL).
     - run top-25: flat insertion 484.4 to 574.1 ps and skew 89.7 ps at SS (71.8 ps at FF), sign-off clocks pass,
       ``+test=reset_core`` passes; hold missed by 8.7 ps flat at FF on input ports (R29). Run top-28: flat
       insertion 488.9 to 584.0 ps, skew 95.2 ps at SS and 83.8 ps at FF, flat hold +5.2 ps at FF (own checks)
   * - R24
     - Sign-off's constrained check found an unbounded path from ``clk`` into ``u_apb.leaves_snapshot[36]/SI`` on
       ``pclk`` (run top-23), read at first as a chain that mixes the clocks. It came from the scan-in port of the
       pclk chain, which the SDC timed on ``clk``.
     - high
     - The stitch keeps the clocks apart; the SDC now times the pclk chain's scan ports on pclk, and the scan
       inputs are listed as static in the functional mode.
     - traced on the top-23 databases: no chain mixes the clocks; the SDC timed the pclk chain's ports on clk. Run
       top-24: constrained and crossings pass; the scan check traces each chain's clock
   * - R25
     - VSS drops 3.73% at the top against its 2.0% share, in the channel between tile rows 0 and 1, while VDD
       drops 1.33% on straps of the same pitch (run top-23).
     - medium
     - At a 1 um macro halo pdngen dropped most M2 to M5 vias of the outermost rail beside each tile, which is
       VSS on both edges of every row channel. The halos now end half a row short of the rows.
     - run top-24: VSS 0.56%, VDD 0.44% (sign-off ir with the tiles' power)
   * - R26
     - An LVS short of VDD to ``test_mode`` and 11 routing violations (7 M6 shorts, 4 M2 spacing) at the west edge
       of the column-0 tiles, where ``test_mode`` and one broadcast net enter the tile outline by up to 0.3 um (run
       top-23).
     - medium
     - A routing halo of 0.2 um on M1 to M3 and M6 around the tiles, which did not remove them. Then a west
       margin of 10 um in place of 5 um (die 399.24 x 450.20 um, inside the die-area goal), since the margin's
       rows were full of registers and buffers (run top-25: hold repair could not pad a scan input placed there).
     - runs top-24 and top-25: the halo did not remove them; 8 and 6 violations remain where the test_mode and
       rst_n nets reach the column-0 tiles from the 5 um west margin (LVS clean in top-25). Run top-26 (10 um
       margin): detailed routing stalled at about 250 violations at the column-1 tiles' control pins. Routed alone,
       those 112 nets route clean only with the tile as a block master during global routing: as a core cell, the
       global routes reach the M4 pins from M7 through the tile, which detailed routing cannot follow. The margin
       was not the cause. Run top-26c, with obstructions on M5 to M7 at those pins during global routing: detailed
       routing at 1 violation from its 5th iteration. Runs top-26d and top-28 (ECO stage): 0 routing violations,
       drc and LVS clean
   * - R27
     - The top's own size after synthesis is 18,650 cells and 6,698 flops against the planned 14,000 and 5,600
       (run top-23).
     - low
     - None in the design, since every register serves the function. The plan gives the measured size by unit.
     - plan section Top size, from the top-23 netlist
   * - R28
     - Synthesis merged the four columns' ``near_valid`` and ``far_valid`` registers into one flop each, in column
       3, which drove all 16 tiles. The flop list of the top-23 netlist holds only
       ``g_column[3].u_bcast.near_valid`` and ``far_valid``.
     - medium
     - A keep attribute on each column's valid registers, which are reset by the column reset register (R23).
     - run top-24 placement: one ``near_valid``, ``far_valid`` and ``tile_rst_n`` register in each column
   * - R29
     - Registers that drive tile pins, such as the launch registers below row 0, hang on strip taps while the
       tiles hang on the H-tree. The two branches share only the lead, and the array branch carries more wire,
       which keeps its delay at FF while the strip's delay buffers speed up. A hand estimate gives the launch to
       tile input paths -5 to -20 ps of hold at FF.
     - high
     - Hold at FF is repaired after the tree on these paths, and the repair hook reports the group means at SS
       and FF. If the flat hold at FF still misses there, the launch and repeater registers move to array taps.
     - run top-24: confirmed, -51.1 ps at FF on launch to repeater registers, made worse by the row-pair net on M2 and
       M3 (100.6 ps of wire to a tap). Run top-25 with pin buffers: the launch to repeater paths meet hold; the
       worst hold at FF is -15.9 ps on the fill data inputs (77 endpoints). Run top-28: flat hold +5.2 ps at FF
       and +19.9 ps at SS in both modes, sign-off hold +8.5 ps
   * - R30
     - The 40 ps SRAM clock advance is built by delay buffers trimmed at SS, so it is about half at FF, while the
       SRAM's 50 ps hold does not scale. Short paths into the SRAM inputs are marginal at FF, and the write
       paths had only about 10 ps of setup slack at SS in run top-23.
     - medium
     - Hold into the SRAM pins is repaired at both corners. The advance is reported by SRAM beside the skew at SS
       and FF. Registering the write side in the gaps would be an RTL change and is not made.
     - run top-24: setup passes and no SRAM pin is among the worst hold paths. The repair hook now reports each
       SRAM's arrival at SS and FF. Run top-28, advance set to 60 ps: SRAM clock pins at 442.5 to 450.1 ps at SS
       and 268.8 to 274.6 ps at FF against the top registers' means of 506.5 and 305.9 ps (56 to 64 ps and 31 to
       37 ps ahead); sign-off setup and hold pass at every corner
   * - R31
     - The column reset register may be placed at the foot of its column, so that the row-3 tiles are still
       about 300 um away and the tile's 450 ps ``rst_n`` budget is overdrawn by up to 40 ps.
     - medium
     - The placer puts the register by timing; its position and the slack to the row-3 tiles are read after
       placement, and it is given a region in the column's middle if it lands at the foot.
     - run top-24: the registers of columns 0 and 1 were placed between rows 0 and 1, those of columns 2 and 3 at the
       foot (y 90 to 92 um); setup passes at SS, so no region was set
   * - R32
     - Every read bit has loads in all four columns, so about 1,100 wires cross the strip from west to east,
       over the SRAMs on M6 alone, beside the M6 straps. Run top-23's global routes detoured the broadcast
       nets over the SRAMs in steps, and the detailed routes of those nets missed the slew limit.
     - medium
     - The strip's M6 use and overflow are read at global routing, and slew on the routed nets is repaired by
       the ECO stage with extracted parasitics.
     - run top-24: no overflow at global routing; 229 pins over the slew limit after detailed routing. Run
       top-28: no pin over the slew limit after the ECO stage, worst data slew 319.8 ps against 320 ps (sign-off)
   * - R33
     - The rows in the column channels and margins are supplied only through the M7 straps that fall inside
       each channel. Clock nodes, delay buffers and repeaters sit there.
     - low
     - The M7 strap pitch of 5.4 um puts strap pairs in every 9.936 um channel. The IR map of the rebuilt grid
       on the top-23 database put the worst drop of both nets (1.38% and 1.33%) in the channel between columns
       1 and 2, under the top's 2.0% share.
     - run top-24: worst drop 0.56% on VSS and 0.44% on VDD
   * - R34
     - Each SRAM's clock gate is clocked the advance plus its own delay ahead of the registers, and its enable
       must meet the gate's latch, whose setup is longer than the SRAM's own. With the 60 ps advance and the
       write and address paths' +44.4 ps at 40 ps advance (run top-26d), the enable could miss.
     - high
     - The enable is the SRAM's chip enable, decoded from registers in the strip through a few cells; its slack
       at the gate is read on the built tree and at every later stage.
     - run p1 (tree, placement estimates): worst enable slack +29.4 ps at SS (ICGx5 setup 55.1 ps), chip
       enables +97.6 ps. Routed figures: release run (open)
   * - R35
     - An SRAM's gate hangs on a gate tap with register gate copies. The tap step delays the tap by what nine in
       ten of its groups lack, and a group can only be delayed, so an SRAM group that needs 60 ps less would
       lose its advance.
     - high
     - The tap delay is capped at the lack of any SRAM group on the tap (``clock_repair.tcl``).
     - run p1 (tree): SRAM clock pins 47.6 to 65.5 ps ahead of the top registers' mean at SS
   * - R36
     - The tile's gate copies may cluster registers up to 40 um apart, and in run top-26d a 38 um copy at the
       top gave 109.8 ps of clock slew at TT against 60 ps. The tile's leaf buffers do not help a gate's own net.
     - medium
     - None in this change: the tile's clusters are dense, and every clock pin's slew is measured at each
       corner and mode on the final layout.
     - own check ``clock-tree`` (clock-pin slew at every corner); tile experiment e2: 56.5 ps worst over both
       corners in the flow's final report, 59.5 ps in release 1.0's tile
