Protocol models
===============

The merge bank reads a tail line from the tail cache and writes it back
some cycles later, and the frame controller, allocator, write master and
register side exchange levels and messages across a frame. Both protocols
were model-checked in Murphi before the merge bank RTL was written. We keep
two models in ``model/``:

* ``bank_pipeline.m`` models one merge bank cycle by cycle as the RTL
  builds it, with the two stages and their in-place reads of the merge and
  out registers, the tail-cache port and its read data, the direct
  write-back from the merge register, the valid and closed flops, the
  bank's tokens for block indices and the end-of-frame sweep.
* ``frame_messages.m`` models a frame as messages and levels: ``START`` and
  its acknowledge, frame start, entries, allocation with per-bank pools,
  overflow, AXI writes and B responses, the sweep, the head table,
  completion and core reset.

The rules below that the RTL must follow come out of these models. The
Newquay-BIN specification (sections Merge bank, Frames, Overflow and
Resets) carries the same rules, and counterexamples 1 to 7 below are
testbench tests.

Running
-------

``make model`` runs rumur, compiles each verifier with ``cc -O2 -mcx16`` and
runs it in ``build/model/``. It fails when a model finds an error, misses a
cover point or runs past five minutes. It also builds five variants with
one constant switched off and requires each to find its recorded
counterexample, so that those traces stay reproducible. The target is not
part of CI. Verifiers are generated with two threads. The state counts of
the failing variants vary from run to run, because the threads stop at the
first error. Their traces can differ in the names of the lines, in the
allocator's choices and now and then in length, and each ends in the same
error.

.. list-table:: Runs (rumur 2025.02.02, two threads)
   :header-rows: 1

   * - run
     - constant changed
     - result
     - states
     - rules fired
     - wall time
   * - ``bank_pipeline``
     - none
     - pass, all 19 cover points hit
     - 2,703,237
     - 14,911,924
     - 246 to 265 s
   * - ``frame_messages``
     - none
     - pass, all 11 cover points hit
     - 4,599,986
     - 27,915,559
     - 104 to 108 s
   * - ``bank_pipeline_first_plan``
     - ``EXTENDED_COMPARE`` false
     - counterexample 1
     - 998 to 5,821
     - 3,792 to 12,402
     - below 1 s
   * - ``bank_pipeline_park``
     - ``PARK_FROM_OUT`` false
     - counterexample 6
     - 3,083 to 36,264
     - 10,389 to 116,414
     - 1 s
   * - ``bank_pipeline_direct``
     - ``DIRECT_GUARD`` false
     - counterexample 7
     - 2,989 to 14,162
     - 12,425 to 34,301
     - 1 s or less
   * - ``frame_messages_pools``
     - ``POOL_RECLAIM`` false
     - counterexample 4
     - 485 to 3,476
     - 1,068 to 9,283
     - below 1 s
   * - ``frame_messages_reset``
     - ``RESET_COVERS_HANDSHAKE`` false
     - counterexample 5
     - 67
     - 101 to 117
     - below 1 s

The bank pipeline verifier peaks at about 210 MB. These wall times were
taken at load averages of 6 to 12 on 15 cores. At about 12 the bank
pipeline model as it was before the direct write-back (2,483,887 states)
took 224 s, against 136 s on a quieter machine, so the 246 to 265 s of
the current model leave little margin under the five-minute limit.

Bank pipeline model
-------------------

Size and scope
~~~~~~~~~~~~~~

The model has three lines (macro-tiles) in the bank, two-slot blocks, up
to eight entries a frame and seven block indices. An entry carries only a
sequence number, which is its arrival order, so that loss, duplication and
order can be checked. Each cycle the model chooses freely whether an entry
arrives and for which line, whether the end-of-frame token arrives, whether
the flush bus takes the out register, and what the allocator does. The
allocator side is the bank's view of ``nqb_block_alloc``: the bank holds
zero to two tokens, and each cycle the allocator may grant one token (only
to a bank holding fewer than two), recall all of them (only when the bank
did not ask for an index in the previous cycle), or do neither. It may also
raise ``alloc_exhausted`` once the bank holds no token, and exhaustion is
permanent for the frame. The bank never gets more than seven indices.

