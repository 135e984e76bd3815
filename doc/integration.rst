Integration notes
=================

Elda-RTU is placed as one hard block, ``elda_rtu``, in each of the 96 ray-tracing cores. The block contains
sixteen hardened tiles in four columns, the eight SRAMs of the triangle buffer and a control strip along its south
edge. It is handed over as GDS, LEF, Liberty models at SS and FF, a netlist, SPEF and the SDC (``make views``).
The ports and registers are specified in :doc:`interface` and the targets in :doc:`plan`.

The figures and views below are those of run top-28 (the top) and tile-13 (the tile), built by one ``make
signoff`` from a fresh clone (run clean-28, commit ``5650cf0``). Both levels give SIGNOFF PASS on that build, also with
the release bars (release 1.0; see the README and ``runs/13-release-1.0.rst``). The LEF and the Liberty models of top-28 are committed under ``views/``.
Figures that no run of the current outline has measured come from run top-25 (5 um west margin) or run
tile-11, and each names its run. Release 1.1, in progress, clocks each SRAM through a clock gate of its own,
sends each ray load up its own tile's column alone and builds the tile's tree from smaller buffers. Its views
are not built yet, so none of its figures stands here.


Outline
-------

The origin is the south-west corner of the die, and the core starts 1.08 um inside it. The tiles stand in four
columns and four rows above the control strip, which holds the SRAMs and the top's own logic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Die
     - 399.24 x 450.20 um (179,738 um2)
     - ``flow/elda_rtu/config.mk``: 10 + 5 + 4 x 88.56 + 3 x 10 wide, 92 + 10 + 4 x 78.30 + 3 x 10 + 5 tall
   * - Height to width
     - 1.128
     -
   * - Tile
     - 88.560 x 78.30 um
     - ``flow/elda_tile/config.mk``, 288 rows
   * - Tile pitch
     - 98.496 x 86.400 um
     - ``flow/elda_rtu/floorplan.tcl``, on the 0.432 x 2.16 um grid
   * - Channels between columns and between rows
     - 9.936 and 8.100 um
     - same script
   * - Tile columns start at x
     - 10.368, 108.864, 207.360, 305.856 um
     - same script
   * - Tile rows start at y
     - 101.52, 187.92, 274.32, 360.72 um
     - same script
   * - West margin, east margin
     - 10.368 um, 4.824 um
     - the west margin faces the column-0 tiles' clock, reset, scan and test pins

Pins
----

Every signal pin is a rectangle of 0.024 x 0.30 um that touches the die edge, centred on a track of its layer
(M4 and M5 tracks every 0.048 um from 0.012 um). Pins of one group are spread evenly and then snapped to the
tracks, so neighbouring pins are one of two track multiples apart. Bits run in index order, bit 0 nearest the
origin. The table below is written by ``scripts/pin_table.tcl`` from the routed layout; positions are pin
centres along the edge (y on the west and east edges, x on the north and south edges).

.. include:: generated/pins_elda_rtu.rst

Notes on the pin map:

* ``clk`` sits at the south-west corner of the west edge, beside the traversal unit's clock root; the block's
  clock trunk starts there.
* The fill pins are centred on the channel between tile columns 1 and 2, where the fill path enters the
  triangle buffer.
* The west edge carries ``clk``, ``rst_n``, the leaf commands and the rays (M4), the east edge the hit return (M4), the north edge the
  triangle fill (M5), and the south edge the APB, ``pclk``, ``presetn`` and the scan and test ports (M5).

Clocks
------

``clk`` is the core clock (941 ps) and ``pclk`` the APB clock (5 ns at the fastest). Both are buffered inside
the block: ``clk`` by a scripted trunk from the corner pin, an H-tree to the tiles and a tree of the same depth
along the strip, ``pclk`` by a small tree in the strip. The figures below are flat, over every register of the
block including those inside the tiles, from the own clock tree check of run top-28 on extracted parasitics.
The port budgets count from the mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (run top-28)
     - SS
     - FF
     - Specification
   * - ``clk`` insertion delay, the top's own registers
     - 488.9 to 584.0 ps
     - 308.1 to 391.9 ps
     - 595 ps
   * - ``clk`` insertion delay, tile registers
     - 501.5 to 577.5 ps
     - 325.9 to 377.4 ps
     - 595 ps
   * - ``clk`` skew over 77,885 registers
     - 95.2 ps
     - 83.8 ps
     - 100 ps
   * - ``clk`` worst register clock-pin slew (sign-off, TT)
     - 44.5 ps at TT
     -
     - 60 ps at TT
   * - ``pclk`` insertion delay over 247 registers, skew
     - 87.6 to 94.6 ps, 7.0 ps
     - 53.1 to 59.3 ps, 6.1 ps
     -

