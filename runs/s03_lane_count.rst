s03: lane count after the back-end trim
=======================================

The whole design was synthesized at each lane count from commit
``8bd32bf``, with one clock at the core period and no port budgets, as
the count of cells that sets ``LANES``.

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

Against s02, the merge banks lost their forwarded-line copy (9,600 cells
over eight banks) and the crossbar its per-bank spare registers. Two lanes
is still the count nearest the planned 80,000 cells, and no count reaches
it, so the specification's planned size was corrected to 121,000 cells
(section Size). The lane itself is small (about 7,600 cells); the eight
merge banks, setup, the walker and the block queue hold most of the
design.

Not done: a design-wide area pass on setup and the walker, which came out
at twice their planned size.
