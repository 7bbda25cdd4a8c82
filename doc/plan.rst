Newquay-BIN specification
=========================

Newquay-BIN is the two-level macro-tile binner of a mobile tile-based GPU.
It takes screen-space triangles on a 256-bit valid/ready stream, finds the
128x128-pixel macro-tiles and the 16x16-pixel tiles inside them that each
triangle can touch, and appends one entry (primitive ID, 64-bit tile mask)
for each touched macro-tile to that macro-tile's list in memory. Lists are
written as 64-byte blocks over a 512-bit AXI4 write master. Software
controls frames over an AXI4-Lite slave on a clock of half the core rate.

The block is built on ASAP7 with the metal stack cut to M7, at 1.45 GHz,
with 26 SRAM macros. Ports and registers are in the interface
specification (Newquay-BIN interface, sections Ports and Registers).

Screen and tiles
----------------

The screen is at most 4096 x 2048 pixels, which is 32 x 16 macro-tiles.

* A macro-tile is addressed by ``(mx, my)``, ``mx`` in 0..31 and ``my`` in
  0..15. Its index is ``m = 32*my + mx``.
* A tile inside a macro-tile is addressed by column ``i`` and row ``j``,
  both 0..7. Its bit in the tile mask is ``8*j + i``.
* Pixel ``(P, Q)`` lies in macro-tile ``(P >> 7, Q >> 7)`` and in tile
  ``((P >> 4) & 7, (Q >> 4) & 7)``.
* Each frame has its own screen size, ``WIDTH`` and ``HEIGHT`` in pixels.
  The frame covers ``MTW = min(32, (WIDTH + 127) >> 7)`` columns and
  ``MTH = min(16, (HEIGHT + 127) >> 7)`` rows of macro-tiles. Macro-tiles
  outside that range never receive entries. Tiles that lie beyond the
  screen inside a partly covered macro-tile can be set in a mask, and the
  consumer ignores them.

Formats
-------

Primitive
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - 31:0
     - ``prim_id``
     - copied into every entry
   * - 55:32
     - ``x0``
     - signed 16.8 fixed point, pixels
   * - 79:56
     - ``y0``
     -
   * - 103:80
     - ``x1``
     -
   * - 127:104
     - ``y1``
     -
   * - 151:128
     - ``x2``
     -
   * - 175:152
     - ``y2``
     -
   * - 176
     - ``eof``
     - end-of-frame token; every other field is ignored
   * - 255:177
     - reserved
     - ignored

The accepted coordinate range is -8192.0 <= x, y < 8192.0 pixels, which is
a raw value in ``[-2**21, 2**21)``. A primitive with any coordinate outside
that range is discarded and counted in ``PRIMS_DISCARDED``. A primitive
whose signed area is zero is also discarded and counted there.

Entry
~~~~~

An entry is 96 bits: ``prim_id`` in bits 31:0 and the tile mask in bits
95:32. Entries of one macro-tile are kept in the order in which their
primitives arrived on the stream. The primitive ID plays no part in that
order.

List block
~~~~~~~~~~

A list block is 512 bits, one AXI beat, written at
``LIST_BASE + 64*index``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 96k+95 : 96k (k = 0..4)
     - entry k, valid for k < ``count``
   * - 507:480
     - ``next``: index of the next block of the list; in a last block, the
       block's own index
   * - 510:508
     - ``count``: number of valid entries, 0 to 5
   * - 511
     - ``last``: set in the last block of a list

Entry slots at or above ``count`` are written as zero. A block that is not
the last has ``count = 5``. The last block has ``count`` 0 to 5. A count of
0 occurs when a block filled with the list's last entry: the full block
already links to the next index, so that block is written empty at the end
of the frame.

Tail line
~~~~~~~~~

The tail line is the block that a macro-tile is filling. It has the list
block's format, with its own index in ``next`` until it is written. A tail
line is held in the tail cache or in a bank's merge register, never in
memory, until it is full or the frame ends.

Head table
~~~~~~~~~~

The head table has 512 words of 32 bits (2 KiB), written at the end of a
frame as 32 blocks, block ``k`` at ``HEAD_BASE + 64*k``. Block ``k`` holds
the words of macro-tiles ``16k`` to ``16k + 15``, word ``w`` in bits
``32w+31 : 32w``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 27:0
     - index of the first block of the list
   * - 30:28
     - zero
   * - 31
     - valid: the macro-tile has a list in this frame

A macro-tile without a list has a word of zero.

Queue tag
~~~~~~~~~

Each entry of the block queue carries a 29-bit tag beside its 512 bits of
data: bit 28 is the kind (0 list block, 1 head block) and bits 27:0 the
index (block index, or head block number 0 to 31). The tags are held in
flops, because the block fills both queue macros.

