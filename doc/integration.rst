Integration notes
=================

Elda-RTU is placed as one hard block, ``elda_rtu``, in each of the 96 ray-tracing cores. The block contains
sixteen hardened tiles in four columns, the eight SRAMs of the triangle buffer and a control strip along its south
edge. It is handed over as GDS, LEF, Liberty models at SS and FF, a netlist, SPEF and the SDC (``make views``).
The ports and registers are specified in :doc:`interface` and the targets in :doc:`plan`.

The figures on this page come from the latest full runs, tile-10 for the tile and top-23 for the block (commit
``25528ff`` on the tile-10 views), and each one names its run. The block is not signed off (see Open items), so
the views of run top-23 serve floorplanning and early timing only. The outline is being changed: for the
specification's 58% utilization in the tiles, the tile grows from 88.560 x 75.60 um to 88.560 x 78.30 um and the
die from 394.24 x 439.40 um to 399.24 x 450.20 um (the west margin grows from 5 to 10 um). The outline figures of run top-23 will be replaced by those of
the next run. Where a new figure follows by arithmetic from the floorplan scripts, it is given beside the old one.

Outline
-------

The origin is the south-west corner of the die, and the core starts 1.08 um inside it.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - Figure
     - Run top-23
     - Next outline
     - Source of the next figure
   * - Die
     - 394.24 x 439.40 um
     - 399.24 x 450.20 um
     - ``flow/elda_rtu/config.mk``: 10 + 5 + 4 x 88.56 + 3 x 10 wide, 92 + 10 + 4 x 78.30 + 3 x 10 + 5 tall
   * - Height to width
     - 1.115
     - 1.128
     - arithmetic
   * - Die area
     - 173,229 um2
     - 179,738 um2
     - arithmetic (sign-off goal 175,000 to 180,000 um2)
   * - Tile
     - 88.560 x 75.60 um
     - 88.560 x 78.30 um
     - ``flow/elda_tile/config.mk``, 288 rows
   * - Tile pitch
     - 98.496 x 84.240 um
     - 98.496 x 86.400 um
     - ``flow/elda_rtu/floorplan.tcl``, on the 0.432 x 2.16 um grid
   * - Channels between columns and between rows
     - 9.936 and 8.640 um
     - 9.936 and 8.100 um
     - same script
   * - Tile rows start at y
     - 101.52, 185.76, 270.00, 354.24 um
     - 101.52, 187.92, 274.32, 360.72 um
     - same script
   * - North margin above the tiles
     - 9.56 um
     - 11.18 um
     - arithmetic
   * - North pins at y
     - 439.40 um
     - 450.20 um
     - ``flow/elda_rtu/pins.tcl`` puts them on the die edge

The wider west margin moves the tile columns, the SRAMs and the north and south pins that follow them 5.184 um
east (the first tile column starts at x 10.368 um instead of 5.184 um; the floorplan of the next outline puts the
SRAMs from x 118.04 to 286.84 um and centres the fill pins on x 202.39 um). The pins of the west edge keep their
place. The tables below give the positions of run top-23.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.30 um that touches the die edge, centred on a track of its layer
(M4 and M5 tracks every 0.048 um from 0.012 um). Pins of one group are spread evenly and then snapped to the
tracks, so neighbouring pins are one of two track multiples apart. Bits run in index order, bit 0 nearest the
origin. Positions are pin centres along the edge, from the routed database of run top-23.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 22 10 14 18 36

   * - Port
     - Dir
     - Edge, layer
     - Position (um)
     - Note
   * - ``clk``
     - in
     - west, M4
     - y 0.588
     - south-west corner, beside the traversal unit's clock root
   * - ``rst_n``
     - in
     - west, M4
     - y 1.980
     -
   * - ``pclk``
     - in
     - south, M5
     - x 367.644
     -
   * - ``presetn``
     - in
     - south, M5
     - x 367.932
     -

.. list-table:: Leaf commands (west edge, M4)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Port
     - Dir
     - Position y (um)
     - Pitch (um)
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 2.316, 2.604
     - 0.288 or 0.336
   * - ``cmd_data[0:21]``
     - in
     - 2.892 to 9.228
     - 0.288 or 0.336

.. list-table:: Rays (west edge, M4)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Port
     - Dir
     - Position y (um)
     - Pitch (um)
   * - ``ray_valid``, ``ray_ready``
     - in, out
     - 9.516, 9.804
     - 0.288 or 0.336
   * - ``ray_id[0:8]``
     - in
     - 10.140 to 12.540
     - 0.288 or 0.336
   * - ``ray_data[0:255]``
     - in
     - 12.828 to 89.532
     - 0.288 or 0.336 (mean 0.301 over the west edge)

