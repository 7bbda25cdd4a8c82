Protocol models
===============

The merge bank reads a tail line from the tail cache and writes it back
some cycles later, and the frame controller, allocator, write master and
register side exchange levels and messages across a frame. Both protocols
were model-checked in Murphi before the merge bank RTL is written. We keep
two models in ``model/``:

* ``bank_pipeline.m`` models one merge bank cycle by cycle, with the two
  stages, the merge register, the out register, the tail-cache port, the
  valid and closed flops, block allocation and the end-of-frame sweep.
* ``frame_messages.m`` models a frame as messages and levels: ``START`` and
  its acknowledge, frame start, entries, allocation with per-bank pools,
  overflow, AXI writes and B responses, the sweep, the head table,
  completion and core reset.

The rules below that the RTL must follow come out of these models. The
Newquay-BIN specification (sections Frames, Overflow and Resets) carries
the same rules, and each counterexample below is a testbench test.

Running
-------

``make model`` runs rumur, compiles each verifier with ``cc -O2 -mcx16`` and
runs it in ``build/model/``. It fails when a model finds an error, misses a
cover point or runs past five minutes. It also builds three variants with
one constant switched off and requires each to find its recorded
counterexample, so that those traces stay reproducible. The target is not
part of CI. Verifiers are generated with four threads. The state counts of
the failing variants vary from run to run, because the threads stop at the
first error, and the traces stay the same.

.. list-table:: Runs (rumur 2025.02.02, four threads)
   :header-rows: 1

   * - run
     - constant changed
     - result
     - states
     - rules fired
     - wall time
   * - ``bank_pipeline``
     - none
     - pass, all 10 cover points hit
     - 1,334,171
     - 3,379,596
     - 15 s
   * - ``frame_messages``
     - none
     - pass, all 11 cover points hit
     - 4,599,986
     - 27,915,559
     - 60 s
   * - ``bank_pipeline_first_plan``
     - ``EXTENDED_COMPARE`` false
     - counterexample 1
     - 1,976 to 5,997
     - 3,167 to 8,208
     - below 1 s
   * - ``frame_messages_pools``
     - ``POOL_RECLAIM`` false
     - counterexample 4
     - 563 to 882
     - 1,368 to 2,240
     - below 1 s
   * - ``frame_messages_reset``
     - ``RESET_COVERS_HANDSHAKE`` false
     - counterexample 5
     - 67
     - 117
     - below 1 s

Bank pipeline model
-------------------

Size and scope
~~~~~~~~~~~~~~

The model has three lines (macro-tiles) in the bank, two-slot blocks, up
to eight entries a frame and seven block indices. An entry carries only a
sequence number, which is its arrival order, so that loss, duplication and
order can be checked. Each cycle the model chooses freely whether an entry
arrives and for which line, whether the end-of-frame token arrives, whether
the flush bus grants the out register, and whether the index source runs
out. Exhaustion is permanent for the frame.

We started with two lines. With two lines, the merge register and the out
register between them hold both lines, so under the extended compare a
partial write-back never meets a stage-1 read on the SRAM port. Three lines
is the smallest size at which that port conflict occurs, and its cover
point (write-back waits for the SRAM port) is hit 8,046 times. Every
two-line sequence is also a three-line sequence.

The state holds the two stage registers, the merge register, the out
register (kind, line, link, last flag), the three SRAM lines, the valid,
closed and head flops, the index count, the sweep pointer and a
scoreboard of written blocks. Fields of empty registers are undefined, so
they add no states. The initial state is a frame start: valid flops and
the merge register are clear, and the SRAM holds lines of an earlier frame
marked stale, so that any read of such a line is an error.

Pipeline as modelled
~~~~~~~~~~~~~~~~~~~~

