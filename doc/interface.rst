Interface
=========

Elda-RTU is driven by the traversal unit over three valid/ready ports (leaf commands, rays and triangle fill),
returns one result per ray and leaf on a fourth, and has an APB port for control and counters. This page gives
everything that you can see at the ports and registers. The arithmetic and the timing of the inside are in the
plan (:doc:`plan`).

Handshake
---------

On every valid/ready port a transfer happens at a rising edge of ``clk`` where valid and ready are both 1. The
source holds valid and its data steady until the transfer. Ready may fall without a transfer, for example for one
cycle after a cycle in which valid was low. Every output leaves a register at its pin, and every input goes
straight into a register at its pin, with two exceptions. ``hit_ready`` also opens the clock gate of the output
register, because that register must hold its result in the same cycle in which ``hit_ready`` is low. The APB
inputs are decoded in the access phase, as APB3 without wait states requires.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0625 GHz (941 ps). Enters at the south-west corner.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk`` at the pin.
   * - ``pclk``
     - in
     - 1
     - APB clock, up to 200 MHz, asynchronous to ``clk``. It may stop between APB accesses, outside the resets.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk`` at the pin.
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - Leaf command handshake.
   * - ``cmd_data``
     - in
     - 22
     - [8:0] first slot, [17:9] triangle count minus one, [21:18] ray count minus one.
   * - ``ray_valid``, ``ray_ready``
     - in, out
     - 1
     - Ray handshake.
   * - ``ray_id``
     - in
     - 9
     - Ray ID, returned with the ray's result.
   * - ``ray_data``
     - in
     - 256
     - {tmax, tmin, dz, dy, dx, oz, oy, ox}, each binary32, ox in bits 31:0.
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - Triangle fill handshake.
   * - ``fill_addr``
     - in
     - 11
     - [10:2] slot, [1:0] word.
   * - ``fill_data``
     - in
     - 128
     - Words 0 to 2: matrix row 0 to 2 as {m3, m2, m1, m0}, m0 in bits 31:0. Word 3: triangle ID in bits
       31:0, bits 127:32 ignored.
   * - ``hit_valid``, ``hit_ready``
     - out, in
     - 1
     - Result handshake.
   * - ``hit_ray_id``
     - out
     - 9
     - Ray ID of the result.
   * - ``hit_found``
     - out
     - 1
     - 1 when the ray hit a triangle of the leaf.
   * - ``hit_tri_id``, ``hit_t``, ``hit_u``, ``hit_v``
     - out
     - 32 each
     - Triangle ID, distance and barycentrics of the nearest hit. With ``hit_found`` = 0 they are 0, the ray's
       tmax as sent, 0 and 0.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control, on ``pclk``.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored.
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - Write and read data.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - Always ready outside reset; error on an unmapped address.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode. Both 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 280
     - One bit for every scan chain of every level. The chains are inserted in the layout; in the RTL
       ``scan_out`` is 0.

Leaves
------

A leaf command names a range of triangle slots and a number of rays. Every encoding is legal. Slot k of a leaf is
(first slot + k) mod 512, so a range may wrap from 511 to 0. After a command is accepted, the next ray count rays
on the ray port belong to it, in order: ray k of the leaf is tested by tile k. Rays sent before their command wait
with ``ray_ready`` low. Commands queue (eight in all, so with CTRL.enable 0 the ninth waits with ``cmd_ready``
low), and a leaf's rays can be taken while earlier leaves are still being tested.

Each ray of the leaf is tested against every triangle of the leaf, and the leaf returns one result per ray. The
result is the nearest candidate hit. A triangle is a candidate when u >= 0, v >= 0, u + v <= 1 and
tmin < t < tmax, with the arithmetic of the plan. On equal t the lower triangle ID wins (unsigned compare), so the
result does not depend on the order of the triangles. Two triangles of one leaf with equal t and equal ID give
the earlier one's u and v. Any comparison with a NaN is false, so a NaN never hits.

Results come back in any order, across leaves too, and each carries its ray ID. The order is free after a reset
as well: which tile's result leaves first once ``rst_n`` has risen is not specified, and every result is still the
nearest hit of its ray. You must not reuse a ray ID while a result for it is outstanding if you need to tell the
results apart.

A triangle is read in an issue slot, one every 11 cycles, so a leaf of n triangles holds the broadcast for 11n
cycles. The block starts 16 tests per issue slot with a full leaf, 1.45 tests per cycle. A leaf waits before its
first triangle until all its rays are loaded, the previous leaf's last triangle has been read, CTRL.enable is 1,
its fill beats are written (next section), and every tile that it uses has room for a result.

Triangle fill
-------------

A fill beat writes one word of one slot of the 512-slot triangle buffer. A triangle is complete when all four of
its words have been written. Writes reach the buffer in acceptance order. ``fill_ready`` is driven by a credit
count of four beats, so at most four accepted beats are waiting to be written. ``fill_ready`` is low for at most
8 cycles at a time while a beat is offered, outside a core reset. The cycle in which a written beat returns its
credit, and so the cycle in which ``fill_ready`` rises again, is free: a source must follow ``fill_ready`` and
must not count cycles.