Tile test
---------

Each of the three edges gives a 64-bit mask. The three masks are ANDed.
A tile owns the half-open square [16I, 16I+16) x [16J, 16J+16) of pixels,
and a triangle touches the tile when the closed triangle and that square
share a point. The tests are conservative: a tile that the triangle
touches is never left out of the mask. A tile near an edge that the
triangle misses can be set.

Edge setup
~~~~~~~~~~

Raw coordinates are in units of 1/256 pixel. Edge ``e`` runs from vertex
``a`` to vertex ``b``, with (e, a, b) = (0, 1, 2), (1, 2, 0), (2, 0, 1).

::

   A_e = y_a - y_b                       23-bit signed
   B_e = x_b - x_a                       23-bit signed
   C_e = -(A_e * x_a + B_e * y_a)        45-bit signed
   D   = A_0 * x_0 + B_0 * y_0 + C_0     46-bit signed, twice the area

If ``D = 0`` the primitive is discarded. If ``D < 0``, ``A``, ``B`` and
``C`` of all three edges are negated, so that the inside of every edge is
where its edge function is not negative.

The edge function at integer pixel ``(P, Q)`` is

::

   E_e(256 P, 256 Q) = 256 * (A_e P + B_e Q) + C_e

and, because ``A_e P + B_e Q`` is an integer, ``E_e >= 0`` exactly when

::

   F_e(P, Q) = A_e P + B_e Q + (C_e >>> 8) >= 0

where ``>>>`` is an arithmetic shift (floor division by a power of two).
Every test below works on ``F``.

Bounding box
~~~~~~~~~~~~

``xmin``, ``xmax``, ``ymin`` and ``ymax`` are the raw minimum and maximum
of the three vertices. The macro-tile range is

::

   mx_lo = max(0, xmin >>> 15)       mx_hi = min(MTW - 1, xmax >>> 15)
   my_lo = max(0, ymin >>> 15)       my_hi = min(MTH - 1, ymax >>> 15)

A primitive with ``mx_lo > mx_hi`` or ``my_lo > my_hi`` is off the screen
and makes no entry. It is not counted as discarded.

First level: macro-tiles
~~~~~~~~~~~~~~~~~~~~~~~~

For each macro-tile in the range, the edge value at its origin is exact
(38-bit signed):

::

   M_e = A_e * (128 mx) + B_e * (128 my) + (C_e >>> 8)

The macro-tile passes edge ``e`` when the edge function at its corner
furthest inside the edge is not negative:

::

   M_e + 128 * max(A_e, 0) + 128 * max(B_e, 0) >= 0

A macro-tile that fails any edge makes no entry.

Second level: tiles
~~~~~~~~~~~~~~~~~~~

Each edge is brought to a reduced precision. The shift ``s_e`` is the
smallest value in 0..11 for which both ``A_e >>> s_e`` and
``B_e >>> s_e`` lie in [-2048, 2047].

::

   A'_e = A_e >>> s_e                            12-bit signed
   B'_e = B_e >>> s_e                            12-bit signed
   cx_e = 16 if A_e >= 0 else 0                  trivial-reject corner
   cy_e = 16 if B_e >= 0 else 0
   X_e[i] = A'_e * (16 i + cx_e),  i = 0..7      20-bit signed
   Y_e[j] = B'_e * (16 j + cy_e),  j = 0..7      20-bit signed

For each macro-tile that passes the first level, the reduced edge value is

::

   R_e = min((M_e >>> s_e) + (256 if s_e > 0 else 0), 2**20 - 1)

which is 21-bit signed. A macro-tile that passes the first level has
``M_e >= -128 * (max(A_e, 0) + max(B_e, 0))``, so ``R_e`` is never below
``-2**19`` and needs no lower bound. Tile ``(i, j)`` passes edge ``e``
when

::

   R_e + Y_e[j] + X_e[i] >= 0

evaluated without overflow (22 bits suffice). The mask of the macro-tile has bit
``8j + i`` set when the tile passes all three edges. A macro-tile whose
mask is zero makes no entry.

Why the reduced test never drops a touched tile: write
``A_e = 2**s A'_e + a`` with ``0 <= a < 2**s``, and likewise ``b`` for
``B_e``. For the corner offsets ``u = 16i + cx`` and ``v = 16j + cy``,
both in 0..128,

::

   F_e = 2**s (A'_e u + B'_e v) + M_e + a u + b v
      <= 2**s (A'_e u + B'_e v) + M_e + (2**s - 1) * 256

