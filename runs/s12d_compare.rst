s12d: side-by-side comparison of the clock-gated units
======================================================

Release 2.0 puts clock gates on registers of the block queue, the write
master, the merge bank, frame control and the register block, and wires
``scan_en`` to the register block's new test enable. Every gated register
keeps its own load condition, so each unit must give the outputs of its
08842b1 form in every cycle. We ran each unit beside its 08842b1 form, and
the whole block beside the whole 08842b1 RTL, in the simulator, and added
the directed setup cases that the comparison draws did not reach.

Method
------

Each harness (``tests/compare/<unit>_compare.sv``) instantiates the new
unit and the 08842b1 unit, renamed ``old_<unit>`` at build time, on the
same inputs, and compares every output in every cycle. Both copies start
with every flop at zero, so payloads are compared in every cycle and not
only while valid. ``make compare UNIT=... CYCLES=... SEED=...`` runs one
seed, and ``make compare-selftest UNIT=...`` builds the unit once with
each seeded fault and fails unless the comparison catches it.

The inputs follow each unit's protocol:

.. list-table::
   :header-rows: 1

   * - unit
     - stimulus
   * - ``nqb_block_queue``
     - Frames of full blocks from the eight banks, each held until its
       flush ready, then the 32 head blocks in order, each held until
       head ready. The bases change only between frames. The master takes
       in random patterns, so the queue fills and drains.
   * - ``nqb_axi_wr``
     - Blocks held until taken, AW and W ready in separate random
       patterns, and B responses in order for writes whose AW and W are
       both done, held until bready, with runs of SLVERR and DECERR. The
       slave is reset with the core. Frame starts fall at random.
   * - ``nqb_merge_bank``
     - Frame start with a new region limit (30% of them 0 to 40 blocks, so
       frames overflow), entries on a working set of four lines, the
       end-of-frame token, the sweep and head reads once done. The
       unchanged allocator serves the new bank, and both banks see its
       answers.
   * - ``nqb_frame_ctrl``
     - The register side's level handshake on the register clock, with
       screens of 0, 1, 127 to 129 pixels and beyond 4096 x 2048. Each
       bank is done a random time after frame start. Drops, overflows,
       errors, idle flags and head ready are random.
   * - ``nqb_reg_axil``
     - AXI4-Lite writes and reads held until ready (START, IRQ_STATUS
       clears, every register, addresses beyond 0x03C, AW and W in
       different cycles), random bready and rready, and a core model that
       answers the frame handshake, runs frames, raises overflow and error
       and is reset for at least 8 cycles.
   * - ``newquay_bin``
     - The primitive stream of the setup comparison with an end-of-frame
       share up to 6%, AXI4 ready patterns and responses as above, and
       AXI4-Lite writes (START in a quarter of them, small limits, screens
       of every size) and reads, with ``scan_en`` held at 0.

Resets enter through the unchanged reset pipeline, at random cycles, a
third of them at the minimum length of the specification's section
Resets (16 core cycles, 8 register cycles) and the rest up to four times
that or longer. The whole block resets each domain alone and, in a fifth
of the core resets, both together. Every fourth seed of a unit run
toggles the test enable in random patterns, since the gated registers
then load on their own conditions and the outputs stay defined.

Results
-------

No run found a mismatch. Unit runs are four seeds of 5 million cycles;
seed 4 toggles the test enable. Seconds are simulation time, summed over
the seeds.

.. list-table::
   :header-rows: 1

   * - unit
     - cycles
     - seeds
     - seconds
     - fault 1 (enable term dropped), caught at cycle
     - fault 2 (output bit forced), caught at cycle
   * - ``nqb_block_queue``
     - 20,000,000
     - 1 to 4
     - 47
     - 5,573 (odd tag entries never written)
     - 0 (``blk_addr`` bit 2)
   * - ``nqb_axi_wr``
     - 20,000,000
     - 1 to 4
     - 31
     - 3,753 (odd outstanding addresses never written)
     - 0 (``m_axi_awaddr`` bit 0)
   * - ``nqb_merge_bank``
     - 20,000,000
     - 1 to 4
     - 24
     - 259 (line gate without ``frame_start``, review row V1)
     - 0 (``flush_index`` bit 6)
   * - ``nqb_frame_ctrl``
     - 20,000,000
     - 1 to 4
     - 33
     - 4 (parameter gate without its reset term)
     - 0 (``prims_discarded`` bit 8)
   * - ``nqb_reg_axil``
     - 20,000,000
     - 1 to 4
     - 18
     - 83 (parameter gate closed on START with data bit 1)
     - 0 (``cmd.params`` bit 0)
   * - ``newquay_bin``
     - 120,000,000
     - 1 to 6
     - 2,576
     - 3 (write master without its early port reset)
     - 0 (``scan_out`` bit 7)

