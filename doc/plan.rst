Elda-RTU specification
======================

Elda-RTU tests rays against triangles for one ray-tracing core of the GPU. The traversal unit posts a leaf
command and up to sixteen rays. The block loads one ray into each of sixteen tiles, reads the leaf's triangles
from its triangle buffer one at a time and broadcasts each triangle to every tile. Each tile tests its ray
against the triangle and keeps the nearest hit. When the leaf ends, every tile that had a ray returns one
result. The ports and registers are specified in :doc:`interface`.

The block is built for 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C) of ASAP7, with hold also met at FF.
It has two levels: the hardened tile ``elda_tile``, placed sixteen times, and the top ``elda_rtu``, which holds
the tiles, a control strip and the eight SRAMs of the triangle buffer.

Arithmetic
----------

A triangle is stored as the 3x4 affine matrix M that maps it onto the unit triangle, with rows 0 to 2 as
{m3, m2, m1, m0}, and a 32-bit ID. The test transforms the ray's origin o and direction d into the triangle's
space and reads t, u and v directly. All values are IEEE 754 binary32.

Multiply-add
~~~~~~~~~~~~

``fma(a, b, c)`` is the exact value a*b + c rounded once, to nearest with ties to even, to a 24-bit
significand with an unbounded exponent. The following rules then apply, in this order:

#. An input whose exponent field is 0 is read as a zero of its own sign (subnormals are flushed).
#. If an input is a NaN, or a*b is infinity times zero, or a*b and c are infinities of opposite sign, the result
   is the quiet NaN 0x7FC00000. Otherwise an infinite a*b or c gives that infinity.
#. A rounded magnitude of 2^128 or more gives an infinity with the sign of the exact result.
#. A rounded magnitude that is not zero but below 2^-126 gives a zero with the sign of the exact result.
#. An exact sum of zero is +0, except that a*b = -0 with c = -0 gives -0.

A product alone is ``fma(a, b, -0)``, which is exactly the rounded product, signed zeros included.

Reciprocal
~~~~~~~~~~

``rcp(x)`` is a seed from a table followed by one Newton step in fixed point. It is not correctly rounded. Its
relative error is below 2^-16.

* A NaN gives 0x7FC00000, an infinity gives a zero of its sign, and a zero (subnormals included) gives an
  infinity of its sign.
* Otherwise write x = (-1)^s 2^(e-127) M / 2^23, with M = 2^23 + f the 24-bit significand and e the biased
  exponent (1 to 254).
* The table index is i = f[22:15]. The seed is T[i] = floor((2^19 + 513 + 2i) / (2 (513 + 2i))), which is
  2^18 / (513 + 2i) rounded half up. T runs from 511 (i = 0) down to 256 (i = 255), and the seed value is
  T / 512.
* P = M T (33 bits), E = 2^33 - P (34 bits), Y = T E (43 bits, value Y / 2^41).
* Let k be the position of Y's leading one (40 when Y / 2^41 is in [0.5, 1), otherwise 39). The result's
  significand is bits k down to k - 23 of Y, truncated. Its biased exponent is 253 - e + (k - 40). An exponent
  below 1 gives a zero of sign s. The sign is s.

Test
~~~~

For rows r = x, y, z (0, 1, 2), in this order of terms:

.. code-block:: none

   o'r = fma(M[r][2], oz, fma(M[r][1], oy, fma(M[r][0], ox, M[r][3])))
   d'r = fma(M[r][2], dz, fma(M[r][1], dy, fma(M[r][0], dx, -0)))
   r   = rcp(d'z)
   t   = fma(-o'z, r, -0)
   u   = fma(t, d'x, o'x)
   v   = fma(t, d'y, o'y)
   s   = fma(u, 1.0, v)

``-o'z`` inverts the sign bit only. The triangle is a candidate when u >= 0, v >= 0, s <= 1, tmin < t and
t < tmax, all as IEEE comparisons on flushed operands, so a subnormal reads as a zero of its sign (false with a
NaN, and -0 equal to +0). That is 22 multiply-adds and one reciprocal per test.

Nearest hit
~~~~~~~~~~~

Each ray's record starts a leaf as (not found, t = tmax as sent, ID 0, u 0, v 0). A candidate replaces the record
when the record is not found, when its t is smaller, or when its t is equal and its ID is lower (unsigned). The
leaf's result is the final record.

Reference model
~~~~~~~~~~~~~~~

``model/elda_fp.py`` and ``model/elda_model.py`` implement the rules above in Python with the standard library
only, and are the reference for the RTL bit for bit. ``python3 model/test_model.py`` checks the model against
exact rational arithmetic and known cases.

Block structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Command queue
     - Eight leaf commands, the one in the pin register included.
   * - Ray intake
     - Takes the rays of the oldest command that still needs rays, each when its tile's next-ray register is
       free, and loads it over the broadcast bus between issue slots.
   * - Triangle buffer
     - Two banks (bank = slot[8]), each three 256x128 SRAMs for matrix rows 0 to 2 and one 256x32 SRAM for the
       ID. A read takes the four SRAMs of one bank in one cycle. Each SRAM has a clock gate of its own in its
       wrapper, enabled by the SRAM's chip enable, so an SRAM is clocked only in the cycles that read or write it.
   * - Fill path
     - North input register, one repeater stage, a four-entry write buffer at the SRAMs and a credit return to
       the register that drives ``fill_ready``. A read wins a collision at an SRAM, and the write waits.
   * - Dispatcher
     - Reads triangles in issue slots, one every ``TEST_INTERVAL`` cycles of a free-running count, and counts
       each tile's outstanding results.
   * - Broadcast network
     - 424-bit bus from the column launch registers to the tiles, with a repeater register in the channel
       between tile rows 1 and 2.
   * - Hit collection
     - A result chain through the tiles of each column, a round-robin merge in the strip and a four-entry
       output queue at the east pins.
   * - APB registers
     - Identity, control, status and 64-bit counters read as a snapshot.
   * - Tile (x16)
     - Next and current ray, two pipelined FMA units, the reciprocal, the operand registers, the nearest-hit
       record, a result queue of four and the chain hop.

Broadcast bus
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Triangle beat (kind 0) / ray load (kind 1)
   * - ``bcast_valid``
     - 1
     - A beat is on the bus.
   * - ``bcast_kind``
     - 1
     - 0 triangle, 1 ray load.
   * - ``bcast_tile``
     - 4
     - Triangle: the leaf's ray count minus one; tiles whose index is not above it take part. Ray load: the
       target tile.
   * - ``bcast_first``, ``bcast_last``
     - 1 each
     - Triangle: first and last triangle of the leaf (both for a one-triangle leaf). Ray load: 0.
   * - ``bcast_data``
     - 416
     - Triangle: matrix in [383:0] (row r in bits 128r+127 to 128r), ID in [415:384]. Ray load: ray in [255:0],
       ray ID in [264:256], zeros above.

A read takes four cycles to every tile: the SRAM read in cycle 1, the column launch register in cycle 2, the
input registers of tile rows 0 and 1 and the channel repeater register in cycle 3, and the input registers of
tile rows 2 and 3 in cycle 4. The launch and repeater registers are clock-gated and change only on a beat. A
triangle beat goes up every column, and a ray load only up the column of its tile (tile k stands in column k mod
4), since every other tile would capture it into its input register and ignore it.

Issue slots and the tile schedule
---------------------------------

A tile starts one test per triangle beat while it takes part in the leaf, in the cycle after its input register
captures the beat. The tile has ``FMA_UNITS`` pipelined multiply-add units (``elda_fma``, 5 cycles) and one
reciprocal (``elda_rcp``, 4 cycles), and never stalls. A fixed modulo schedule, chosen at elaboration from
``FMA_UNITS``, gives each of the 22 operations a unit and a cycle, so that each unit issues at most one
operation in each cycle modulo ``TEST_INTERVAL``. This holds only if every test starts a whole number of
intervals after the previous one, so the dispatcher reads triangles only when a free-running count modulo
``TEST_INTERVAL`` is 0, and reads the triangles of a leaf in consecutive slots. Ray loads use the other cycles.

The tile was synthesised with each value of ``FMA_UNITS`` under the same settings (run 01 in ``runs/``, on the RTL
of commit ``c430a6e``). Two units come nearest the estimate of 22,000 cells, 8% over it, and give the 1.45 tests
per cycle that the block needs.

.. list-table:: Sizing parameter ``FMA_UNITS``
   :header-rows: 1

   * - ``FMA_UNITS``
     - ``TEST_INTERVAL``
     - Tests per cycle (16 tiles)
     - Tile cells at first synthesis
   * - 1
     - 22
     - 0.73
     - 16,869
   * - 2
     - 11
     - 1.45
     - 23,756
   * - 3
     - 8
     - 2.00
     - 30,640

A test reads each operand inside its own 11-cycle window from the shared triangle and current-ray registers.
Every operand that a test reads later, and every intermediate value that lives longer than the interval, is held
in an operand register of that test, because the next test, or the next leaf's ray, overwrites the shared
registers. The first and last flags, tmin, tmax and the ray ID travel with each test to the compare stage. The
compare-and-update takes one cycle, because the two units can deliver results in consecutive cycles. A first test
compares against (not found, tmax), and a last test writes the final record into the tile's result queue.

Each multiply-add reads its operands through a multiplexer into an operand register in front of the unit, so a
dependent operation starts six cycles after the one that it waits for. ``model/schedule.py`` finds the schedule
and checks the tables typed into ``rtl/elda_tile_schedule.sv``. The compare of a test falls in cycle 41 after its
start with two units (44 with one, 40 with three), and a last test's record enters the result queue one cycle
later. The arithmetic units' clock is gated in every cycle in which no test starts and none is in flight.

Result return
~~~~~~~~~~~~~

Each column of tiles is a chain. A tile's hop is a registered valid/ready stage that takes results from its
north neighbour and from its own queue and passes them south. When both wait, it takes the side that it did not
take last, north first after a reset. Row 0 feeds the strip's
round-robin merge, which feeds the output queue at the east pins. The dispatcher counts each tile's results from
the read of the leaf's last triangle until the cycle after the result enters the merge, and holds a leaf whose
tiles have
``RESULT_DEPTH`` outstanding results, so a tile's queue never overflows and its pipeline never stalls.

The result queue depth follows from the return time. A leaf's last triangle is read 11 cycles after the start
of its last issue slot's interval, and its sixteen results reach the merge 65 to 76 cycles later: about 42
cycles of test, 4 of broadcast, up to 16 for one merge port to take sixteen results, and the hops. With
two-triangle leaves every 22 cycles, the first read of leaf j+3 comes 55 cycles after the last read of leaf j,
which is too early for a depth of 3, so the leaf period would stretch to about 25 cycles. A depth of 4 allows
77 cycles: ``RESULT_DEPTH`` = 4.

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 941 ps
     - Everything except the APB registers.
   * - ``pclk``
     - 5 ns at the fastest
     - APB registers, asynchronous to ``clk``.

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flop has no asynchronous reset. Each raw
reset enters a two-flop synchroniser (``elda_reset_sync``) in its own domain. The synchronised core reset passes
one pipeline register in the strip, which resets the strip, and one more register in each column's broadcast
block (``tile_rst_n``), which resets the column's four tiles one cycle later. The column register halves the
longest reset wire, which ran from the strip to the row-3 tiles and was the worst path of runs top-7 and top-21.
The tiles leave reset one cycle after the strip, and the strip needs more than one cycle to pass a command to
the broadcast, so no beat reaches a tile in reset. Valid, full,
first and last flags run on the ungated clock. Every clock gate in front of registers that have a reset includes
the reset in its enable. At the top, data registers without a reset, such as the pin registers of the fill,
command and ray ports, are gated by their load condition alone, and each SRAM by its chip enable. In the tile
every gate includes the reset, those of the data registers without a reset too (operand, ray, broadcast data, hit
record, result queue entries, hop output and skid registers). For those registers the term only clocks them while
``rst_n`` is low, and each is loaded before it is read, so the term changes no port. It is kept as frozen, at one
gate input per gate and no cost in the workload, where ``rst_n`` stays high. The sign-off's surviving mutants 4
(tile) and 105 (top) are this term of the operand registers.

The minimum reset length is counted from the last register that the reset must clear. ``rst_n`` needs two cycles
in the synchroniser, one in the strip's pipeline register, one in the column register and one more for a clock
gate to open, after which one active edge clears every register. That is six cycles; the specification asks for 16 ``clk`` cycles to leave
margin for the clock gates' latches and the output registers. ``presetn`` needs two ``pclk`` cycles in its
synchroniser and one edge; the specification asks for 8 ``pclk`` cycles, which also covers the snapshot
handshake's synchronisers on the ``clk`` side (at least 40 ``clk`` cycles at any ``pclk`` up to 200 MHz).

Crossings use wrapper modules only: ``elda_sync`` (two flops) for single bits, ``elda_handshake`` for the
snapshot request and acknowledge toggles, with the snapshot data held steady while a request is open, and
``elda_reset_sync`` for the resets.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile outline follows from the first synthesis of the complete tile (flat, ABC speed mapping): 22,949 cells,
3,185.5 um2 and 4,136 flops. With every flop counted as a scan flop (SDFHx1) the cells take 3,488 um2, and with
10% for the clock tree and repair 3,836 um2, which at 58% utilization needs a core of 6,614 um2.

The core width is set by the 32 bit-slice columns: 88.128 um is 204 x 0.432 um, so it lies on both the 0.054 um
site grid and the 0.048 um M5 track grid, and each slice column is 2.754 um wide. The core height was
6,614 / 88.128 = 75.05 um, rounded up to 278 rows of 0.27 um (75.06 um), for a planned utilization of 58.0%. The die
adds one row above and below and four sites on either side, so that the M1 and M2 rails end inside the tile and only
the M6 straps are supply pins.

The frozen RTL registers the FMA operands, which added 3% of cells after that estimate, and the routed tile of
run tile-10 measured 60.2% on that core (3,982 um2 of cells and taps). The outline is therefore derived again
from the routed cells of the frozen RTL: 3,982 / 0.58 = 6,866 um2, or 77.91 um of height at the same width,
rounded up to 288 rows (77.76 um) for 58.1%. The tile grows in height rather than width, so that the slice
columns, the broadcast pin map and the distance from the SRAMs to column 3 stay as they are, and the die stays
near 1.1 tall to 1 wide (1.128, see Top outline). The tile is 88.560 x 78.30 um.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 12 8 80

   * - Edge
     - Layer
     - Pins
   * - south
     - M5
     - ``bcast_*``, ``result_out_*``, ``result_out_ready``, ``scan_in``, ``scan_out``. Slice column b holds bit b
       of each 32-bit word of ``bcast_data`` and of the result fields; chain k's scan pins lie in columns 2k and
       2k+1.
   * - north
     - M5
     - ``result_in_*`` and ``result_in_ready``, each at the x of its ``result_out_*`` twin, so tiles stack.
   * - west
     - M4
     - ``clk`` at the middle of the edge, ``rst_n``, ``scan_en``, ``test_mode`` and ``tile_index`` below it.

The slice placement script (``flow/elda_tile/elda_slice_place.tcl``) places the FMA pipeline, operand and ray
registers at computed sites in the 32 columns, in bands from the south edge north in data-flow order, after scan
replacement and before global placement. The logic is placed around them.

The script runs as the first step of ``make tile-place`` on the floorplan database (``2_floorplan.odb``) with the
liberty files loaded, and it takes the column grid from ``slice_grid.tcl`` in ``TILE_FLOW_DIR``. It finds the
registers by instance name in the database. Each group in its band table gives a regular expression for a
register word, the column of each bit, and the number of words and the bit range that the group must find. Every
register's site is written to the file named by ``SLICE_SITE_FILE``, against which the stage reports measure the
placed registers. The whole table is checked before any register is placed, and the script stops with an FLW
error naming the group, word, bit or column when a register is missing or extra, a bit maps outside the grid, a
column is left empty or a band has no room.

When the core width changes, you change only ``DIE_AREA`` and ``CORE_AREA`` in ``flow/elda_tile/config.mk``,
because the columns, pins, straps and slice sites follow the core. The core must be a multiple of 1.728 um wide
(32 sites of 0.054 um, which also keeps it on the 0.048 um M5 track grid), or the floorplan stops. A change of
height needs nothing in these scripts, since the free rows between the bands are shared out again. When
``FMA_UNITS`` or the width of a placed register changes, you update the word count or bit range of its group in
the band table. A different slice count is set by ``slice_count`` in ``slice_grid.tcl``, and the column
expressions of the band table and the bit-to-column map in ``pins.tcl`` must then be rewritten, because both put
bit b of a 32-bit word in column b.

Top outline
~~~~~~~~~~~

The die holds four tile columns, channels of at most 10 um and a 92 um control strip. The strip height is the
84 um SRAM height plus 4 um of rows above and below. With a 10 um margin on the west edge, 5 um margins on the
east and north edges and 10 um channels, the die is 10 + 5 + 4 x 88.56 + 3 x 10 wide and 92 + 10 + 4 x 78.3 + 3 x
10 + 5 tall, 399.24 x 450.20 um (179,738 um2, inside the specification's 175,000 to 180,000 um2), 1.128 tall to 1
wide. The west margin faces the column-0 tiles' clock, reset, scan and test pins, and at 5 um (runs top-23 to
top-25, die 394.24 um wide) its rows held registers and buffers with no room to spare: the router left M6 vias
inside the tile outline there, and hold repair could not pad a scan input placed there. The flow computes the die
from the tile's LEF. Every tile corner lies on the grid
that the sites, the rows and the M4 and M5 tracks share (0.432 um across and 2.16 um up from the die origin), so
that the tile pins stand on the top's tracks. The tile pitch is the largest multiple of that grid that keeps the
channels within 10 um: 98.496 x 86.400 um, which leaves channels of 9.936 um between columns and 8.100 um between
rows.

The eight SRAMs stand in the middle of the strip. Bank 0 word k (MY, pins east) and bank 1 word k (R0, pins
west) face each other across a 15 um gap that holds the bank multiplexer for word k. The two ID SRAMs stack in one
column east of the pairs. The command queue, ray intake, dispatcher and reset synchroniser lie west of the SRAMs,
the hit merge and output queue east of them, and the APB block near the south edge. The top routes over the tiles
on M7 only.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``clk`` at the south-west corner, then ``rst_n``, ``cmd_*`` and ``ray_*`` at the south end.
   * - north
     - M5
     - ``fill_*``, centred over the channel between tile columns 1 and 2.
   * - east
     - M4
     - ``hit_*`` at the south end.
   * - south
     - M5
     - ``scan_en``, ``test_mode`` and ``scan_in`` west of the SRAMs; ``scan_out``, ``pclk``, ``presetn`` and
       ``apb_*`` east of them.

Top size
~~~~~~~~

The top's own logic is 18,650 cells and 6,698 flops after synthesis in run top-23 (commit ``25528ff``), against
the plan's 14,000 cells and 5,600 flops. The counts are taken from the synthesized netlist of the top in that run
(``results/1_2_yosys.v``), and their totals match its synthesis report (``reports/synth_stat.txt``, 18,674 cells
with the 16 tiles and 8 SRAMs). Flops are counted by instance-name prefix. Each logic cell is counted with the unit
whose registers, clock-gate enables or SRAM inputs it feeds through the fewest cells, each flop's output inverter
with its flop, and a cell that feeds only tile pins or output ports with the register that drives it. The
difference lies in the registers outside the broadcast columns (3,312 flops against about 2,200), where the fill
path, the APB counters with their held and snapshot copies and the eight 138-bit results of the hit merge and queue
take the most, and in the 4,520 inverters that the kit's flops need because they have an inverted output only.

.. list-table:: The top's own size by unit (run top-23)
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Flops
   * - Broadcast launch registers of the four columns, with the triangle and ray select in front of them
       (one ``near_valid`` for all four, review finding R28)
     - 5,085
     - 1,693
   * - Broadcast repeater registers of the four columns (one ``far_valid`` for all four)
     - 3,389
     - 1,693
   * - Fill path: pin, repeater and four buffer entries of 139 bits, credits
     - 1,322
     - 849
   * - Triangle buffer: SRAM addresses, enables and write data, read bank
     - 846
     - 1
   * - Hit merge
     - 737
     - 558
   * - Hit queue
     - 1,995
     - 563
   * - Command queue
     - 546
     - 249
   * - Ray intake
     - 637
     - 298
   * - Dispatcher
     - 1,042
     - 118
   * - APB registers, with their synchronisers and the snapshot handshake
     - 2,961
     - 670
   * - Clock gates
     - 32
     - 0
   * - Other: core reset synchroniser and pipeline register (6 cells, 3 flops), three flops without a source name on
       the leaf-start logic of the command queue and dispatcher (26 cells, 3 flops), tie cells and the 24
       ``scan_out`` buffers of the top's own chains (26 cells)
     - 58
     - 6
   * - Total
     - 18,650
     - 6,698
   * - Plan
     - 14,000
     - 5,600

Power
~~~~~

The tile grid has M1 and M2 rails, M5 strap pairs on every second slice-column boundary and M6 strap pairs every
20 rows, which are the tile's supply pins. The top has M5 and M6 straps over the strip, M7 straps over the whole die
as its supply pins, joined to the tiles' M6 pins and to the SRAMs' M4 stripes through M5 in macro grids. The 3%
static drop per rail is shared as 1.0% inside the tile and 2.0% at the top.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Core clock
     - 941 ps at SS, setup uncertainty 28 ps, hold 8 ps, derates of 5% early and late, 10% on the SRAMs.
   * - Logic per cycle
     - 941 - 28 - about 80 for clock-to-output and setup leaves 833 ps. Less skew and the clock-path derate
       and 5% data derate, that is about 745 ps inside a tile and 680 ps on port and boundary paths.
   * - Top ports (func)
     - rays and commands 376 ps, fill 470 ps, hit return 423 ps, APB 2.5 ns on ``pclk``, counted from the mean
       clock arrival at the registers.
   * - Clock insertion
     - 595 ps from the corner pin: 380 ps to each tile clock pin, 170 ps inside the tile, 45 ps of margin.
   * - Skew
     - 100 ps over every register of the flat design.

The tile's port budgets are the project's own, derived from the top floorplan and counted from the mean clock
arrival at the tile's registers. A path that crosses the tile boundary has 913 ps (the period less the setup
uncertainty).

.. list-table:: Tile port budgets (func; shift scales them to 10 ns)
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Delay outside
     - Derivation
   * - ``bcast_*`` in
     - 450 ps
     - Launched in the channel just south of the tile: clock-to-output 80 to 120 ps, up to 15 um of wire with one
       buffer (about 40 ps) and up to 100 ps of skew, about 260 ps, leaving 190 ps of margin at the top. Inside,
       the pin goes straight into an input register.
   * - ``result_in_*``, ``result_out_ready`` in
     - 450 ps
     - From the neighbour's hop register across 2 um of its edge and the 10 um channel.
   * - ``result_out_*``, ``result_in_ready`` out
     - 520 ps
     - To the neighbour's hop register. 450 + 520 = 970 ps covers 913 ps plus the channel wire and the skew between
       neighbouring tiles.
   * - ``rst_n``, ``tile_index`` in
     - 450 ps
     - ``rst_n`` leaves the column's reset register, placed between the strip and the column's tiles, and travels
       up to about 200 um, about 200 ps buffered.

Clock
-----

``clk`` enters at the south-west corner. A scripted trunk of placed buffers runs from the pin to the centre of the
array, and an H-tree in the channels and on M7 reaches the sixteen tile clock pins at the middle of each tile's
west edge, about 750 um of clock wire from the pin. The trunk and H-tree use BUFx16f repeaters about every 200 um,
the flow's clock-wire RC is set to M6 and M7, and the global router keeps every clock net on those two layers.
The clock tree builder works below the trunk taps and inside each tile. In the tile it uses BUFx12f above the
leaves and BUFx6f as leaf buffers, each of which drives about eight gate copies (15 to 22 fF). Left to choose, it
put BUFx24 at every level, whose internal energy per edge is four times a BUFx6f's at the same delay into these
loads. Every clock gate is split into copies
for clusters of at most 32 registers within 40 um (half-perimeter) in the tile and 20 um at the top, whose
registers are sparser (at 40 um, in run top-26d, one copy drove two registers 38 um apart, the far one at
109.8 ps of clock slew at TT against the 60 ps limit), so that gated and free-running registers sit at one depth of
the tree. Tree nets above the register leaf nets run at double spacing and minimum width at both levels, because
double-width wires break the kit's rectangles-only rule at minimum-width vias (review finding R19).

The trunk has two branches. A lead of buffers runs from the pin north in the west margin and east in the channel
below the array to a fork buffer in the channel between tile columns 0 and 1. From the fork one buffer half way
drives the H-tree root, and the root, the column-pair nodes and the row-pair nodes reach the tile pins. The other
branch is a tree of the same buffers over the strip: a root over the strip's middle, two column-pair nodes and
one node under each tile column, which feeds a node in the lower and in the upper half of the strip. The tile
pins hang on the row-pair nodes, six buffers from the pin. The top's registers hang on regional taps one buffer
deeper: under each row-pair node (the channels between rows 0 and 1 and between rows 2 and 3), under a second
buffer at each column-pair node (the channel between rows 1 and 2), and under the eight strip nodes. Every
register goes to its nearest tap, with one tap for free-running registers and one for the clock gates at each
point, and the tree builder builds the local tree below each tap. Both branches have the same number of BUFx16f
stages with 50 to 150 um of wire between them, so the top's registers and the tiles' see trees of the same kind,
whose delay scales alike from SS to FF.

After the tree, each group of registers behind one last clock stage, and each tile with its own insertion delay
from its Liberty view, is trimmed with delay buffers to a common arrival at SS: first each tap by what nine in
ten of its groups lack, then each group. A tile pin is delayed only within its 380 ps budget. The repair hook
reports the group means and the skew at SS and FF. The SRAMs are clocked 60 ps ahead of the registers, for
their 50 ps hold and their read path (``ELDA_SRAM_ADVANCE``). Each SRAM hangs below its own clock gate, which
stands beside the macro's clock pin on a gate tap of the strip, and the trim aims that gate's group 60 ps early.
The chip enable must then reach the gate's latch before the gate's clock edge, which comes the advance plus the
gate's own delay ahead of the registers' clock. It is decoded from the dispatcher's read registers and the head of
the fill path's write buffer through a few cells in the strip. At the earlier 40 ps, the routed database of run
top-26d with the corrected swap step (read by a timing session of its own) gave -3.8 ps of setup at SS on the
read path (bank 0 to ``g_column[3].u_bcast.near_data[62]``), +44.4 ps on the write and address paths into the
SRAMs, +15.6 ps of hold at the SRAM inputs at FF and +175.9 ps of hold from the SRAMs at FF; 20 ps more advance
moves 20 ps from the write paths' setup to the read path's and adds 20 ps to the inputs' hold. (In run top-23,
with the earlier outline, the write paths had only about 10 ps at 40 ps.) Registers that the tree builder leaves on a net that also feeds tree cells get
leaf buffers of their own, in clusters of at most 16 registers within 30 um.