so ``F_e >= 0`` implies ``A'_e u + B'_e v + (M_e >>> s) + 256 >= 0`` when
``s > 0``, and the test is exact when ``s = 0``. Saturation does not change
a result, because ``|A'_e u + B'_e v|`` is at most ``2**19``. The extra
margin is at most 256 reduced units, about a quarter pixel, since
``max(|A'|, |B'|) >= 1024`` whenever ``s > 0``.

The walker's first level is exact and the second level is a superset of
the exact tile test, so the AND of both never rejects a tile that an exact
test accepts. The exact tile test accepts every tile that the closed
triangle touches. The bounding box takes ``xmin >>> 15``, so a triangle
whose left edge lies exactly on a macro-tile boundary gives no entry to
the macro-tile on its left. That is consistent with the half-open squares,
because the triangle covers no point that macro-tile owns.

Pipeline and throughput
-----------------------

Every stage is a valid/ready stage, and no stall travels across the block
as one net. With ``LANES`` lanes, the block accepts one primitive a cycle
and writes ``LANES`` macro-tile entries a cycle, when each primitive
touches at most ``LANES`` macro-tiles inside one window and the entries of
a cycle fall in different banks.

Two things lower that rate, and the throughput claim leaves them out:

* A bank that moves to another line must evict its merge register, which
  costs cycles when lines change often in the same banks. The workload
  keeps 32 primitives on each footprint, as geometry does. Each move to
  another line of the same banks costs about one cycle at ``LANES`` = 2 in
  the streams of section Line changes and empty primitives.
* The walker spends one cycle on each window of the clamped bounding box,
  so a primitive with a vertex far off the screen can take more than one
  cycle although its covered macro-tiles lie in one window.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``nqb_prim_in``
     - input register and skid buffer; passes primitives to setup only
       between a frame start and the end-of-frame token
   * - ``nqb_edge_setup``
     - range check, edge equations, orientation, bounding box, shifts and
       tile terms, pipelined
   * - ``nqb_mt_walk``
     - visits the bounding box in windows, makes the first-level test and
       issues up to ``LANES`` macro-tiles a cycle with ``R_e``
   * - ``nqb_lane``
     - second-level test of one macro-tile a cycle, 192 comparisons
   * - ``nqb_xbar``
     - routes each lane's entry to its bank, in primitive order
   * - ``nqb_merge_bank``
     - appends entries to tail lines, one entry a cycle, and sweeps its
       tails at the end of a frame
   * - ``nqb_block_alloc``
     - hands out block indices up to ``LIST_LIMIT``
   * - ``nqb_block_queue``
     - row flush buses, 64-block queue with bypass, tags in flops
   * - ``nqb_axi_wr``
     - AXI4 write master, output register slices, outstanding writes,
       error capture
   * - ``nqb_frame_ctrl``
     - frame start, drain, head table, completion, overflow
   * - ``nqb_reg_axil``
     - AXI4-Lite slave, registers and interrupt on ``reg_clk``

Size
~~~~

The block was planned at about 80,000 cells, with the lane count chosen to
come nearest that figure. Synthesis of the whole design at the full clock
(LVT and SLVT at the slow corner, before scan and layout) gives:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flops
     - area with macros (um2)
   * - 2
     - 120,711
     - 27,424
     - 45,413
   * - 3
     - 127,249
     - 28,245
     - 46,386
   * - 4
     - 136,428
     - 29,066
     - 47,546
   * - 5
     - 149,578
     - 29,887
     - 48,994

``LANES`` is 2, the value nearest the planned size. The table is at
medium effort. The frozen RTL of release 1.0 was synthesized at high
effort with a 10% late derate (runs/s04) to 117,351 cells. Release 2.0
rewrote setup, the walker and the lane for area with every output
unchanged (runs/s12a) and added clock gates to idle registers
(runs/s12b). The flush path was then mended so that full blocks leave a
row fast enough at every lane count (runs/s13), which gives each merge
bank a second source for its write-back data. At the same settings the
block synthesizes to 113,635 cells, and the planned size is corrected to
about 114,000 synthesized cells. Each unit synthesized alone at the full
clock:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2
     - release 2.0
     - planned
   * - ``nqb_lane``
     - 6,701
     - 6,594
     - 13,000
   * - ``nqb_edge_setup``
     - 22,034
     - 17,884
     - 12,000
   * - ``nqb_mt_walk``
     - 12,289
     - 9,810
     - 5,000

The other units are as release 1.1 left them, apart from their clock
gates and the flush mend of the banks and the queue: about 6,100 cells
for each merge bank (5,500 before the mend, at the same settings), 14,400
for the queue, 3,300 for the crossbar and 6,900 for the write master.
Most of the difference
from the plan is in wide registers that the plan did not count.
Each bank keeps a 512-bit merge register and a 540-bit out register, the
queue keeps 64 tags of 29 bits in flops and two 512-bit staging registers,
and the write master keeps 32 outstanding addresses and a register and
skid register on each channel. Setup carries the four halves of its two
vertex products over its stages, and the walker tests eight macro-tiles a
cycle at the exact first level.

