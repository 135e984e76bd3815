Tile outline at 58%, regional clock taps and the top's second whole sign-off
=============================================================================

This record covers runs tile-11, top-24 and top-25. Tile-11 is the tile rebuilt on the outline derived at 58% on
the frozen RTL. Top-24 is the top rebuilt on the tile-11 views, with its clock tree, reset and power grid changed.
Top-25 starts from the placement of top-24 and changes only the clock tree and the global routing stage.

Tile-11: outline at 58%
-----------------------

The routed tile of run tile-10 held 3,982 um2 of cells and taps on its 88.128 x 75.06 um core (60.2%). The core
grew to 288 rows (88.128 x 77.76 um), the tile to 88.560 x 78.30 um (6,934 um2, inside the specification's 6,800
to 7,050 um2). The width, the slice columns and the pin map are unchanged. The tile was built from synthesis
at commit ``9e6f641`` and routed with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-10
     - tile-11
   * - Utilization (own check, routed)
     - 60.2% (fails the new 57 to 59% band)
     - 58.0%
   * - Sign-off
     - PASS, 25 checks
     - PASS, 27 checks
   * - Setup / hold (sign-off)
     - +11.5 / +5.4 ps
     - +10.3 / +5.2 ps
   * - Power at the workload
     - 11.71 mW
     - 11.74 mW

The own targets check was narrowed from 2.6 points to 1 point around 58%; it fails on the tile-10 database (60.2%)
and passes on tile-11 (58.0%).

Top-24: what changed
--------------------

- RTL: each column's broadcast block registers the core reset for its four tiles, and the four columns keep
  their own ``near_valid`` and ``far_valid`` registers, which synthesis had merged into one each in run top-23.
  The top has 18,685 cells of its own after synthesis (18,650 in top-23) and 6,708 flops.
- Clock: the regional taps of the plan's Clock section replace the single tap of the trunk, and the early core
  reset register goes. At the tree, estimated on placement, the flat skew was 36.5 ps at SS and 33.0 ps at FF,
  and the latest register 527.4 ps at SS, with 822 delay buffers and 3,042 hold buffers.
- Power grid: the tile and SRAM grids' halos end half a row short of the rows beside them. At 1 um, pdngen kept
  16 of 73 vias on the VSS rail beside every tile, the cause of the 3.73% VSS drop of run top-23.
- Routing halo of 0.2 um on M1 to M3 and M6 around the tiles.
- The last scan chain's ports are timed on ``pclk``. Tracing every flop's SI and clock in the top-23 databases
  found no chain that mixes the clocks: run top-23's ``constrained`` failure came from the SDC, which timed every
  scan port on ``clk``, and not from the stitch as ``08-top-signoff.rst`` supposed.

The die is 394.24 x 450.20 um (177,487 um2), with channels of 9.936 and 8.100 um. Global routing ended with no
overflow (60 in top-23), setup +10.1 ps and hold -14.4 ps on its own estimate.

Finding R21, that the global router sees M1 to M6 capacity over the tiles, was checked and is not so: the
floorplan puts routing obstructions on M1 to M6 over every tile, and the guides of run top-23 have no M1 to M6
segment inside a tile. What the guides do show is that the row-pair nets of the H-tree, which reached the tiles'
M4 clock pins inside the tile obstructions, were routed on M2 and M3 (top-23: 101 um on M2 and 173 um on M3 for
``clock_htree_10_clk``; the column-pair nets ran on M7).

Top-24: sign-off
----------------

``signoff run signoff/elda_rtu.toml -j 8 --record`` on the routed top-24 gave SIGNOFF FAIL, 20 passed. Setup, the
clock checks, the crossings, ``constrained`` and IR now pass. ``constrained``, ``clocks`` and ``ir`` are listed as
failed only because their pending rows now match nothing, and ``levels`` because the run folder of the tile's own
sign-off was not beside the top's in that build; the power, IR and levels checks were run again with it (below).

.. code-block:: none

    slack        setup/func/SS  +0.006084 ns
                 fail hold/func/SS: -0.012415 ns, g_column[3].u_bcast.near_data[343]$_DFF_P_/QN to g_column[3].u_bcast.far_data[343]$_DFF_P_/D; 17 of 23240 endpoints miss
                 fail hold/func/FF: -0.051094 ns, the same path; 959 of 23240 endpoints miss
                 fail hold/shift/SS: -0.061653 ns, scan_in[261] to u_ray_intake.launch_id[2]$_DFF_P_/SI; 22 of 23074 endpoints miss
    electrical   fail slew/func/SS: 229 pins over; worst place20395/A 0.4981 ns (at most 0.32)
    routing      fail rules/Short/M6: 6, rules/Metal_Spacing/M6: 1 (net23401, the test_mode net, and net22494, a rst_n net, at x 5.03 to 5.23 um)
                 fail rules/Metal_Spacing/M5: 1 (result_t[46] at the south edge of tile (0,1))
    lvs          fail shorts: 1 shorts: VDD to net23401