.. list-table:: Triangle fill (north edge, M5)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Port
     - Dir
     - Position x (um)
     - Pitch (um)
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 176.892, 177.180
     - 0.288 or 0.336
   * - ``fill_addr[0:10]``
     - in
     - 177.468 to 180.396
     - 0.288 or 0.336
   * - ``fill_data[0:127]``
     - in
     - 180.684 to 217.500
     - 0.288 or 0.336 (mean 0.290), centred on the channel between tile columns 1 and 2

.. list-table:: Hit return (east edge, M4)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Port
     - Dir
     - Position y (um)
     - Pitch (um)
   * - ``hit_valid``, ``hit_ready``
     - out, in
     - 1.980, 2.652
     - 0.624 or 0.672
   * - ``hit_ray_id[0:8]``
     - out
     - 3.276 to 8.316
     - 0.624 or 0.672
   * - ``hit_found``
     - out
     - 8.940
     -
   * - ``hit_tri_id``, ``hit_t``, ``hit_u``, ``hit_v`` (32 each)
     - out
     - 9.564 to 89.532, in that order
     - 0.624 or 0.672 (mean 0.630)

.. list-table:: APB (south edge, M5)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Port
     - Dir
     - Position x (um)
     - Pitch (um)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 368.220, 368.556, 368.844
     - 0.288 or 0.336
   * - ``apb_paddr[0:11]``
     - in
     - 369.132 to 372.444
     - 0.288 or 0.336
   * - ``apb_pwdata[0:31]``
     - in
     - 372.732 to 382.044
     - 0.288 or 0.336
   * - ``apb_prdata[0:31]``
     - out
     - 382.332 to 391.644
     - 0.288 or 0.336
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 391.932, 392.220
     - 0.288 or 0.336

.. list-table:: Test (south edge, M5)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Port
     - Dir
     - Position x (um)
     - Pitch (um)
   * - ``scan_en``, ``test_mode``
     - in
     - 1.980, 2.364
     - 0.384 or 0.432
   * - ``scan_in[0:279]``
     - in
     - 2.796 to 110.844, west of the SRAMs
     - 0.384 or 0.432 (mean 0.387)
   * - ``scan_out[0:279]``
     - out
     - 283.644 to 367.356, east of the SRAMs
     - 0.288 or 0.336 (mean 0.300)

Clocks
------

``clk`` is the core clock (941 ps) and ``pclk`` the APB clock (5 ns). Both are buffered inside the block: ``clk``
by a scripted trunk from the corner pin and an H-tree to the tiles, ``pclk`` by a small tree in the strip. The
figures below are flat, over every register of the block including those inside the tiles (own clock tree check
of run top-23). The port budgets count from the mean arrival (sign-off run of top-23).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (run top-23)
     - SS
     - FF
     - Specification
   * - ``clk`` insertion delay, the top's own registers
     - 407.3 to 636.3 ps
     - 240.0 to 427.7 ps
     - 595 ps
   * - ``clk`` insertion delay, tile registers
     - 558.0 to 622.0 ps
     - 375.0 to 432.1 ps
     - 595 ps
   * - ``clk`` skew over 77,875 registers
     - 229.0 ps
     - 192.1 ps
     - 100 ps
   * - ``clk`` mean arrival at the registers
     - 484.6 ps
     - 327.0 ps
     -
   * - ``clk`` clock tree path in the Liberty model
     - 368.2 to 624.9 ps
     - 218.6 to 442.9 ps
     -
   * - ``pclk`` insertion delay over 247 registers, skew
     - 88.4 to 97.7 ps, 9.3 ps
     - 52.8 to 62.4 ps, 9.6 ps
     -
   * - ``pclk`` clock tree path in the Liberty model
     - 67.7 to 86.9 ps
     - 42.1 to 54.6 ps
     -
   * - Pin capacitance, ``clk`` and ``pclk``
     - 2.47 and 4.07 fF
     - 2.93 and 4.53 fF
     -

The ``clk`` insertion delay and skew miss the specification in run top-23 (review finding R23). Expect both
ranges to change in the next run.

Timing model and port budgets
-----------------------------

Use the Liberty models as follows:

* Read ``elda_rtu_slow.lib`` only in an SS session and ``elda_rtu_fast.lib`` only in an FF session. Each model
  was written in a session with its corner alone, because with both corners loaded the model writer gave every
  model the slow corner's clock-to-output.
* The models were written from the block's SDC with no driving cell on ``clk`` and ``pclk``, because the model
  writer adds that cell's delay to every arc. Your own clock driver is timed in your netlist, so never give the
  model's clock ports a driving cell in your constraints.
* Every arc counts from the edge at the block's clock pin and contains the block's clock tree, so the hold checks
  at the inputs (up to 407.5 ps at SS) and the clock-to-output times are large. Balance your tree against the
  model's clock tree path, so that your registers at the block's ports get their edge near the block's mean
  arrival.