Windows and banks
~~~~~~~~~~~~~~~~~

The walker visits the windows of 4 x 2 macro-tiles, aligned so that a
window holds ``mx`` 4w..4w+3 and ``my`` 2v..2v+1, that meet the bounding
box, in raster order. Inside a window it issues the macro-tiles that pass
the first level, up to ``LANES`` in a cycle. A primitive whose passing
macro-tiles lie in one window and number at most ``LANES`` leaves the
walker in one cycle.

Macro-tile ``(mx, my)`` belongs to bank ``{my[0], mx[1:0]}`` and is line
``{my[3:1], mx[4:2]}`` of that bank's tail cache. Every window maps to
eight different banks, so the entries issued in one cycle never meet in a
bank. Banks 0 to 3 form row 0 and banks 4 to 7 row 1.

Merge bank
~~~~~~~~~~

Each bank takes one entry a cycle in two stages. Its tail cache is two
fakeram7_64x256 macros (low and high half of a line), its valid and
closed bits are flops, one for each line, and its heads are one
fakeram7_64x28 macro. These rules were settled by model checking (see the
note Protocol models):

* Stage 1 compares the entry's line with three lines: the line that the
  merge register holds after this cycle, the line leaving the merge
  register in this cycle, and a partial line in the out register that
  waits for write-back. On a match with either of the last two, no SRAM
  read is made, and stage 2 reads the line in place in the out register,
  which keeps its contents after a write-back. A full block in the out
  register is never compared, because its list has moved on to a new tail
  line.
* On a miss, stage 1 reads the line from the SRAM if its valid bit is
  set, and builds an empty line otherwise.
* Stage 2 selects the SRAM data, the merge register or the out register,
  inserts the entry into the slot that the count gives, and registers the
  line. A line that leaves the merge register goes to the out register.
* The out register is loaded when it is empty at the start of the cycle,
  and also in the cycle in which its full block leaves on the flush bus,
  because that grant comes from a flop. Stage 2 stalls when it must load a
  busy out register, and when a full block has no token (see below). While
  it stalls it keeps its line, and stage 1 holds and makes no read. When a
  full block and an eviction both need the out register, the eviction goes
  first.
* When the merge register must be evicted while a full block waits in the
  out register and is not granted in this cycle, the line is written to
  the SRAM straight from the merge register instead (direct write-back),
  and stage 2 goes on as after an eviction. This is done only in the RUN
  phase, for an entry and not the end-of-frame token, once the merge
  register's link has arrived (not in the cycle after a full block took
  its index), and when stage 1 is empty or holds the line of stage 2, so
  that stage 1 makes no SRAM read in that cycle.
* A line that stage 2 reads from the out register can fill while the
  merge register holds another line. The eviction goes first and would
  overwrite the filling line, so in the cycle of the eviction that line is
  parked unchanged in the merge register. The insert follows from there
  once the out register is free again. Without the park, stage 2 reads
  the evicted line as its own (counterexample 6 in the note Protocol
  models).
* A stage-1 read has priority on the SRAM port, and a write-back takes the
  first free cycle. Reads stop when stage 1 is empty or stalled, so the
  write-back cannot wait for ever.
* The bank holds up to two tokens from the allocator, each a promise of
  one block index. A new list takes a token in stage 1 and a full block
  takes one in stage 2 for its link, so a bank can need two in one cycle,
  and stage 2 is served first.
* Stage 1 holds a new list while the bank has no token to spare, which
  means no token, or only the one that a line filling in stage 2 takes in
  the same cycle. Stage 2 holds a full block while the bank has no token.
  Either wait ends when a token arrives or the indices run out. When they
  run out, the new list's entry is dropped, and the full block goes out as
  a last block and closes its list.
* A line's closed bit is set when its full block finds no index. Entries
  of a closed list are dropped in stage 1, and in stage 2 when the list
  closed behind them.
* The end-of-frame token moves the merge register to the out register for
  write-back. The sweep starts once the merge register is empty, and reads
  each valid line only when the out register is empty. It sends empty tails
  as well.

Row buses and block queue
~~~~~~~~~~~~~~~~~~~~~~~~~

Each row of four banks drives one flush bus into a row register at the
east edge. The queue takes a block from a row register, or a head block
when both are empty, and moves it to one of the two staging registers of
the write master or writes it to the 64-block SRAM queue.

* A row's grant is decided a cycle ahead into flops, round robin over the
  banks whose full block stays in the out register, and only when the row
  register is sure to be free in that cycle (empty, or certainly taken by
  the queue). A block is granted no earlier than the cycle after its link
  is written.
