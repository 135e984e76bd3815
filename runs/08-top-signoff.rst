Top sign-off run on top-23
==========================

``signoff run signoff/elda_rtu.toml -j 10 --record`` was run once on the routed top of run top-23 (commit
``25528ff``, built by ``make`` from a clean checkout on the views of run tile-10, which gives SIGNOFF PASS on
its own). The verdict was SIGNOFF FAIL. The failing checks, with the tool's own lines:

.. code-block:: none

    structure    fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[10], ...
                 fail listed: 1 [[allow]] names that match no finding: unread_input apb_pwdata[31:1]
    crossings    fail unlisted/func: 467 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb.u_apb_reset_sync.stage1 (pclk), ...
    electrical   fail slew/func/SS: 245 pins over; worst _15468_/A 0.9455 ns (at most 0.32), g_column[0].u_bcast.near_data[288]$_DFF_P_/D 0.7236 ns
    slack        fail setup/func/SS: -0.054339 ns, u_tri_buffer.g_bank[0].g_row[1].u_sram.u_macro/rd_out[78] to g_column[3].u_bcast.near_data[206]$_DFF_P_/D; 197 of 23263 endpoints miss
                 fail hold/func/FF: -0.065864 ns, u_hit_queue.hit_tri_id[17]$_DFF_P_/QN to u_hit_queue.read_pointer[1]$_SDFF_PN0_/SI; 668 of 23255 endpoints miss
                 fail hold/shift/SS: -0.085328 ns, scan_in[261] to u_ray_intake.launch_id[0]$_DFF_P_/SI; 99 of 23089 endpoints miss
    clocks       fail slew/func/TT: 377.72 ps (at most 60), u_hit_merge.held_valid[2]$_SDFFE_PN0P_/CLK; 24 of 6698 pins over
    constrained  fail crossings/func: clk to pclk: no bound on the paths to u_apb.leaves_snapshot[36]$_SDFFE_PN0P_/SI
    ir           fail drop/VSS: 3.731 % (at most 2), 26.1 mV at place21803 (236.007, 184.68)
    lvs          fail shorts: 1 shorts: VDD to net24031
    routing      fail rules/Short/M6: 7, rules/Metal_Spacing/M2: 4 (net24031 and g_column[0].u_bcast.near_data[101] at the column-0 tile edge)

Passed: size, placement, design, equiv, grid, parasitics, corners, macros, bench (16 of 16), power, gatesim,
coverage (100% of lines and branches), exceptions, sdc, rtl, mutants, drc, levels and goals, 19 in all. Not
applicable: frozen, rebuilt, faults, record, antenna (the kit has no antenna rules) and lock (the run was made in a
clone without the locked copy beside it). The run took 32 minutes on 10 cores, DRC alone 1,909 s on 352 of the
die's 1,760 windows. The figures are in ``runs/signoff.csv`` (top power 237.9 mW, 46,817 timed endpoints).

Diagnosis and what follows
--------------------------

- structure and crossings are faults of the configuration, not of the design. ``apb_pwdata[31:1]`` is not a name
  that the tool expands, so each bit is now listed, and the top's crossings (two reset synchronisers, the APB
  control and snapshot synchronisers, the held counter copies and the scan links) are listed with reasons. Both
  checks pass with the new configuration when run alone on the same layout (``--only structure`` and ``--only
  crossings``).
- slack, setup: the SRAM read path to the column-3 launch registers, which crosses the strip from the bank-0
  word-1 SRAM to the east column (-54.3 ps, 197 endpoints). The global routes had given -8.5 ps.
- slack, hold, and clocks: the top's own clock branch is late at FF and TT against the tiles, as in runs top-20
  to top-22 (``runs/06-top-clock-and-routing.rst``); hold was not repaired on the global routes. The 24 clock pins
  over the 60 ps slew limit are in the hit merge.
- electrical: 245 pins over the slew limit at SS, on long broadcast nets that detailed routing took away from
  their global routes. Repair on the routed database (an ECO round) is the next step.
- ir: VSS drops 3.73% against the top's 2.0% share, at a point in the channel between tile rows 0 and 1, while
  VDD passes. The straps of both nets have the same pitch, so the cause is in the vias from M7 to the VSS straps
  and tile pins there, which was not yet looked at.
- lvs and routing: the 11 detailed-routing violations of run top-23 at the west edge of the column-0 tiles,
  where the ``test_mode`` net enters the tile outline and shorts a tile supply pin.
- constrained: a scan link from a ``clk`` register into the SI pin of an APB snapshot register on ``pclk``, which
  the set_max_delay between the clocks does not bound. The chain stitch must not join the two clocks there; this
  was not yet traced.

The project's own checks
------------------------

``make own-checks`` was run in the same clone after the sign-off run, on both routed databases and the sign-off
run folders of tile-10 and top-23. Scan shift, layout targets and slices pass; flat timing and the flat clock tree
fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 627 passed, 0 failed: the 16 tile chains of 279 and every one of the top's 280 chains (256 through the
       tiles, 23 of 280 or 281 on ``clk``, 1 of 247 on ``pclk``) repeat their input after their length
   * - flat timing
     - setup -54.3 ps func SS (226 endpoints); hold -77.8 ps func SS, -65.9 ps func FF (962 endpoints), the same
       in shift
   * - flat clock tree
     - insertion 407.3 to 636.3 ps at SS (limit 595 ps), skew 229.0 ps (limit 100 ps) over 77,875 registers; at
       FF 240.0 to 432.1 ps and 192.1 ps; worst clock-path slew 417.7 ps at the hit merge
   * - targets
     - die 1.115 tall to 1 wide, 25 channels of 8.640 to 9.936 um, tile utilization 60.2%, SLVT 1.3% of the
       design's 452,823 cells (1.9% of the top's own, 1.3% of the tile's)
   * - slices
     - 3,122 registers, none over 2 um from its site, worst 0.000 um

The latest register is in the hit merge, behind the clock pins that also break the clock slew limit, so the same
repair serves both.