* The global derates are 1.0 in the models. Apply your own on-chip variation derates to the model's arcs. The
  SRAMs' extra 10% derate is already inside.
* Drive each input at least as strongly as a BUFx4, and load each output with about 4 fF. The block was timed
  that way.
* The models contain no check at ``scan_in``, because the scan ports are cut outside the shift mode. Time the shift
  mode on the netlist and SPEF of the views with the block's SDC in mode ``shift``.

The budgets of the data ports are the specification's, and the block's SDC bounds each reset input to one ``clk``
period. On an input, your path from your register to the pin may take the budget.
On an output, your path from the pin into your register, setup included, may take it. Both count from a clock
edge at the block's mean register arrival, and hold was checked with 0 ps outside. The model columns give, over
the pins of each interface, the largest setup and hold requirement and the latest clock-to-output at 4 fF, from
the clock pin (views of run top-23).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 31 31

   * - Interface
     - Edge
     - Budget
     - Model at SS: setup, hold, clock to output
     - Model at FF: setup, hold, clock to output
   * - ``cmd_*``
     - west
     - 376 ps
     - -252.2, 378.4, 670.1 ps
     - -211.3, 253.2, 399.8 ps
   * - ``ray_*``
     - west
     - 376 ps
     - -265.8, 407.5, 825.8 ps
     - -213.2, 285.2, 497.3 ps
   * - ``fill_*``
     - north
     - 470 ps
     - -201.1, 349.9, 783.1 ps
     - -90.3, 261.7, 503.0 ps
   * - ``hit_*``
     - east
     - 423 ps
     - -153.5, 351.9, 570.5 to 688.6 ps
     - -141.9, 241.9, 371.9 to 438.0 ps
   * - ``apb_*`` (on ``pclk``)
     - south
     - 2.5 ns
     - 445.0, 0.4, 183.0 to 225.1 ps
     - 216.0, 10.4, 102.0 to 122.5 ps
   * - ``rst_n``
     - west
     - 941 ps, no hold
     - setup -423.0 ps
     - setup -279.0 ps
   * - ``presetn``
     - south
     - 941 ps, no hold
     - setup -30.2 ps
     - setup -23.5 ps

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchroniser in its own domain,
and the core reset passes one more register in the strip before it reaches the tiles. To reset the block, start
both clocks, pull both resets low in any order, hold them for the minimum lengths below with both clocks running,
and release them in any order. A source that holds valid across the release is taken once ready rises.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Reset
     - Domain
     - Minimum length
     - Seen at the ports
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (15.1 ns)
     - ``cmd_ready``, ``ray_ready``, ``fill_ready`` and ``hit_valid`` are 0 from at most 4 cycles after the fall
       until at least 3 cycles after the rise. A transfer taken in the first 4 cycles after the fall is lost.
   * - ``presetn``
     - ``pclk``
     - 8 ``pclk`` cycles (40 ns)
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from at most 3 cycles after the fall until at
       least 2 cycles after the rise.

Each reset may also be used alone while the other domain runs. The effects are listed in :doc:`interface`, section
Resets. Note that the ``presetn`` length also covers the snapshot handshake's synchronisers on the ``clk`` side
(at least 40 ``clk`` cycles), so ``clk`` must run during an APB reset.

APB clock
---------

``pclk`` runs at 200 MHz and has no phase or frequency relation to ``clk``. Every path between the two clocks ends
in a two-flop synchroniser, or in data held steady under a synchronised flag, and the SDC bounds these paths to
one ``clk`` period without a hold check. You can therefore take ``pclk`` from any source. STATUS idle and core in
reset lag the core by up to three ``pclk`` cycles.

Scan
----

The block has one ``scan_in`` and one ``scan_out`` bit for every chain of both levels, 280 in each direction. The
kit's scan flop has an inverted output only, so every link of a chain inverts. Take the chain order from the
netlist of the views, which holds the stitched chains.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - Chains
     - Ports
     - Clock
     - Flops each
   * - 256 through the tiles
     - ``scan_in[16k+j]`` to ``scan_out[16k+j]`` through chain j of tile k (row k / 4, column k mod 4)
     - ``clk``
     - 279 (tile-10)
   * - 23 of the top's own
     - ``scan_in[256]`` to ``[278]``
     - ``clk``
     - 12 of 280, 11 of 281 (top-23)
   * - 1 of the top's own
     - ``scan_in[279]``
     - ``pclk``
     - 247 (top-23)

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 941 ps, ``pclk`` 5 ns
   * - shift
     - 1
     - 1
     - both 10 ns (100 MHz), from one test clock in phase

``test_mode`` opens every clock gate. All 280 chains shifted in simulation on the routed netlists (own check of runs
tile-10 and top-23). In run top-23 one link of the ``pclk`` chain starts at a ``clk`` register (review finding
R24), and shift hold misses by 85.3 ps at ``scan_in[261]``.

