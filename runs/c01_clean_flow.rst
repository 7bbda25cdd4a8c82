c01: full-size flow from a clean checkout
=========================================

We ran ``make ci-flow NUM_CORES=4`` on a fresh clone of commit 8bd32bf,
with an empty home folder, to see what continuous integration will run and
how long it takes on four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - derived platform
     - under 5 s
     - M7 top, 182 kit files linked
   * - synthesis
     - 15 s (27 s of CPU)
     - 120,200 cells, 45,374 um2
   * - floorplan, macros, taps, grid, scan swap
     - 16 s
     - 58.0% at the start
   * - placement with setup repair
     - 67 s
     - 58.9% once placed
   * - floorplan check, both databases
     - 40 s
     - all passed
   * - total
     - 2 min 21 s
     -

Outside ``ci-flow``, the global route of the placement (``make
congestion``) takes about 45 s, the path report (``make place-paths``)
about 100 s, the drop estimate (``make ir-estimate``) about 30 s and the
picture about 20 s.

Not run here: the early sign-off on the placed DEF, which continuous
integration adds, and everything after placement.