Run again with the tile's own sign-off folder beside it (``--only power,ir,levels``), power counts each tile with
the 11.74 mW of run tile-11 and gives 237.65 mW; IR drops 0.44% on VDD and 0.56% on VSS (3.73% on VSS in
top-23), and ``levels`` passes. Without the tile's folder the first run had counted the tiles at 0 mW (49.8 mW in
all), so its IR figure is not used.

The project's own checks on top-24 (``make -f scripts/own_checks.mk own-checks`` in the same work tree):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass, 652 items: every chain of both levels shifts, and each of the top's chains holds one clock
   * - Flat timing
     - fail: setup passes in every mode and corner (func SS +6.1 ps); hold -13.8 ps func SS (14 endpoints),
       -51.9 ps func FF (1,317), -30.4 ps shift SS (18), -51.9 ps shift FF (1,319)
   * - Flat clock tree
     - pass: insertion 484.8 to 584.8 ps at SS (limit 595 ps), skew 100.0 ps over 77,885 registers (limit
       100 ps); at FF 303.4 to 412.4 ps. The worst clock-path slew, 254.3 ps at SS, is at the input of a tile's
       root clock buffer, on the row-pair net routed on M2 and M3 (the constraints set no clock-path limit)
   * - Targets
     - pass: tile 58.0%, die 1.142 tall to 1 wide, channels 8.100 to 9.936 um, SLVT 0.8% (tile), 1.3% (top)
   * - Slices
     - pass: 3,122 registers on their sites

Worst paths of both levels, from the sign-off's slack check:

.. code-block:: none

    tile-11 setup/func/SS  +0.010299 ns  result_in_valid to u_hop.out_data[126]$_DFF_P_/D
    tile-11 hold/func/FF   +0.005197 ns  u_hop.out_data[26]$_DFF_P_/QN to u_queue.slot[2].value[26]$_DFF_P_/SI
    top-24  setup/func/SS  +0.006084 ns  u_tri_buffer.read_bank$_DFFE_PP_/QN to g_column[0].u_bcast.near_data[337]$_DFF_P_/D
    top-24  hold/func/FF   -0.051094 ns  g_column[3].u_bcast.near_data[343]$_DFF_P_/QN to g_column[3].u_bcast.far_data[343]$_DFF_P_/D

The worst hold path at FF, from the sign-off's report:

.. code-block:: none

    clock_htree_10/Y (BUFx16f_ASAP7_75t_L)            0.0350    0.2044
    clock_gate_tap_h03/Y (BUFx12f_ASAP7_75t_L)        0.1006    0.3050
    ...
    g_column[3].u_bcast.far_data[343]$_DFF_P_/CLK               0.3834
    clock_strip_3u/Y (BUFx16f_ASAP7_75t_L)            0.0131    0.1647   (launch, strip branch)
    g_column[3].u_bcast.near_data[343]$_DFF_P_/CLK              0.2763
                                                                -0.0511   slack (VIOLATED)

The launch registers hang on a strip tap and the repeater registers on a tap of the H-tree. The 94 um wire from
the row-pair buffer ``clock_htree_10`` to the tap ``clock_gate_tap_h03`` takes 100.6 ps at FF, against 58.6 ps
estimated at the tree, because that net also reaches the tile pins and was routed on M2 and M3 in this run too
(201 um on M2, 92 um on M3). The tree was trimmed at SS, and wire delay does not shrink from SS to FF while the
strip's delay buffers do, so the repeater registers come 107 ps after the launch registers at FF.

Hold was not repaired on the global routes, and the global routing stage's own estimate (-14.4 ps) was made with
the trunk's double-width rule, which the stage narrowed only after its report. A separate session on the same
database at minimum width gave -79.6 ps at FF on the same path.

The eight routing violations lie where the ``test_mode`` and ``rst_n`` nets of column 0 reach the tiles' west
edge from the 5 um die margin, where the router ends an M6 via inside the tile outline. The 0.2 um halo did not
keep it out. The margin holds the trunk, the supply straps and the buffers of these nets, and the pins face it
only in column 0. On the global routes of top-25 the hold repair's stuck endpoint, ``g_column[0].u_bcast.far_data[35]``, was
itself placed in that margin (x 3.16 um), with its clock gate copy. The floorplan now has a 10 um west margin
(die 399.24 x 450.20 um, 179,738 um2, inside the goal, 1.128 tall to 1 wide); its floorplan stage was built on
top-24's netlist and passes the floorplan and targets checks, and nothing later has been run on it.

Top-25: pin buffers, and hold repair on the global routes tried
---------------------------------------------------------------

Top-25 starts from the placed database of top-24 and changes two things:

- A buffer beside each tile clock pin, driven by the row-pair node, so that the row-pair nets join only cell pins.
  Its global routes then ran on M6 and M7 (202 um and 180 um for ``clock_htree_10_clk``). At the tree, the
  latest register was 533.5 ps at SS; tile pins 347.4 to 385.7 ps at SS, 215.1 to 234.9 ps at FF.
- The global routing stage narrows the trunk's rule before it routes, so that repair sees the wires that
  detailed routing draws, and repairs slew once more at the end.