We started with two lines. With two lines, the merge register and the out
register between them hold both lines, so under the extended compare a
partial write-back never meets a stage-1 read on the SRAM port. Three lines
is the smallest size at which that port conflict occurs, and its cover
point (write-back waits for the SRAM port) is hit 38,070 times. Every
two-line sequence is also a three-line sequence.

The state holds the registers of ``nqb_merge_bank`` that the protocol
depends on: stage 1 with its looked-up valid and closed bits, stage 2 with
its source select, the merge register, the out register (valid,
write-back, last and patch flags, line, count, entries, next field and
block index), the SRAM read data, the three SRAM lines, the valid, closed
and head flops, the sweep counter with its pending and checked flags, the
token count and the registered index request. A scoreboard records the
written blocks. A field that nothing reads in the next cycle is made
undefined, so it adds no states. The out register's contents are kept
after it empties while stage 2 still reads them, as the RTL keeps them.
Reading a field that the model has cleared is an error in rumur, so this
pruning cannot hide a use. The initial state is a frame start: valid flops
and the merge register are clear, and the SRAM holds lines of an earlier
frame marked stale, so that any use of such a line is an error.

Pipeline as modelled
~~~~~~~~~~~~~~~~~~~~

Each model cycle is one clock of ``nqb_merge_bank``. Every signal is
formed from the registers first and the registers are loaded after, in
the RTL's terms (``evict``, ``done_partial``, ``done_full``, ``fill``,
``park``, the stage-1 plan, ``write_back``, ``sweep_step``).

* Stage 1 drops the entry of a closed list, and the first entry of a new
  list once the indices have run out. Otherwise it compares the entry's
  line with the line that the merge register holds after this cycle, the
  line leaving the merge register in this cycle, and a partial line in the
  out register. A match with the first selects the merge register for
  stage 2. A match with either of the others selects the out register, and
  no SRAM read is made. Without a match, a line with its valid flop set is
  read from the SRAM, and a new list takes a token. Stage 1 moves only when
  stage 2 is free, and a new list waits while the bank has no token to
  spare. When stage 2 fills a line in the same cycle, stage 1 is planned
  for the fill's outcome, as the RTL plans both.
* Stage 2 reads its line in place: the merge register, the out register or
  the SRAM read data, or an empty line for a new list. It drops the entry
  if its list closed behind it and otherwise inserts it. A full line goes
  to the out register with a new index as its link, and the merge register
  keeps the new empty tail. With no token and the indices run out, the
  full block goes with its last flag set and the list closes. With no
  token otherwise, stage 2 waits.
* A line that leaves the merge register goes to the out register, which
  is loaded when it is empty at the start of the cycle or when its full
  block is flushed in that cycle. Stage 2 stalls when it needs a busy out
  register. When it needs the out register twice, the eviction goes first.
  If the filling line was read from the out register itself, the eviction
  would overwrite it, so the line is parked unchanged in the merge
  register and stage 2 then reads it from there.
* When the out register holds a full block that is not flushed in the
  cycle, the leaving line is written to the SRAM from the merge register
  instead, with the RTL's conditions (``evict_direct``): the RUN phase, an
  entry in stage 2, no link arriving for the merge register, and stage 1
  empty or holding the line of stage 2. The end-of-frame token carries
  line 0, as the crossbar sends it. Stage 2 then goes on as after an
  eviction.
* A partial line in the out register is written back in the first cycle
  without a stage-1 read. A full block cannot be flushed in the cycle after
  it is loaded, while its link is patched, because the queue grants a
  cycle ahead to a block already present. Full and last blocks then wait
  for the flush bus, whose grant is a free choice in every other cycle.
* The end-of-frame token leaves stage 2 with the eviction of the merge
  register, or at once when it is empty. The sweep looks up each line's
  valid flop a cycle ahead, reads a valid line only when the out register
  is empty, and loads it into the out register as a last block in the next
  cycle, an empty one too. The bank is done when the last line has been
  visited and the out register is empty.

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
expect: stage 2 reading a merge register or an out register that holds
another line, SRAM read data of another line or of a line never written in
the frame, two live versions of one tail line meeting in stage 2, an
insert into a full line, a load of a busy out register, a direct
write-back that meets another access on the SRAM port, a stage-1 lookup
of the line flops that is out of date, and a drop while indices remain.
No token is held once the indices have run out. The liveness property
requires that the drained state can be reached from every state, so
neither the pipeline nor the sweep can deadlock while the flush bus and
the allocator keep answering.