The SRAM clock pins are clocked about 60 ps ahead of the registers' mean arrival (56 to 64 ps at SS in run
top-28), for their read path, and are not counted in the skew.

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
  at the inputs and the clock-to-output times are large. Balance your tree against the model's clock tree path,
  so that your registers at the block's ports get their edge near the block's mean arrival.
* The global derates are 1.0 in the models. Apply your own on-chip variation derates to the model's arcs. The
  SRAMs' extra 10% derate is already inside.
* Drive each input at least as strongly as a BUFx4, and load each output with about 4 fF. The block was timed
  that way.
* The models are written in the flow's mode, with ``scan_en`` and ``test_mode`` free. They carry hold checks at
  ``scan_in`` but no setup check, because the scan ports' budgets belong to the 10 ns shift period. Time the
  shift mode on the netlist and SPEF of the views with the block's SDC in mode ``shift``
  (``elda_rtu_shift.sdc``).

The budgets of the data ports are the specification's, and the block's SDC bounds each reset input to one ``clk``
period. On an input, your path from your register to the pin may take the budget. On an output, your path from
the pin into your register, setup included, may take it. Both count from a clock edge at the block's mean
register arrival, and hold was checked with 0 ps outside.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Interface
     - Edge
     - Budget
     - Clock
   * - ``cmd_*``, ``ray_*``
     - west
     - 376 ps
     - ``clk``
   * - ``fill_*``
     - north
     - 470 ps
     - ``clk``
   * - ``hit_*``
     - east
     - 423 ps
     - ``clk``
   * - ``apb_*``
     - south
     - 2.5 ns
     - ``pclk``
   * - ``rst_n``, ``presetn``
     - west, south
     - one ``clk`` period, no hold
     - ``clk``
   * - ``scan_in``, ``scan_out`` (shift mode)
     - south
     - 3 ns of a 10 ns shift period
     - ``clk``, the last chain ``pclk``

``scripts/model_table.py`` writes, for each port group, the largest setup and hold requirement of the models, the
range of clock-to-output delays at 4 fF and the clock tree paths, all from the clock pin. The table below is
that of the views of run top-28, committed under ``views/``. Use only views from a routed run: views written from a global
routing database estimate the clock wires from placement, at the platform's 51.4 ohm/um, and put the ``clk``
clock tree path at 582.2 to 859.8 ps at SS in run top-26.

.. include:: generated/model_elda_rtu.rst

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchroniser in its own domain,
and the core reset passes a register in the strip and then one in each column's broadcast block before it reaches
that column's tiles. To reset the block, start both clocks, pull both resets low in any order, hold them for the
minimum lengths below with both clocks running, and release them in any order. A source that holds valid across the release is taken once ready rises.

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
       until at least 3 cycles after the rise. What becomes of a transfer taken in the first 4 cycles after the
       fall is given in :doc:`interface`, section Resets.
   * - ``presetn``
     - ``pclk``
     - 8 ``pclk`` cycles (40 ns)
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from at most 3 cycles after the fall until 2 to
       4 cycles after the rise.

Each reset may also be used alone while the other domain runs. The effects are listed in :doc:`interface`, section
Resets. Note that the ``presetn`` length also covers the snapshot handshake's synchronisers on the ``clk`` side
(at least 40 ``clk`` cycles at any ``pclk`` up to 200 MHz), so ``clk`` must run during an APB reset.

APB clock
---------

``pclk`` runs at up to 200 MHz and has no phase or frequency relation to ``clk``. Every path between the two
clocks ends in a two-flop synchroniser, or in data held steady under a synchronised flag, the SDC bounds these
paths to one ``clk`` period without a hold check, and nothing on the ``clk`` side needs ``pclk`` to run. You can
therefore take ``pclk`` from any source up to 200 MHz, and stop it between APB accesses, outside the resets.
STATUS idle and core in reset lag the core by up to three ``pclk`` cycles.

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
     - 279 (tile-13)
   * - 23 of the top's own
     - ``scan_in[256]`` to ``[278]``
     - ``clk``
     - 2 of 280, 21 of 281 (top-28)
   * - 1 of the top's own
     - ``scan_in[279]``
     - ``pclk``
     - 247 (top-28)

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