Hold repair on the global routes was tried twice and taken out again. With the flow's 10 ps margin, the repair
fixed the misses on the input pin registers in about 80 iterations and then added and removed buffers on one
repeater register (``g_column[3].u_bcast.far_data[279]``, -2.5 ps) for over 250 iterations without gain;
``-max_iterations 200`` did not stop it. With a 5 ps margin it started from 363 endpoints instead of 823 and
looped on the same register. Both stages were stopped, so the committed stage repairs setup and slew only
(commit ``a2f8547``), and hold is left to the tree stage and the ECO stage. A third try, in a separate session on
the global routes of top-25 with ``-max_passes 2``, stopped improving the worst endpoint at -37.3 ps on the scan
input ``g_column[0].u_bcast.far_data[35]$_DFF_P_/SI`` after 10 iterations and was still running after 110; it was
stopped too. Why the resizer cannot pad these scan inputs was not found.

On the global routes of top-25 before the hold repair, at minimum width, the worst hold was -63.2 ps at SS and
-45.4 ps at FF, on input pin registers of the fill port, and the launch-to-repeater paths had come within a few
picoseconds of zero (-22.9 ps on one scan link).

The global routing stage of top-25 at commit ``a2f8547`` ended with no overflow, setup +11.0 ps and hold -16.1 ps
on its own estimate, now made at the trunk's routed width, with five pins over the slew limit (worst 346.1 ps at
``_17814_/Y``). On the same kind of estimate top-24 had given -79.6 ps.

Top-25: sign-off
----------------

Detailed routing (12 threads) ended with 6 violations, all at the column-0 west edge, in about 65 minutes. ``signoff
run signoff/elda_rtu.toml -j 12 --record`` gave SIGNOFF FAIL with 21 checks passed. ``gatesim``, ``size`` and
``equiv`` could not run because the work tree held no synthesis netlist (top-25 started from top-24's placement);
with top-24's netlist copied in, ``--only gatesim,size,equiv`` passed all three. LVS now passes (top-24 had one
short). The open checks:

.. code-block:: none

    slack        fail setup/func/SS: -0.01292 ns, u_tri_buffer.read_bank$_DFFE_PP_/QN to g_column[3].u_bcast.near_data[154]$_DFF_P_/D; 1 of 23248 endpoints miss
                 fail hold/func/FF: -0.015931 ns, fill_data[65] to u_fill_path.pin_data[65]$_DFF_P_/D; 77 of 23240 endpoints miss
                 fail hold/func/SS: -0.008897 ns, the same path; 2 endpoints miss
                 fail hold/shift/SS: -0.060565 ns, scan_in[261] to u_ray_intake.launch_id[2]$_DFF_P_/SI; 9 of 23074 endpoints miss
    electrical   fail slew/func/SS: 209 pins over; worst place20395/A 0.476 ns (at most 0.32)
    routing      fail rules/Short/M6: 5, rules/Metal_Spacing/M6: 1 (net23401 and net22494 at the column-0 west edge)

.. list-table:: Top-24 against top-25 (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - top-24
     - top-25
   * - Setup, func SS
     - +6.1 ps
     - -12.9 ps (1 endpoint)
   * - Hold, func FF
     - -51.1 ps, 959 endpoints
     - -15.9 ps, 77 endpoints
   * - Hold, shift SS
     - -61.7 ps, 22 endpoints
     - -60.6 ps, 9 endpoints
   * - Flat skew / latest register, SS
     - 100.0 ps / 584.8 ps
     - 89.7 ps / 574.1 ps
   * - Flat skew, FF
     - 109 ps
     - 71.8 ps
   * - Worst clock-path slew, SS
     - 254.3 ps (a tile's root buffer input)
     - 87.9 ps (a pin buffer input)
   * - Slew over the limit, SS
     - 229 pins
     - 209 pins
   * - Routing violations / LVS shorts
     - 8 / 1
     - 6 / 0
   * - IR, VDD / VSS
     - 0.44% / 0.56%
     - 0.46% / 0.59%
   * - Power
     - 237.65 mW
     - 237.87 mW

The project's own checks on top-25: scan shift, flat clock tree, targets and slices pass; flat timing fails
(setup -12.9 ps func SS on one endpoint; hold -8.7 ps func FF on 63 endpoints, -42.0 ps shift SS on 7, -19.2 ps
shift FF on 66; func SS hold passes at +9.7 ps). The remaining hold misses are on input ports (``fill_data`` into
the fill pin registers, ``scan_in`` into the ray intake), which the sign-off's port budgets time against the mean
clock arrival, and the single setup miss is the bank select into a column-3 launch register.

What was not run
----------------

- The ECO stage (``make top-eco``) has not completed a round on any routed top: its detailed route costs as much
  as a full route (iteration 0 alone took 49 minutes at 4 threads on top-23), and it was stopped.
- No clean ``make signoff`` from a fresh checkout was run. Tile-11 was built in the main checkout; top-24 and top-25
  in separate work trees at the commits named above, on the tile-11 views. Top-24 was built at ``34caf92`` and
  signed off with the constraints and sign-off configuration of ``535af3f`` (the ``pclk`` scan ports and the
  crossing entries); the flow stages of top-24 used the earlier constraints, which time that chain's ports on clk.