Power at the workload
---------------------

Release 1.0 takes 239.9 mW at TT on the workload of the top-level bench (run top-29): the sign-off's macro power
of 221.8 mW for the sixteen tiles and the eight SRAMs (the SRAMs 23.9 mW by their model, each tile 11.74 mW in
its own sign-off) and 18.1 mW in the top's own cells. Release 1.1 must take at most 216 mW with every
other target held. The largest parts and what is done about them (``runs/15-power-breakdown.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Part
     - Release 1.0
     - Change
   * - SRAM clock pins
     - 22.9 mW
     - The model takes its clock-pin energy on every edge, enabled or not. Each SRAM has its own clock gate,
       opened by its chip enable, and is clocked only in the cycles that read or write it (15% of the
       workload's cycles for bank 0, none for bank 1).
   * - Tile clock tree buffers
     - 16 x 1.26 mW
     - BUFx12f above the leaves and BUFx6f leaves instead of BUFx24 at every level, at the same insertion delay.
   * - Tile input registers
     - 16 x 0.39 mW
     - A ray load goes up its own tile's column alone, so a tile captures 157 triangle beats and 120 ray loads
       in the workload instead of 637 beats.
   * - Multiply-add units and reciprocal
     - 16 x 8.4 mW
     - None. Both units issue in every cycle of a test, so no stage can be gated.

Leakage is 0.3% of the tile's power at TT (0.312 mW per tile at SS, 100 C), so threshold-voltage swaps are
left to timing repair.

Measured on release 1.1's first whole top (run top-33, not signed off: its sign-off failed on routing and
clock slew, ``runs/19-release-1.1-swap-step-and-build-time.rst``): 204.76 mW at TT on the workload, of which
the sign-off's macro power is 189.99 mW (the tiles at 11.07 mW each in their own sign-off, and 12.81 mW for the
SRAMs, whose instance rows give 2.81 mW) and the top's own cells 14.77 mW.