``test_mode`` opens every clock gate. All 280 chains shifted in simulation on the routed netlists, and every
chain of the top holds registers of one clock only (own check of run clean-28, tiles and top). In run top-25 shift
hold at the ``scan_in`` ports missed by up to 60.6 ps at SS, because the flow never timed those ports' hold; it
now pads them, and run top-26 had no hold endpoint under 15 ps on its global routes.

Supply
------

The supply pins are the block's M7 straps, 0.288 um wide, which alternate VSS and VDD every 2.7 um and run over
the full core height. In the current floorplan (run top-26) there are 74 VSS straps from x 3.080 um and 73 VDD
straps from x 5.780 um, each net at a pitch of 5.4 um (strap centres). M7 runs north, so your M8 straps cross
them. Connect every strap of both nets over the whole block. The block's IR analysis held every strap at the
supply along its whole length, so your own drop down to the M7 straps comes on top of the block's figures.

The block's IR analysis counts the specification's 3% static drop per rail from the M7 pins, and the 3% is split
between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Tile share
     - Tile, run tile-13
     - Top share
     - Top, run top-28
   * - VDD
     - 1.0%
     - 0.50%
     - 2.0%
     - 0.50%
   * - VSS
     - 1.0%
     - 0.38%
     - 2.0%
     - 0.54%

Power at the workload of the top-level bench (sign-off power check, TT corner, 941 ps, activity of the workload
run) is 239.9 mW for the block in run top-28 (238.6 mW in run top-26d). Of that, the sign-off's
``macro_power_mw`` of 221.8 mW is the sixteen tiles and the eight SRAMs together, and the top's own cells take
about 18.1 mW (clock network 7.6, registers 4.0, logic 6.5, the sign-off's groups). The SRAMs are clocked in every cycle in release 1.0, and
their model takes 1.345 pJ on each clock edge and leaks 0.129 mW, so they take 8 x (2 x 1.345 pJ x 1.0625 GHz
+ 0.129 mW) = 23.9 mW (estimate, see below). That leaves 197.9 mW, or 12.37 mW a tile, against the 11.74 mW
of the tile's own sign-off (run tile-13); the top's instance report that would show the difference was not
read. For 96 copies the block takes about 23 W. Release 1.1 clocks each SRAM only when it is read or written
(see :doc:`plan`, section Power at the workload).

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
face each other across a 15 um gap, and the two ID SRAMs stack east of them. The positions are those of the
current floorplan (run top-26), 5.184 um east of those of runs top-23 to top-25.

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
     - (118.044, 2.160), (166.536, 2.160), (215.028, 2.160)
   * - bank 1, words 0 to 2
     - ``fakeram_256x128``
     - R0
     - (149.742, 2.160), (198.234, 2.160), (246.726, 2.160)
   * - ID, banks 0 and 1
     - ``fakeram7_256x32``
     - R0
     - (278.478, 2.160), (278.478, 45.360)

The macros have one typical view only (25 C, 0.7 V), which the block uses at every corner with a derate of 10%
instead of 5%. The following figures rest on that view and are estimates:

* setup on the SRAM read path into the column launch registers, whose bank select gives the worst setup
  endpoint of run top-28 (+9.6 ps at SS, review finding R22),
* hold at the SRAM inputs, which are clocked about 60 ps ahead of the common arrival for their 50 ps hold,
* the SRAM power, 23.9 mW of the block's 239.9 mW (run top-28), and the IR drop figures, which include it.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Figure (run)
     - Review finding
   * - Thin margins
     - setup +9.6 ps at SS (bank select into column 3), worst data slew 319.8 ps against 320 ps, flat skew
       95.2 ps against 100 ps (top-28)
     - R22

Closed since run top-23: the tile utilization (58.0%, tile-11), the scan chain clocks (top-24), the VSS drop
(0.59%, top-25), the LVS short (top-25) and the merged broadcast valid registers (top-24). On the current
outline, run top-28: setup and hold at every corner and mode (sign-off and flat), no pin over the slew or clock
slew limits, the flat clock tree within its insertion and skew targets, routing with no violation, drc and LVS
clean, IR drop and power. A later run that changes the layout changes the Liberty arcs and the power figures.