.. list-table:: Fill against reads
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Beat accepted in the same cycle as a command, or earlier
     - The command's leaf reads the new word.
   * - Beat accepted after a command, to a slot that the command's leaf reads (refill of a slot in use)
     - The leaf reads the old or the new word. This is decided for each word on its own, so a triangle can be
       read as a mix of old and new words. Every word read is exactly one of the two.
   * - Beat to a slot that no accepted leaf reads
     - No effect on results until a later command reads it.
   * - Two beats to the same word
     - The later one stays.

Hit return
----------

``hit_valid`` rises when a result is ready at the east port. Results are held in the block while ``hit_ready`` is
low, and no result is dropped. Hold ``hit_ready`` low for as long as you like: the block stops starting leaves
whose tiles have no room for another result, and continues when you accept results again.

APB registers
-------------

The APB port is an APB3 slave without wait states. Registers are 32 bits wide. Offsets not listed give
``apb_pslverr`` = 1 in the access phase, read as 0 and have no effect. A write to a read-only register is ignored
without an error. Bits not listed read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x454C4441
     - Identity.
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] enable. With 0, no new leaf starts; commands, rays and fill are still accepted while there is room,
       and leaves already started finish. A write reaches the core within 3 ``clk`` cycles of its completion.
   * - 0x008
     - STATUS
     - RO
     - see fields
     - [0] idle, [1] snapshot busy, [2] core in reset. Idle and core in reset pass through two-flop
       synchronisers, so they lag the core by up to three ``pclk`` cycles.
   * - 0x00C
     - SNAPSHOT
     - WO
     - \-
     - Writing with bit 0 = 1 requests a snapshot of the counters and levels. A request while busy is
       ignored. Busy returns to 0 within 5 ``pclk`` cycles of the write, or of the end of a core reset. Reads 0.
   * - 0x010, 0x014
     - TESTS_LO, TESTS_HI
     - RO
     - 0
     - Snapshot of the 64-bit count of tests (the leaf's ray count is added at each triangle read).
   * - 0x018, 0x01C
     - HITS_LO, HITS_HI
     - RO
     - 0
     - Snapshot of the 64-bit count of results transferred with ``hit_found`` = 1.
   * - 0x020, 0x024
     - LEAVES_LO, LEAVES_HI
     - RO
     - 0
     - Snapshot of the 64-bit count of leaves started (first triangle read).
   * - 0x028
     - LEVELS
     - RO
     - 0
     - Snapshot of [3:0] command queue entries, [10:8] hit queue entries, [18:16] fill buffer entries. A
       command takes an entry one cycle after it is accepted and frees it one cycle before its leaf's first
       triangle read, so [3:0] + LEAVES can be up to two less than the commands accepted.

The counters count in the core clock domain, wrap at 2^64, and are cleared only by the core reset. To read them,
write SNAPSHOT and poll STATUS until busy is 0, then read the snapshot registers. The snapshot registers then hold
one consistent copy of all three counters and the levels, taken in one core clock cycle. Idle means that no
command is queued, no ray waits, no leaf is being read, no result is outstanding in any tile, the hit queue is
empty and the fill buffer is empty.

.. list-table:: APB requests that meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SNAPSHOT written while busy
     - Ignored; the running snapshot completes.
   * - Any access while the core is in reset
     - Served normally. STATUS shows core in reset; a snapshot requested then completes after the core reset
       ends, with counters of 0 or more.
   * - CTRL.enable cleared while a leaf is being read
     - The leaf completes; the next one waits.
   * - Snapshot in progress when ``rst_n`` falls
     - Completes, with the counters from before the reset or from after it.

Resets
------

Each reset may be asserted alone, while the other domain runs. Hold ``rst_n`` low for at least 16 ``clk``
cycles, and ``presetn`` low for at least 8 ``pclk`` cycles, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - From at most 4 ``clk`` cycles after ``rst_n`` falls until at least 3 ``clk`` cycles after it rises,
       ``cmd_ready``, ``ray_ready``, ``fill_ready`` and ``hit_valid`` are 0. A command or ray accepted in the
       first 4 cycles after ``rst_n`` falls is lost. A fill beat accepted in those cycles, or one of the last four
       accepted before them, may or may not be written (beats are written in acceptance order), so write those
       words again after the reset. A result transferred in those cycles is its ray's correct result. Every
       command, ray and leaf in flight, and every result not yet transferred, is dropped. The triangle buffer keeps
       its contents. The counters restart at 0. APB keeps working.
   * - ``presetn`` alone
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from at most 3 ``pclk`` cycles after
       ``presetn`` falls until 2 to 4 ``pclk`` cycles after it rises. CTRL returns to 0x1 and the snapshot
       registers to 0, and a snapshot in progress is abandoned (STATUS busy 0). The core keeps running.
   * - both
     - Both of the above. The order of release is free.

A source that holds valid across the end of a reset has its transfer accepted once ready rises.
