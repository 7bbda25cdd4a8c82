s14: workload rate against the B response latency
==================================================

The specification's section Throughput workload said that a response
latency of ``L`` cycles caps the write rate at 32 / ``L`` blocks a cycle,
and that the workload's rates hold while responses return within about
85 cycles at ``LANES`` = 2 and 35 at ``LANES`` = 5. Both figures were
wrong, and the design was not.

The write master counts a write from its take, the cycle before AWVALID
rises, until the cycle after its B handshake, when the registered
response retires it. Each write therefore holds one of the 32 counts for
``L`` plus about four cycles. The workload also writes more blocks than
the six full blocks that one visit of a footprint gives a bank, because
every footprint origin is visited several times and later visits fill
the tails of earlier ones. Over a long stream that is one block for every
five entries.

How it was run
--------------

The ``workload`` run of the testbench on a copy of the RTL of commit
``146f17b`` at ``LANES`` = 2 and 5 (as ``make bench-lanes`` makes it),
seed 1, with two lines added to the copy's ``test_workload``: one gives
the memory model a fixed B delay of ``L`` cycles through its
``set_pressure`` call (AW and W always ready), the other sets the stream
length. That change was not kept. ``L`` counts from the cycle of the
write's AW and W handshakes to BVALID, with 0 for the workload's response
in the next cycle. The shorter stream is 14,336 triangles (448
footprints, so seven visits of each origin at ``LANES`` = 5), and the
longer one is the testbench's own 90,112 / ``LANES`` triangles. The run
of the shorter stream ends in the testbench's check that the workload
needs at least 17,408 blocks (``ERROR workload needs only 14400 blocks``
at ``LANES`` = 5), which is expected at that length and comes after the
rates are taken.

Primitives a thousand cycles over the steady window:

.. list-table::
   :header-rows: 1

   * - ``L``
     - ``LANES`` = 5, 14,336
     - ``LANES`` = 5, 18,022
     - ``LANES`` = 2, 14,336
     - ``LANES`` = 2, 45,056
   * - 0
     - 970.7
     - 966.0
     - 1000.0
     - 982.5
   * - 28
     - 970.7
     - 966.0
     -
     -
   * - 29
     - 959.3
     - 953.3
     -
     -
   * - 30
     - 948.7
     - 941.3
     -
     -
   * - 31
     - 923.0
     - 915.7
     -
     -
   * - 35
     - 829.7
     -
     -
     -
   * - 40
     - 736.0
     -
     -
     -
   * - 77
     -
     -
     -
     - 968.1
   * - 80
     -
     -
     - 1000.0
     - 952.9
   * - 81
     -
     -
     -
     - 946.2
   * - 84
     -
     -
     - 981.4
     -
   * - 86
     -
     -
     - 957.9
     -
   * - 90
     -
     -
     - 914.4
     -

The ``L`` = 0 column is the workload as the specification defines it.
At ``LANES`` = 5 the rates fall
below 950 between 29 and 30 cycles for either length. At ``LANES`` = 2
the shorter stream holds to about 86 cycles, but the longer one falls
below 950 after 80, because its later visits fill more tails and so
write more blocks a primitive.

Fix
---

The specification now gives the cap as about 32 / (``L`` + 4) blocks a
cycle with its reason, the write rates as about 0.4 blocks a cycle at
``LANES`` = 2 and 0.95 at ``LANES`` = 5 (five entries a block at the
measured primitive rates), and the latency within which the rates hold
as about 80 and 29 cycles, which is true of both stream lengths. Design
review row W2 now points to that paragraph instead of repeating it.

Not run: ``LANES`` = 3 and 4, other seeds, and the netlist. The
testbench in the repository keeps the workload's B response in the next
cycle, as the specification defines it, so none of these figures is
checked in CI.