Test
----

The flops are replaced by scan flops after the floorplan, and chains are stitched by location after global
placement, with at most 300 flops each (280 planned, so that later fixes fit). A chain never mixes ``clk`` and
``pclk``. Each tile's chains run to tile ports and on to top ports, so the top has one ``scan_in`` and one
``scan_out`` bit for every chain of every level. The counts follow the synthesised flops at 280 a chain: the
tile's 4,464 flops take 16 chains of at most 279 (``TILE_SCAN_CHAINS``), and the top's own 6,698 flops take 24
(``TOP_SCAN_CHAINS``), so the top has 16 x 16 + 24 = 280 scan ports in each direction. Clock gates are ICG cells behind ``elda_clock_gate``, opened by
``test_mode``. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` = 1 and ``test_mode`` = 1.

RTL freeze
----------

The RTL is frozen at commit ``8c801eb``. Its RTL is that of commit ``c430a6e``, and every later change to
``rtl/`` needs a reason from a report, a review finding or a failing test. Since the freeze, the column reset
registers and the per-column valid registers of the broadcast were added (review findings R23 and R28), and for
release 1.1 the SRAMs' clock gates and the ray loads per column (section Power at the workload, findings R34 and
R35).
The outlines are those derived above at 58% on the routed cells of the frozen RTL: the tile is 88.560 x 78.30 um
(core 88.128 x 77.76 um) and the die 399.24 x 450.20 um. The first outline (88.560 x 75.60 um, die 394.24 x
439.40 um) gave 60.2% in the routed tile of run tile-10 and was replaced.