* When both row registers hold a block, the row with more blocks waiting
  in its banks goes first, by a registered comparison. Ties alternate.
* When the chosen block goes straight to a staging register, the other
  row's block is written to the SRAM queue in the same cycle, so that both
  rows drain.
* The SRAM queue is read in every cycle without a write while it holds a
  block, so that a block is ready for the staging registers.

Allocation
~~~~~~~~~~

Indices are handed out from 0 up to ``LIST_LIMIT - 1``. Small pools of
prefetched indices can sit beside the banks, but no index may be stranded
in a pool: when the counter is exhausted, a bank that needs an index takes
one from another bank's pool. Overflow is raised only when the counter and
every pool are empty. Pools are refilled only during a frame, and are
emptied at frame start and core reset.

Throughput workload
~~~~~~~~~~~~~~~~~~~

The throughput workload is a stream of at least 14,000 triangles. Each
triangle touches exactly ``LANES`` macro-tiles, all in one window and so in
different banks. 32 triangles are sent on each footprint, and footprints
follow in raster order over the 4096 x 2048 screen, starting again at the
top left when the screen is used up. The AXI slave is always ready and
raises each B response in the cycle after the write's handshakes. The
footprints, as macro-tile offsets from the footprint's origin, are:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - footprint
     - origins
   * - 2
     - (0,0) (1,0)
     - ``mx`` even
   * - 3
     - (0,0) (1,0) (0,1)
     - ``mx`` even, ``my`` even
   * - 4
     - (0,0) (1,0) (0,1) (1,1)
     - ``mx`` even, ``my`` even
   * - 5
     - (0,0) (1,0) (2,0) (0,1) (1,1)
     - ``mx`` a multiple of 4, ``my`` even

Both rates are measured over a steady window of at least 8,192 cycles
that leaves out the first and last 1,024 cycles of the stream and the
end-of-frame sweep. The primitive rate must reach 950 a thousand cycles,
and the entry rate 950 a thousand cycles for each lane.

At most 32 writes are outstanding, and the write master counts each one
from the cycle before its AW until the cycle after its B. A response
latency of ``L`` core cycles, from the write's AW and W handshakes to its
B response, therefore caps the write rate at about 32 / (``L`` + 4)
blocks a cycle. Five entries fill a block, so the workload writes about
0.4 blocks a cycle at ``LANES`` = 2 and 0.95 at ``LANES`` = 5, and its
rates hold while ``L`` is within about 80 and 29 cycles (runs/s14).

Line changes and empty primitives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The streams below use workload footprints for ``LANES`` whose origins stay
in the banks of macro-tile (0,0) and step through the 64 lines of those
banks in order, moving on after a fixed number of footprints and starting
again after the last line. Rates are measured over a steady window as for
the workload, with every primitive counted, and at ``LANES`` = 2 must
reach the bound.

A primitive that covers no macro-tile takes one cycle at the input and in
setup. Setup drops it there when it is discarded or off the screen. When
its box meets the screen but no macro-tile passes the first level, the
walker spends one cycle on each window of the box and issues no group, so
the primitive takes no lane, crossbar or bank cycle. A stream of such
primitives flows at one a cycle. Mixed into a stream whose banks stall,
they fill cycles that the banks would leave idle. The empty primitive of
the last stream is a triangle beyond the top-left corner whose box meets
macro-tile (0,0) and which no macro-tile passes.

.. list-table::
   :header-rows: 1

   * - stream
     - bound (primitives a thousand cycles)
     - measured, testbench run ``line_change``
   * - new line every 5 footprints
     - 620
     - 833.3
   * - new line every 10 footprints
     - 760
     - 909.1
   * - new line every 10 footprints, an empty primitive after every two
     - 990
     - 1,000.0
   * - new line every 5 footprints, one empty primitive before the first,
       second, third, fourth or fifth footprint of each line (five
       streams)
     - 990
     - 1,000.0 in each

At ``LANES`` = 2 the testbench also fails a stream in which a move to
another line costs 1.5 cycles or more; the first two streams cost 1.00.

Frames
------

* Software writes ``LIST_BASE``, ``LIST_LIMIT``, ``HEAD_BASE`` and
  ``SCREEN``, then ``START``. The register side copies these values into
  a command when ``START`` is accepted, and the core copies the command
  into its own flops at frame start. A register write after ``START``
  applies to the next frame.
* Frame start clears every tail valid flop and merge register, restarts
  the block count at index 0 and clears the frame's counters.
* Primitives are taken from the stream only between frame start and the
  end-of-frame token. Primitives that arrive after the token, or before
  ``START``, wait on the stream and belong to the next frame. They do not
  keep the core busy.