The whole block runs at about 41,000 cycles a second against 08842b1, so
half an hour of one core gives about 70 million cycles. We ran seeds 1 to
3 for 10 million cycles each (233 to 248 s) and seeds 4 to 6 for 30
million each (614 to 619 s), three at a time, in about 15 minutes. The six
runs took 4,379,414 primitives, completed 70,755 frames and aborted 1,767
by core resets, and wrote 17,098,298 blocks. Earlier forms of the harness (the same
RTL, another end-of-frame share) gave 60 million more cycles without a
mismatch. Seed 2 of the whole block:

::

    compare: newquay_bin 10000000 cycles compared, no mismatch
    compare: 438137 primitives, 4612 end-of-frame tokens, 4689 START accepted, 4547 frames completed, 141 aborted
    compare: 1152 frames with an overflow, 1370 with an error response
    compare: 1477524 blocks written, 38943 error responses, 217493 register writes
    compare: 156 core resets, 95 register resets, 33 of them together

Seed 1 of the merge bank and the write master:

::

    compare: nqb_merge_bank 5000000 cycles compared, no mismatch
    compare: 1532 frames, 1965619 entries, 294345 blocks flushed, 629497 entries dropped, 417493 overflow events, 116472 head reads
    compare: 108 resets, 37 of the minimum length, test enable toggling 0
    compare: nqb_axi_wr 5000000 cycles compared, no mismatch
    compare: 1430646 blocks, 1429054 responses, 221638 with an error, 2618138 cycles with a block held back, 314561 at 32 outstanding
    compare: 248 resets, 86 of the minimum length, test enable toggling 0

The queue was full (64 blocks) in 36 to 40% of its cycles, and the write
master at 32 outstanding writes in about 6%.

Directed setup cases
--------------------

Row V7 of the design review lists setup cases that the testbench never reaches. We
counted each case among the primitives that setup takes, with the
definitions of the specification's section Edge setup (A and the shift s
after the orientation is fixed), first on the draws as they were
(``+directed=0`` and the old screen draw), then with a directed share of
4% of primitives (a coordinate at 2^21 or -2^21-1, ``|D|`` from 1 to 255, or
an edge with A exactly -2048 * 2^s for s from 0 to 10) and an empty
screen in 8% of screen draws. Setup and the walker were then run again,
20 million cycles each, seed 1, without a mismatch (34 s and 48 s).

.. list-table::
   :header-rows: 1

   * - case
     - setup, draws as they were
     - setup, directed share
     - walker, directed share
   * - coordinate 2^21
     - 0
     - 48,538
     - 15,645
   * - coordinate -2^21-1
     - 516
     - 48,685
     - 16,027
   * - \|D\| from 1 to 255
     - 470,728
     - 535,316
     - 173,681
   * - A = -2048 * 2^s
     - 20,307
     - 116,424
     - 37,990
   * - primitives on a screen of 0 columns or rows
     - 240,892
     - 690,882
     - 999,453

Only 2^21 was missing from the comparison draws. The tile-edge draw gives
-2^21-1 (-64 macro-tiles less one unit), the smallest local triangles give
small areas, and the uniform screen draw gives an empty screen in about
one draw of a hundred. The self-test of setup and the walker still
catches both faults of each (cycles 108 and 0, 27 and 784).

Not reached
-----------

* ``scan_en`` is held at 0 in the whole-block run, so the new wire is
  only seen at 0 there. With the test enable high the register block was
  compared in seed 4 only.
* Neighbours are models: the core behind the register block, the banks
  and flags behind frame control, the banks and master around the queue,
  the source and slave around the write master. The merge bank shares
  the allocator with seven idle banks, so no other bank competes for its
  pool.
* Both copies start from zero in two states. A difference that shows
  only from an unknown or random start state is not seen here.
* The write master never gets EXOKAY, and no harness gives a B response
  before its write, since neither is legal for this master.
* The whole block takes 30,000 to 46,000 primitives in a million cycles,
  most of them large, so the throughput workload's streams of small
  triangles are not part of this run.