Left out
~~~~~~~~

* One bank only. The crossbar, the lanes and other banks' entries are not
  modelled, and the allocator is reduced to the bank's tokens.
* Entries carry no tile mask and blocks hold two entries, not five.
* Index values are given at the take, in the allocator's order (stage 2
  first). The RTL receives them a cycle later and patches the link of the
  full block and the index of the new tail then. The model keeps only the
  flush hold of that cycle, so the patch itself is not checked. The head
  is recorded at the take rather than written a cycle after stage 2 starts
  the list.
* The SRAM read data is held through a write, as the specification states
  for the macro. The RTL relies on it, because a write-back can take the
  port while stage 2 waits on its read data (cover point hit 363,456
  times).
* The out register's line is kept for full and last blocks so that the
  scoreboard knows their list. The RTL loads it from the merge register on
  every load and compares it only for write-backs.
* The block queue, the write master and the head table are outside the
  model, and the flush grant is a free choice, so the queue's order of
  rows and banks is not checked.
* The cover point for a read after a direct write-back counts only a
  stage-1 read of that line in the next cycle. A flag for every line
  that tracked later reads too cost 41% more states and took the model
  past five minutes.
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
* On a match with the leaving line or the out register, stage 1 makes no
  SRAM read, and stage 2 reads the line in place in the out register. The
  out register keeps its contents after a write-back, and only stage 2
  loads it while such a read is pending. When the line fills behind an
  eviction, it is parked unchanged in the merge register before the
  eviction takes the out register, and the insert follows from there.
* Stage 2 keeps its line data while it stalls, because stage 1 makes no
  further read until stage 2 moves, and a write-back does not change the
  SRAM read data.
* The out register is loaded when it is empty at the start of the cycle,
  or when its full block leaves on the flush bus in that cycle. A
  write-back frees it for the next cycle. A full block is granted no
  earlier than the cycle after its link is written.
* When the merge register must be evicted while a full block stays in the
  out register, the line is written to the SRAM from the merge register,
  only in a cycle in which stage 1 cannot read (stage 1 empty or holding
  the line of stage 2). The merge register's link must not be arriving in
  that cycle, and the end-of-frame token still evicts through the out
  register.
* Stage 2 stalls when it must load the out register and it is busy. When it
  needs the out register twice (eviction and a full block in one cycle),
  the eviction goes first and the insert follows once the out register is
  free again. Stage 1 holds while stage 2 stalls.
* A stage-1 read has priority on the SRAM port, and a write-back takes the
  first cycle without one. This cannot starve the write-back, because the
  next eviction stalls stage 2 and so frees the port.
* A new list takes a token in stage 1 and a full block one in stage 2. The
  allocator must give two in one cycle, stage 2 first. Stage 1 waits while
  a new list has no token to spare, and stage 2 waits while a full block
  has none, until a token arrives or the indices run out.
* Each line has a closed flop, set when a full block finds no index. An
  entry of a closed list is dropped in stage 1, and also in stage 2 when its
  list closed while it was in stage 1.
* The end-of-frame token moves the merge register to the out register for
  write-back. The sweep starts after the token has left stage 2 and reads a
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
the test that covers it. Counterexamples 1 to 3 and 6 were found again with
the model of the in-place form.