* The first entry of a macro-tile in a frame allocates its first block and
  sets its head. Each entry is inserted into the macro-tile's tail line.
  When a tail line is full, a new index is allocated, written into the full
  block's ``next`` field, and the full block is written to memory. The new
  tail line is empty and has the new index.
* The end-of-frame token passes behind the last entries through every
  bank. Each bank then writes every valid tail line as a last block, an
  empty one too. The 32 head table blocks follow. ``DONE`` and its
  interrupt are raised when the B response of every write of the frame
  has returned.
* Block indices are handed out from 0 up, each at most once in a frame.
  The order in which indices go to macro-tiles, and the order of the block
  writes, depend on timing and are free. Every block is written exactly
  once.

Overflow
~~~~~~~~

The region holds ``LIST_LIMIT`` blocks. Overflow happens only when every
one of the ``LIST_LIMIT`` indices of the frame has been handed out and one
more is needed.

* When a tail line fills and no index is left, the full block is written
  with ``last`` set, and the macro-tile's list is closed.
* When the first entry of a macro-tile finds no index, the macro-tile gets
  no list and its head word stays zero.
* Every later entry for a closed or missing list is dropped and counted in
  ``ENTRIES_DROPPED``.
* ``OVERFLOW`` and its interrupt are raised, and the frame drains to its
  end as usual. Nothing waits for memory, so the block cannot deadlock.

Which macro-tiles lose entries near the limit depends on timing. Every
list is then a prefix of the list that an unlimited region would give, the
number of blocks used equals ``LIST_LIMIT``, and the entries written plus
``ENTRIES_DROPPED`` equal the entries made.

Write errors
~~~~~~~~~~~~

The first B response other than OKAY in a frame sets ``ERROR``, records
its address and response in ``ERROR_ADDR``, and raises the interrupt.
Later ones change nothing. The frame still completes and raises ``DONE``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - organisation
   * - tail cache
     - fakeram7_64x256
     - 16
     - 8 banks of two macros (low and high half of a 512-bit line), 64
       lines each
   * - list heads
     - fakeram7_64x28
     - 8
     - one for each bank, next to its merge slice
   * - block queue
     - fakeram7_64x256
     - 2
     - 64 blocks of 512 bits, low and high half

All are single-port, behind the wrappers ``nqb_sram_64x256`` and
``nqb_sram_64x28``. The kit ships no simulation model for these macros,
so the project keeps its own in ``sim/``. A read returns the addressed word
after the clock edge and holds it until the next read. A write does not
change the read data. The Liberty of the macros has only a typical view,
so every SRAM timing figure in this document is an estimate, and timing
derates the macros by 10%.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - insertion delay
   * - ``core_clk``
     - 689.655 ps
     - 20 / 8 ps
     - at most 380 ps
   * - ``reg_clk``
     - 1379.31 ps
     - 40 / 8 ps
     - at most 450 ps

``reg_clk`` is divided from ``core_clk`` by the GPU's clock controller,
and both arrive with rising edges aligned. Paths between them are timed
in one core period. Commands from the register side and status from the
core are held as levels, so neither is lost to the 2:1 ratio.

Resets
~~~~~~

Both resets are synchronous and active low. Each enters through a
register and a pipeline of reset flops, three stages in all, so the logic
behind it leaves reset three cycles of its clock after the port is
released.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - scope
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - aborts the frame, the primitive port and the AXI4 write master
       (the interconnect is reset with it); clears the core's counters
       and status; the registers keep their values
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - resets the registers, the AXI4-Lite slave and the interrupt; a
       running frame continues on its copied parameters

Both clocks must run during either reset. The minimum length of
``core_rst_n`` covers its pipeline and the register side's view of the
core's reset, which needs up to two ``reg_clk`` cycles.

