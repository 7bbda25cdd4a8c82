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

The early sign-off on the placed DEF of run p12, which continuous
integration adds, passed lock, placement (taps, judged on all 133,555
cells), exceptions, constrained and sdc in both modes, with 148,210 timed
endpoints. It took 4 min 55 s on four cores, so with it the placement part
of continuous integration takes about 7.5 minutes.

::

    PASS  placement    2 of 2 items passed, 21 s
    PASS  exceptions   3 of 3 items passed, 292 s
    PASS  constrained  19 of 19 items passed, 293 s
    PASS  sdc          21 of 21 items passed, 294 s

Nothing after placement was run.