Supply
------

The supply pins are the block's M7 straps, 0.288 um wide, which alternate VSS and VDD every 2.7 um and run over
the full core height. In run top-23 there are 73 VSS straps from x 3.080 um and 72 VDD straps from x 5.780 um, each
net at a pitch of 5.4 um (strap centres), and four shorter VDD pieces at x 2.576 and 390.992 um beside tile
columns 0 and 3. M7 runs north, so your M8 straps cross them. Connect every strap of both nets over the whole
block. The block's IR analysis held every strap at the supply along its whole length, so your own drop down to the
M7 straps comes on top of the block's figures.

The block's IR analysis counts the specification's 3% static drop per rail from the M7 pins, and the 3% is split
between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Tile share
     - Tile, run tile-10
     - Top share
     - Top, run top-23
   * - VDD
     - 1.0%
     - 0.41% (2.85 mV)
     - 2.0%
     - 1.33% (9.33 mV)
   * - VSS
     - 1.0%
     - 0.38% (2.66 mV)
     - 2.0%
     - 3.73% (26.1 mV), fails (review finding R25)

Power at the workload of the top-level bench (sign-off power check of run top-23, TT corner, 941 ps, activity of
the workload run over 1,934 ns) is 237.9 mW for the block. The SRAMs take 23.9 mW of it (estimate, see below), the
top's own cells 16.7 mW and the sixteen tiles the remaining 197.3 mW. For 96 copies that is about 22.8 W.

Routing layers
--------------

The LEF obstructs M1 to M7 over the whole die. Reach the pins on their own layer from outside the outline.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Layer
     - Direction
     - Use in the block (wire length, run top-23)
     - For you
   * - M1
     - vertical
     - cell rails (no signal wire)
     - blocked
   * - M2 to M6
     - alternating
     - strip and channels (134,892, 232,690, 134,041, 152,107 and 167,385 um), tiles inside
     - blocked
   * - M7
     - vertical
     - the top's only layer over the tiles (426,548 um), supply straps
     - blocked, supply pins
   * - M8
     - horizontal
     - not used
     - free
   * - M9
     - vertical
     - not used
     - free

SRAMs
-----

The triangle buffer is made of the kit's fakeram macros in the middle of the strip. The word pairs of the two banks
face each other across a 15 um gap, and the two ID SRAMs stack east of them. The positions are those of run top-23 and do not change
with the outline.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - SRAM
     - Macro
     - Orientation
     - Origin (um)
   * - bank 0, words 0 to 2
     - ``fakeram_256x128``
     - MY
     - (112.860, 2.160), (161.352, 2.160), (209.844, 2.160)
   * - bank 1, words 0 to 2
     - ``fakeram_256x128``
     - R0
     - (144.558, 2.160), (193.050, 2.160), (241.542, 2.160)
   * - ID, banks 0 and 1
     - ``fakeram7_256x32``
     - R0
     - (273.294, 2.160), (273.294, 45.360)

The macros have one typical view only (25 C, 0.7 V), which the block uses at every corner with a derate of 10%
instead of 5%. The following figures rest on that view and are estimates:

* setup on the SRAM read path, -54.3 ps at SS (run top-23, review finding R22),
* hold at the SRAM inputs, which are clocked 40 ps ahead of the common arrival for their 50 ps hold,
* the SRAM power, 23.9 mW of the block's 237.9 mW (run top-23), and the IR drop figures, which include it.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Figure (run)
     - Review finding
   * - Tile utilization above the specification's 58%. The outline changes as above.
     - 60.2% (tile-10)
     - R20
   * - Broadcast nets over the slew limit after detailed routing, which could not follow the global routes
     - 245 pins, worst 945.5 ps (top-23)
     - R21
   * - Setup on the SRAM read path to the column-3 launch registers
     - -54.3 ps, 197 endpoints (top-23)
     - R22
   * - Flat clock tree and hold: insertion delay, skew, hold at FF and in shift, clock slew in the hit merge
     - 636.3 ps, 229.0 ps, -65.9 ps, -85.3 ps, 377.7 ps at TT (top-23)
     - R23
   * - A scan chain that mixes ``clk`` and ``pclk``
     - 1 link (top-23)
     - R24
   * - VSS drop
     - 3.73% (top-23)
     - R25
   * - LVS short of VDD to ``test_mode`` and routing violations at the column-0 tiles
     - 1 short, 11 violations (top-23)
     - R26
   * - Broadcast valid registers merged across the columns by synthesis
     - 1 flop each for four columns (top-23)
     - R28

Until these are closed, the LEF outline, the Liberty arcs and the power figures of run top-23 will change. The
parts of ``make signoff`` have run one by one, not yet as one command.