The logic behind a reset port is in reset from the third rising edge of
its clock after the port is first sampled low, up to the third rising
edge after it is first sampled high. No port accepts a transfer in that
time: the ready and valid outputs behind it (``prim_ready``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``,
``s_axil_rvalid``) are low in every cycle in which that logic is in
reset. Their flops therefore take the reset one stage early from the
reset pipeline, and rise again no earlier than the first cycle after the
logic has left reset. The valid flops of ``m_axi_awvalid``,
``m_axi_wvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` also take the
reset port itself, unregistered, so these four are low from the first
cycle after the edge that first samples their reset low, as AXI requires
during reset (AMBA AXI and ACE Protocol Specification, section A3.1.2).
The ``irq`` flop takes ``reg_rst_n`` in the same way, so that an event of
a write whose response is lost at the entry of the reset never shows on
``irq``.

A ``START`` that the register side has accepted but the core has not yet
taken is cleared when the register side sees the core in reset, and that
frame is reported as aborted. A core reset during a frame also reports the
frame as aborted.

Frame handshake
~~~~~~~~~~~~~~~

The register side and the core exchange levels only:

* The register side raises ``start_req`` for an accepted ``START`` and
  holds the frame parameters stable with it. It accepts ``START`` only
  when it sees the core idle and out of reset, has no ``START`` pending,
  and sees ``start_ack`` low.
* The core takes the frame when it is idle, out of reset and its own
  ``start_ack`` is low. It then copies the parameters, raises
  ``start_ack`` and ``busy``, and starts the frame.
* The register side drops ``start_req`` when it sees ``start_ack``, and
  the core drops ``start_ack`` when it sees ``start_req`` low.
* ``busy`` falls when the frame is complete and stays low until the next
  frame is taken. The register side raises ``DONE`` on the falling edge
  that it sees while the core is out of reset. Because ``busy`` is a level
  and the next ``START`` needs it low, no completion can be missed or
  counted twice.
* The register side clears a pending ``start_req`` when it sees the core
  in reset. The minimum length of ``core_rst_n`` makes sure it does so
  before the core leaves reset.
* A ``START`` that the register side refuses is answered with SLVERR and
  sets ``REFUSED`` (bit 4 of ``IRQ_STATUS``, from release 1.2), in the
  same cycle as the response. The event is formed from the write's own
  decode and the same refusal terms as the response, so the two agree,
  except for a write taken in the last cycle before ``reg_rst_n`` is
  sampled low, whose response is lost (section Resets).

Modes
~~~~~

* ``func``: both clocks at their functional rates, ``scan_en`` held at 0.
* ``shift``: both clock ports carry the 100 MHz tester clock, clock gates
  are open through their test enable, and ``scan_en`` shifts the 32 scan
  chains.

Scan capture runs on the functional clocks and is covered by ``func``
timing. Each chain holds flops of one clock only, and the chains are
shared between the two clocks in proportion to their flops, so that the
lengths are balanced. Every chain starts and ends on an ungated flop near
the north pins.

Physical plan
-------------

The floorplan, the outline's derivation from the synthesized netlist, the
M6 budget of each row and the power grid are in the note Newquay-BIN
floorplan. The derived technology without M8, M9, V7 and V8 is in the
note Derived technology. In short:

* The outline is a rectangle 1.3 times wider than tall, sized so that
  standard cells (scan flops counted), taps and macros take 58% of the
  core at the start, as the floorplan tool computes utilization.
* The eight banks stand in two rows of four in the middle, pin edges
  facing their merge slices in the channels, with the front end to the
  west, the queue and write master to the east and the register block's
  AXI4-Lite slice in the south band. The placer pulled the register file
  and the interrupt flops north, beside the decode of the frame controls,
  about 120 um above that slice (y 178 to 205 um in the 1.1 layout), and
  the register block's spare cluster stands with them.
* Supply pins are M7 straps. Straps take at most 25% of the M7 tracks and
  15% of the M5 and M6 tracks, and M5 straps cross the macros to their M4
  rails. The static drop must stay within 3% per rail with each 64x256
  macro at 4 mW and each 64x28 at 0.8 mW.

Clock plan
~~~~~~~~~~

* Each clock has one root at the south pins, a trunk on M6 and M7 with the
  clock wire resistance set for those layers, and clock gates near the
  root of each gated group (setup stages, lane pipelines, merge registers,
  queue and write-master staging, head capture, the queue's address tags,
  the write master's outstanding addresses, each bank's line state, link
  and fresh index, the frame parameters and the register file).
* Insertion delay is at most 380 ps on ``core_clk`` and 450 ps on
  ``reg_clk``, measured at every corner and mode on the final layout.
* The tree is built of SLVT buffers with at most 40 ps of skew. With the
  gates near the root the branches share little of their path, and the
  5% derates on an LVT tree of 320 to 350 ps cost the setup stages 40 ps.
* The SRAMs need 50 ps of hold on about 5,000 input pins. Each macro's
  clock pin has a buffer of its own, fed from an ungated net of the tree
  so that the macro is clocked ahead of the flops that drive it, which
  the read path can spare, and hold repair covers what is left. The aim
  is 45 ps ahead at the slow corner. The tap is an SLVT buffer like the
  tree, since an LVT one took up to 60 ps into the macro's clock pin. On
  sign-off's parasitics of release 1.1 the taps lead by 26 to 72 ps,
  45 ps on average (runs/s10).
* Hold at the fast corner is padded by the routed repair and then by an
  ECO on the parasitics that sign-off extracts, which keeps 6 ps in both
  modes for the chip's flat timing.
* About 1% of the cells are spares for a metal-only ECO: 93 clusters of
  LVT gates, flops and tie cells over every unit's region, in proportion
  to its cells. Their flops are clocked like the registers around them
  and are in no scan chain (integration notes, section Spare cells). Each
  clock has at least four spare flops, so the register block's cluster
  on ``reg_clk`` holds four.
* The scan chains are ordered after the tree clock group by clock group
  (the flops behind one clock gate, or the ungated flops of a clock), and
  inside a group leaf by leaf, so that a shift link stays within one leaf
  where it can. A link from one group to another passes a lockup latch
  that is open while the launching clock is low, so the link needs no hold
  cells whatever the skew between the groups.
* A clock gate is held open while its domain's reset is asserted, so
  every gated register is reset from any start state. A gated register
  keeps its own load condition, and its gate opens in every cycle in which
  the register may change, so it takes the same value in every cycle as
  without the gate. Valid, tag and count flops are not gated, with one
  exception: each bank's line valid and closed flops change only at a new
  list, a closing list, frame start and reset, and their gate opens on
  exactly these. The queue's address tags are data, not valid tags.

Vt plan
~~~~~~~

LVT cells are used throughout, flops included. SLVT cells are allowed
only where timing needs them and for the clock tree's buffers, and must
stay at or below 28% of the cells. Synthesis maps with both and lets
repair choose.

Release 2.0
~~~~~~~~~~~

Release 2.0 gets new base layers inside release 1.2's outline, pins and
constraints, with 1.2's function. It recovers area and power and cuts the
hold delay cells, and keeps the release margins. Each target below has
one main lever and is decided by one figure, taken as stated.

.. list-table::
   :header-rows: 1

   * - target
     - 1.2
     - lever
     - deciding figure
   * - at most 108,500 cells
     - 115,871
     - Setup and the walker are rewritten for area with every output
       unchanged (the changes of runs/s05, about 8,200 cells), and any
       other unit whose synthesis report shows area that the function
       does not need.
     - cells after ``make synth`` at 1.2's settings
   * - at most 1,500 hold delay cells
     - 2,726
     - Scan chains are ordered along the tree's leaves after the tree,
       within each clock and clock-gate group, with a lockup latch where
       a chain crosses groups (scan: 1,003). The leaves with the worst
       skew behind the D-pin cells are found and the tree is mended where
       it is the cause (D pins: 887). The SRAM taps keep their lead of
       about 45 ps (SRAM inputs: 663).
     - ``make clock-taps`` on sign-off's parasitics, split by what the
       cells feed, with FF hold at +6 ps or better in both modes
   * - at most 70.0 mW of logic power at the workload
     - 77.7
     - Clock gates on registers that hold their value for most of the
       workload: the queue's address tags (3.4 mW in 1.2), the write
       master's outstanding addresses (1.9 mW) and the merge banks'
       enable registers. Fewer hold cells, fewer cells in setup and the
       walker, and fewer ungated sinks on the tree come on top.
     - sign-off's power report of the workload in ``func`` at the typical
       corner, as clock network, registers and other logic
   * - setup at SS +10 ps or better, FF hold +6 ps or better
     - +20.4, +6.4
     - The flow and its margins of release 1.1, on the new netlist.
     - sign-off's slack check on its own parasitics, both modes

Every changed unit passes the testbench, which is the 1.2 testbench
unchanged. It is also compared with its 1.2 version in one simulation that
drives both with the same inputs and compares every output in every cycle,
over at least 20 million cycles, and proved equal to it where a proof
decides within its time limit. The power report also gives the idle power
(clocks running, registers programmed, no primitive for 10,000 cycles)
and the fraction of workload cycles in which each clock gate is enabled.

What the chip sees stays as in 1.2: the outline, the ports, every pin's
shape and their order on each edge, the modes and the constraints. The
sign-off configuration holds the layout to 1.2's die, core and pins,
written from 1.2's final DEF. Insertion delay stays within 380 ps and
450 ps, and the integration notes give its change from 1.2 for the chip's
tree balance. About 1% of the cells are spares again, and the register
block's cluster holds at least four spare flops on ``reg_clk``.

Two mends on top of release 2.0 change what the ports see cycle by
cycle, and nothing else of the function (runs/s13). Full blocks leave a
row fast enough at every lane count (sections Merge bank, Row buses and
block queue), so ``prim_ready`` and the order and timing of block writes
differ from 1.2 wherever a bank would have stalled. The four AXI valids
fall one and two cycles earlier in a reset (section Resets). The
comparisons with 1.2 therefore stand for the units of commit ``90160d3``.
The mended units differ from 1.2 by design in those cycles, and the
testbench judges them by their transactions: every list, block address,
register and interrupt against the reference model.