* Stage 1 first checks the closed flop and drops the entry of a closed
  list. It then compares the entry's line, in this order, with the line
  that the merge register will hold after this cycle (the stage-2 entry's
  line, or the merge register's own line when stage 2 is empty), the line
  leaving the merge register in this cycle, and a partial line waiting in
  the out register for write-back. A match with the first forwards from
  the merge register in stage 2. A match with either of the others copies
  that line into the stage-2 data register, and no SRAM read is made.
  Without a match, a line with its valid flop set is read from the SRAM,
  and a line with its valid flop clear is built with a newly allocated
  index, which also sets the valid flop and the head.
* Stage 2 drops the entry if its list has closed since stage 1, selects
  the merge register or its data register, and inserts the entry. A full
  line goes to the out register with a new index in its link, and the
  merge register keeps the new empty tail. With no index left, the full
  block goes with its last flag set, the list is closed and its valid flop
  cleared.
* A line displaced from the merge register goes to the out register and
  waits for a cycle without a stage-1 read, then is written back. Full and
  last blocks wait for a grant.
* The end-of-frame token waits in stage 2 until the merge register has
  gone to the out register. The sweep then visits each line, and for a
  valid one it waits until the out register is empty, reads the line and
  sends it as a last block, an empty one too.

Properties
~~~~~~~~~~

When the frame has drained, every entry is in exactly one written block or
counted as dropped, each list starting at its head is in arrival order,
every non-last block is full and links to a written block of the same
list, the list ends in exactly one last block, and the dropped entries of a
list all come after its written ones. A list whose first entry was dropped
has no blocks. The scoreboard also requires that every written block lies
on some list. At each write it checks that no block index is written twice
and no entry is written twice. Assertions flag anything a stage does not
expect: a forward from a merge register that holds another line, two live
copies of one tail line meeting in stage 2, an insert into a full line, use
of a stale SRAM line, and a drop while indices remain. The liveness
property requires that the drained state can be reached from every state,
so the sweep cannot deadlock while grants keep coming.

Left out
~~~~~~~~

* One bank only. The crossbar, the lanes and other banks' entries are not
  modelled, and the index source stands for the allocator and its pools.
* Entries carry no tile mask and blocks hold two entries, not five.
* The sweep's SRAM read and its load of the out register are taken as one
  step, because nothing else uses the port or the out register during the
  sweep.
* The block queue, the write master and the head table are outside the
  model, and the flush grant is a free choice.
* One frame is modelled. ``START`` and resets are in the frame model.

Frame message model
-------------------

Size and scope
~~~~~~~~~~~~~~

The model has two banks with one macro-tile each, two-slot blocks, a
``LIST_LIMIT`` of 3, a pool of one index in each bank, two head blocks and
up to five entries a frame. Frames follow one another without end. The
core, the register side, the primitive source, the allocator, the write
master and the AXI slave each move by their own rules, so every
interleaving is explored. Each clock-domain crossing is a level sampled by
the other side at an arbitrary later step, which covers any latency of the
synchronous crossing. One core reset may arrive in any state. Frame and
reset counts are kept modulo two.

Properties
~~~~~~~~~~

* The completion level is raised only when every write of the frame, the
  head blocks included, has its B response. The write master's queued and
  outstanding counters always equal the scoreboard's writes in flight.
* Every index handed out in a frame has been written when the frame
  completes. No index is used twice in a frame, and none comes from a pool
  filled in an earlier frame.
* ``OVERFLOW`` is raised only when the allocator and every pool are empty.
* A ``START`` accepted before a core reset is never taken after it.
* A primitive or end-of-frame token of the next frame never enters the
  core.
* Each completed frame registers ``DONE`` exactly once.
* Liveness: from every state a state can be reached in which the core is
  idle, nothing is pending and the one reset has been used. Because a reset
  returns the core to the state it starts from, every frame state is also
  reached after the reset, so this checks that every frame completes
  without relying on a reset.

Left out
~~~~~~~~

* The bank pipeline is one step per entry here. Its timing is in the bank
  pipeline model.
* ``reg_rst_n`` is not modelled, nor are register writes other than
  ``START`` and the interrupt clear.
* The block queue has no capacity limit and the error address is kept but
  not compared.
* There are two head blocks instead of 32, and pools hold one index.

Rules for the specification
---------------------------

Bank pipeline:

* Stage 1 compares with three lines: the line that the merge register
  holds after this cycle, the line leaving the merge register in this
  cycle, and the partial line in the out register waiting for write-back.
  A full block in the out register is not compared, because the tail of
  its list already has another index.
* On a match with the leaving line or the out register, stage 1 loads that
  line into the stage-2 data register and makes no SRAM read. Stage 2
  selects the merge register, that data register or the SRAM read data.
  The RTL keeps no separate copy: a line forwarded from the out register
  is read there in place by stage 2, since nothing but stage 2 itself can
  overwrite it before then. The model still has the copy and was not run
  again on the in-place form. A lockstep simulation of the bank with and
  without the copy (3,500 random frames, 1.5 million entries, hazard-prone
  line sets) showed no difference at any port.
* Stage 2 keeps its line data while it stalls, because stage 1 makes no
  further read until stage 2 moves.
* The out register is loaded only when it was empty at the start of the
  cycle. A grant or a write-back frees it for the next cycle.
* Stage 2 stalls when it must load the out register and it is busy. When it
  needs the out register twice (eviction and a full block in one cycle),
  the eviction goes first and the insert follows once the out register is
  free again. Stage 1 holds while stage 2 stalls.
* A stage-1 read has priority on the SRAM port, and a write-back takes the
  first cycle without one. This cannot starve the write-back, because the
  next eviction stalls stage 2 and so frees the port.
* A new list allocates its index in stage 1 and a full block its link in
  stage 2. The allocator must give two in one cycle, stage 2 first.
* Each line has a closed flop, set when a full block finds no index. An
  entry of a closed list is dropped in stage 1, and also in stage 2 when its
  list closed while it was in stage 1.
* The end-of-frame token moves the merge register to the out register for
  write-back. The sweep starts when the merge register is empty and reads a
  line only when the out register is empty.

Frame control:

* The register side accepts ``START`` only when it sees the core idle, has
  no ``START`` pending and sees the core's acknowledge low. The core takes
  a pending ``START`` only with its acknowledge low, and drops the
  acknowledge when the request has gone.
* The register side clears a pending ``START`` when it sees the core in
  reset. ``core_rst_n`` must last until the register side has seen the
  reset.
* The core raises the completion level only when it sees the register
  side's completion acknowledge low, and reports busy until that
  acknowledge arrives.
* Pools are refilled only during a frame and are emptied at frame start
  and core reset. When the allocator is empty, a bank whose pool is empty
  takes an index from another bank's pool, and waits for it.
  ``OVERFLOW`` is raised only when the allocator and every pool are empty.
* Primitives are taken only between frame start and the end-of-frame
  token. The next frame's primitive waits in the input register.
* Completion waits until the head blocks are queued, the queue is empty and
  the outstanding count is zero.

Counterexamples
---------------

The traces below are the shortest the checker found, except 1b. Each gives
the test that covers it.

1. Merge-stage compare alone (``EXTENDED_COMPARE`` false). These are the
   first three entries of the frame, for lines A, B, A, on consecutive
   cycles.

   * Cycle 1: e0 (A) is in stage 1 and builds a new line with index 0.
   * Cycle 2: e1 (B) is in stage 1 and builds line B with index 1. e0 is in
     stage 2, and the merge register takes A {e0}.
   * Cycle 3: e2 (A) is in stage 1 and compares only with B, the line of e1
     in stage 2. It misses and reads A from the SRAM. A {e0} leaves the
     merge register for the out register and has not been written back.
   * Cycle 4: e2 in stage 2 inserts into a copy of A that lacks e0.

   Rule: the extended compare set. Test: in one bank, entries for
   macro-tiles A, B, A on consecutive cycles at the start of a frame, then
   the end-of-frame token. A's list must hold e0 then e2.

   1b. With ``--max-errors``, the same variant also finds the case in which
   the SRAM holds an older copy. e0 and e1 (A) fill A's first block, and
   A's empty tail is written back when e2 (B) arrives. e2 and e3 fill B.
   e4 (A) reads the empty tail and sits in the merge register. Then e5 (B)
   and e6 (A) arrive on consecutive cycles. e5 pushes A {e4} to the out
   register, e6 misses against B and reads the empty copy of A, and the
   sweep later writes A's last block with e6 alone, so e4 is lost. The test
   is the same pattern after a full block.

2. No closed check in stage 2. Entries e0, e1 and e2 for line A arrive on
   consecutive cycles. The index source runs out during cycle 4, when e1
   is in stage 2 and fills A. The full block goes out with its last flag,
   A closes and the merge register is left empty. e2 had matched e1 in
   stage 1, and in cycle 5 it forwards from an empty merge register. Rule:
   stage 2 drops an entry whose list closed behind it. Test: ``LIST_LIMIT``
   of 1 and six entries for one macro-tile on consecutive cycles. Expect
   one block of five entries with ``last`` set, ``ENTRIES_DROPPED`` of 1 and
   ``OVERFLOW``.

3. Two rules of the plan were confirmed by removing them from the model.
   If the sweep reads a line while a write-back is pending, or the
   end-of-frame token does not write back the merge register, the sweep
   reads a line that was never written back. These are covered by the
   end-of-frame tests after 30 and 32 primitives on one footprint.

4. Pools kept to their own bank (``POOL_RECLAIM`` false).

   * Frame start. Bank 1's pool takes index 0 and bank 0's pool index 1.
   * An entry for bank 0 starts its list with index 1, and bank 0's pool
     takes index 2, the last.
   * An entry for bank 1 starts its list with index 0.
   * A second entry for bank 1 fills its block. Bank 1's pool and the
     allocator are empty, so the list closes and ``OVERFLOW`` is raised
     while index 2 is unused in bank 0's pool.

   Rule: pool reclaim, and overflow only when every pool is empty. Test:
   a small ``LIST_LIMIT`` (4) and entries for one macro-tile until
   overflow. Exactly ``LIST_LIMIT`` blocks must be written.

5. Reset shorter than the crossing (``RESET_COVERS_HANDSHAKE`` false).

   * The core is idle and the register side has seen it idle.
   * Software writes ``START`` and the register side accepts it.
   * ``core_rst_n`` is asserted before the core samples the request, and
     released before the register side has sampled the reset level.
   * The core then samples the request, which is still set, and starts a
     frame that was accepted before the reset.

   Rule: the minimum length of ``core_rst_n`` covers the register side's
   view of the reset, and the register side clears a pending ``START`` when
   it sees the reset. Test: ``START`` written in each cycle around a core
   reset of minimum length. No frame may start after the release, and
   ``prim_ready`` and the AXI valid outputs must stay low.