1. Merge-stage compare alone (``EXTENDED_COMPARE`` false). These are the
   first three entries of the frame, for lines A, B, A, on consecutive
   cycles.

   * Cycle 1: e0 (A) is in stage 1 and builds a new line with index 0.
   * Cycle 2: e1 (B) is in stage 1 and builds line B with index 1. e0 is in
     stage 2, and the merge register takes A {e0}.
   * Cycle 3: e2 (A) is in stage 1 and compares only with B, the line of e1
     in stage 2. It misses and reads A from the SRAM. A {e0} leaves the
     merge register for the out register and has not been written back.
   * Cycle 4: e2 in stage 2 would insert into A as read from the SRAM,
     which was never written in this frame and lacks e0.

   Rule: the extended compare set. Test: in one bank, entries for
   macro-tiles A, B, A on consecutive cycles at the start of a frame, then
   the end-of-frame token. A's list must hold e0 then e2.

   1b. With ``--max-errors``, the same variant also finds the case in which
   the SRAM holds an older version of the line. e0 and e1 (B) fill B's
   first block, and B's empty tail is written back when e2 (A) arrives. e3
   (B) reads the empty tail and sits in the merge register. Then e4 (C) and
   e5 (B) arrive on consecutive cycles. e4 pushes B {e3} to the out
   register, e5 misses against C and reads the empty tail of B, and e5 and
   e6 later fill B's second block, so e3 is lost. The test is the same
   pattern after a full block.

2. No closed check in stage 2. Entries e0, e1 and e2 for line A arrive on
   consecutive cycles, and the indices run out at the end of cycle 2. In
   cycle 3 e1 fills A in stage 2 with no token, so the full block goes out
   with its last flag and A closes. Stage 1 is planned for that outcome:
   the merge register holds no line after the cycle, so e2 misses and reads
   A from the SRAM, where A was never written. In cycle 4 e2 would insert
   into that line. Rule: stage 2 drops an entry whose list closed behind
   it. Test: ``LIST_LIMIT``
   of 1 and six entries for one macro-tile on consecutive cycles. Expect
   one block of five entries with ``last`` set, ``ENTRIES_DROPPED`` of 1 and
   ``OVERFLOW``.

3. Two rules of the plan were confirmed by removing them from the model.
   If the sweep reads a line while a write-back is pending, the sweep's
   last block meets the write-back in the out register. If the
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

6. No park (``PARK_FROM_OUT`` false). The bank reads a forwarded line in
   place in the out register, and an eviction overwrites it.

   * Cycles 1 and 2: e0 (A) and e1 (B) start their lists. The merge
     register takes A {e0}.
   * Cycle 3: e1 in stage 2 moves A {e0} to the out register for
     write-back, and the merge register takes B {e1}. e2 (A) arrives.
   * Cycle 4: e2 in stage 1 matches the out register and moves to stage 2
     without a read. A {e0} is written back in the free port cycle and
     stays in the out register.
   * Cycle 5: e2 in stage 2 reads A {e0} in place and fills it, which needs
     the out register for the full block, so B {e1} must leave the merge
     register first. The eviction loads B {e1} into the out register while
     stage 2 waits.
   * Cycle 6: stage 2 reads B {e1} from the out register as the line of A.

   Rule: a line read in place from the out register that fills behind an
   eviction is parked in the merge register first. Test: in one bank, four
   entries for A, one for B, an idle cycle and one for A on consecutive
   cycles, then the end-of-frame token. A's first block must hold its five
   entries in order and link to an empty tail, and B's list holds its one
   entry.

7. Direct write-back without its stage-1 guard (``DIRECT_GUARD`` false).

   * Cycles 1 to 3: e0 (A) waits in stage 1 for a token and starts A's
     list with index 0. e1 (A) follows it.
   * Cycle 4: e0 is in the merge register as A {e0}, and e1 reads it there
     in stage 2.
   * Cycle 5: e1 fills A. The full block A {e0, e1} goes to the out
     register with link 1, and the merge register takes A's empty tail.
     e2 (B) arrives.
   * Cycle 6: e2 starts B's list with index 2, and e3 (A) arrives. The
     link of A's full block arrives in this cycle, so the block is not
     granted.
   * Cycle 7: e2 in stage 2 must evict A's empty tail while the full block
     waits without a grant, so the tail is written to the SRAM from the
     merge register. In the same cycle e3 (A) in stage 1 misses, because
     the merge register will hold B and a full block is not compared, and
     reads A from the SRAM. The single port cannot serve both.

   Rule: a direct write-back is made only when stage 1 is empty or holds
   the line of stage 2. Test: in one bank, entries for macro-tiles A, A, B
   and A on consecutive cycles while A's full block waits for the flush bus,
   then the end-of-frame token. A's list must hold e0, e1 and e3 in order,
   and B's list e2.
