Fresh-clone make signoff of the release commit (run clean-29)
=============================================================

One ``make signoff`` in a fresh clone of commit ``fe17273`` (the release 1.0 commits plus records; no design
input changed since ``5650cf0``, the commit of run clean-28), with ``build/`` a link to an empty folder under
``/var/cache``, started 2026-12-27 04:24:50 UTC at the pinned thread counts (12 threads a top stage, 6 for the
tile, 12 for the sign-off). Its purpose is the project's closure criterion in one run: SIGNOFF PASS at both
levels and every own check passed, from an empty build folder, with the pending list empty.

Stage results against run clean-28
----------------------------------

Each stage's saved result was compared byte for byte (``cmp``) with the same file of run clean-28 as soon as it
was written.

.. list-table::
   :header-rows: 1

   * - Result
     - Written (UTC)
     - Same bytes as clean-28
   * - tile: LEF and Liberty views at SS, TT and FF (``build/elda_tile/views/``)
     - 05:00
     - yes, all four
   * - top: ``4_cts.odb`` (after the tree and its repair)
     - 05:20
     - yes
   * - top: ``5_1_grt.odb`` (global routes and their repair)
     - 06:15
     - yes
   * - top: ``5_2_route.odb``, ``5_3_fillcell.odb`` (detailed routing)
     - 07:30, 07:31
     - yes
   * - top: ``5_4_eco1.odb`` (ECO round 1)
     - 08:37
     - yes
   * - top: ``5_4_eco2.odb`` and ``5_route.odb`` (ECO round 2 and swap step)
     - 09:41, 09:43
     - yes
   * - top: ``6_final.odb`` and ``6_final.v`` (final stage); tile: ``6_final.odb``
     - 09:43; 05:00
     - yes
   * - top: ``6_final.spef``
     - 09:43
     - yes but for its ``*DATE`` line
   * - ``6_final.gds`` of both levels
     - 09:43; 05:00
     - no (same size, 1,192 bytes differ in the tile's); KLayout's ``strmcmp`` finds no difference in the
       layout of either (it reports "Layouts differ" for two different files)

Every compared result is the same as clean-28's, the GDS files by their layout and the SPEF but for its date. The hand-off views that ``make views`` wrote equal the
committed ones (the sign-off's ``rebuilt`` check, 3 of 3).

Result
------

``make signoff`` ended with "signoff passed", exit 0, at 11:03:33 UTC, 6 h 39 min after the start.

``elda_tile``: SIGNOFF PASS, 26 passed (not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults,
record). Setup +10.3 ps at SS, hold +5.2 ps, IR drop 0.50%, 11.74 mW, utilization 58.0%.

``elda_rtu``: SIGNOFF PASS, 29 passed (not applicable: lock, frozen, antenna, faults, record; the clone had no
locked copy beside it, and ``--record`` wrote 17 figures to ``runs/signoff.csv``, which came out the same as the
committed file). Setup +9.6 ps at SS, hold +8.5 ps, clock-pin slew 44.5 ps at TT, IR drop 0.54%, 239.9 mW, cell
area 5,223.6 um2, 47,213 timed endpoints, drc, LVS and routing clean. These are clean-28's figures.

Own checks: all passed. Scan shift 652 checks. Flat timing 20: setup +9.6 ps at SS, hold +19.9 ps at SS and +5.2
ps at FF, shift mode met. Flat clock tree 9: ``clk`` insertion 488.9 to 584.0 ps at SS (limit 595) and 308.1 to
391.9 ps at FF, skew 95.2 ps at SS and 83.8 ps at FF (limit 100), the tile alone 170.7 to 197.0 ps and 26.3 ps;
``pclk`` 87.6 to 94.6 ps, skew 7.0 ps. Targets 11 (utilization 58.0%, die 1.128, channels 8.100 to 9.936 um,
SLVT 0.9% of 453,360 cells). Slices 5 (0 of 3,122 registers over 2 um).

This is the closure criterion in one run: one ``make signoff`` from a fresh clone with an empty build folder
gave SIGNOFF PASS at both levels and passed every own check. The ``lock`` check had nothing to compare in the
clone; in the project's own checkout ``signoff lock`` compares the locked limits, which are unchanged.

Stage times
-----------

The stages took 1.2 to 1.6 times as long as in clean-28 at the same thread counts, and their CPU time grew
alike, so the machine ran each thread slower, not under a heavier load (load average about 1 during the
single-threaded repairs):

.. list-table::
   :header-rows: 1

   * - Stage (log)
     - clean-28 elapsed, CPU user
     - clean-29 elapsed, CPU user
   * - tile placement (``3_3_place_gp``)
     - 2:04, 195 s
     - 3:10, 290 s
   * - tile detailed routing (``5_2_route``)
     - 9:46, 3,096 s
     - 13:37, 4,295 s
   * - top tree (``4_1_cts``)
     - 2:16, 202 s
     - 3:11, 278 s
   * - top detailed routing (``5_2_route``)
     - 1:00:18, 35,648 s
     - 1:14:52, 44,895 s

The tile took 36 minutes to its views (29 in clean-28), the top 20 minutes from there to its tree (11), global
routing 55 minutes (41), detailed routing 75 (61), and the two ECO rounds 66 and 64 minutes (61 and 58). The top
reached its final stage at 09:43, 5 h 18 min into the run (4 h 21 min in clean-28). The final stage and views
took about 8 minutes, the tile's sign-off 9, the top's 36 and the own checks 27, so the whole run took 6 h 39 min
against clean-28's 5 h 34 min.

Checked while the run went on
-----------------------------

The routed picture of the top shows no M7 wires over the top tile row (noted in
``runs/12-clean-signoff.rst``). Read on clean-28's routed database (``6_final.odb``, OpenROAD's Python, one
thread; the script was not committed): the M7 wire length that runs upright within each tile row's height is
127,297 um on 1,663 nets over row 0, 115,947 um on 1,489 nets over row 1, 106,298 um on 1,361 nets over row 2,
and 626 um on 13 nets over row 3. Every tile stands in R0 with its signal pins on its south edge. The three broadcast nets read in full
(``bcast_data[103]``, ``[27]`` and ``[85]`` of tile (3,1)) start at a driver in the channel between rows 0 and 1
(y 183 to 184 um), climb on M7 (one of them partly on M5 in a column channel) and drop to M5 at the south edges of the two tiles that they feed, those of rows
2 and 3 of their column. No net needs to pass over row 3, since no tile lies north of it; the picture shows what
the netlist asks for. Only those three nets were read wire by wire.

Surviving mutants
-----------------

The sign-off's mutant check passes at both levels, with survivors that no record had listed. In the sign-offs of
runs clean-28 and clean-29 and in a separate ``signoff run --only bench,mutants`` of commit ``20053cf`` at each level (same
draw), they are:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - What it does at the ports
   * - tile, 4 (all)
     - ``elda_operand_register`` line 17: ``rst_n`` stuck at 1 in the ``!rst_n`` term of a hold register's gate
       enable, so the gate opens on ``load`` alone (hold register 34 in every tile; corrected, see below)
     - nothing: the hold register is loaded before each read, so a value loaded in reset is never read
   * - top, 105 (control)
     - the same term stuck at 0, hold register 31 of tile (3,1)
     - nothing, for the same reason
   * - tile, 100 (control)
     - ``elda_result_hop`` line 97: the take-own branch sets ``prefer_own`` to 1 (corrected, see below), so after
       the first result taken the hop serves its own queue first whenever both sides wait
     - the results leave in another order; the block's ports give results in any order, but the plan's rule
       that a hop alternates when both sides wait is broken
   * - top, 2 (all)
     - ``elda_rcp`` line 44: bit 1 of the exponent stuck at 0 in the NaN test, tile (1,1)
     - nothing: a NaN into the reciprocal comes only with a non-finite matrix row 2 or ray direction, which makes
       t or u NaN as well, so no hit changes
   * - top, 7 (all)
     - ``elda_result_queue`` line 74: bit 2 of the count stuck at 0 in ``head_valid``, tile (3,1)
     - nothing: at the end of its column the tile's queue holds at most three results when the hop's output
       register is full, under the dispatcher's limit of four results in flight
   * - top, 11 (all)
     - ``elda_apb_regs`` line 85: bit 0 of the test counter's upper word stuck at 0
     - the upper word after 2^32 tests (about 3e9 cycles); the counters are read-only and cleared only by the
       core reset, so no short run reaches it
   * - top, 98 (control)
     - ``elda_fill_path`` line 83: ``fill_ready`` inverted in the credit compare
     - ``fill_ready`` returns a credit a cycle sooner (five beats back to back where the design takes four),
       never with more than four beats outstanding. The specification gives four credits, not when a credit
       returns

How this was found: each level's mutated bench was rebuilt with a monitor of every output port, and each
survivor's twelve runs were compared cycle by cycle with the design's (survivors 4, 100, 2, 7, 105 and 98;
survivor 11 was not traced); for survivor 2, 300,000 random cases of the reference model with special values
(121,300 of them with a NaN into the reciprocal) changed no result; for survivor 7, the queue depths of the
unmodified design were probed (tile (3,1) held at most one result, the row-0 queues four); survivor 98's credit
timing was simulated in a script. The scripts were not committed. No test was added: each survivor changes no
port, or only behaviour that the specification leaves open (result order, credit return time), or a count that
no short run reaches, and a test of an invented behaviour would not follow the specification. They stay listed
as open. Two of them point at the design rather than the benches: the operand register's gate also opens in
reset, where the plan gates registers without a reset by their load condition alone (survivors 4 and 105), and
the row-3 tiles carry a ``count != 0`` term that the assembled design cannot exercise (survivor 7). Neither was
changed.

Traced again with committed scripts. ``make survivor-trace`` (``scripts/survivors.mk``, commit ``b224767``, RTL of
``5f4e0f0``) applies each survivor's change, as the sign-off's ``mutants.csv`` gives it, to a copy of the RTL,
runs the twelve bench runs of the design and of each survivor under Verilator with the sign-off's plusargs, and
compares all 174 output ports of the top and the tiles cycle by cycle (538 s from a clean folder, 84 runs, every
one BENCH PASS). It found no difference for 4, 105, 2 and 7. For 98, ``fill_ready`` differs first (cycle 59 to
63 in ten runs, 210 in ``reset_both``, 821 in ``apb``). For 100, the hit ports differ after the first reset in
``backpressure`` (cycle 1935), ``reset_core``, ``reset_apb`` and ``apb``, and in the other runs only before the
first reset. The same run showed the table above wrong on two counts, now corrected: survivor 4 holds the reset
term at 0, not 1 (the same effect as 105), and survivor 100 is the take-own branch of line 97, which stops the
alternation, not a reset value. With ``SURVIVOR_LIST=tile-93``, a mutant that the bench catches, every run
differs, so the comparer fails on a bad input.

``make survivor-proofs`` (SBY, smtbmc z3, 97 s) proves at the units' ports what can be proved there: the
operand register copies of 4 and 105 agree once loaded after the last reset cycle, and every read of the 36 hold
registers outside reset follows such a load (a proof that fails on tile mutant 97); survivor 7's result queue,
and its queue and hop at a column's end, equal the design while at most four of its results are between the push
and leaving the hop (the dispatcher's limit, which is an argument, not proved at the top); survivor 2's
reciprocal equals the design for every operand that is not a NaN. Each proof has a task that must fail and does:
4 and 105 are not equal at the register's ports from reset, 7 not with a fifth result, 2 not for a NaN operand.
Survivor 100 now has the better test: a proof of the hop's rule at its ports (``formal/survivor_100.sby``,
added to ``survivor-proofs`` and run in ``make ci``) holds for the design, and fails on the survivor in three
steps (a reset, the own queue taken alone, then both sides waiting: the design takes north, the survivor its
own queue again). The proof showed the rule narrower than the plan's sentence, which now says what the RTL does:
when both sides wait the hop takes the side that it did not take last, north first after a reset. Survivor 98
is traced only.
