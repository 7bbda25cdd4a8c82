s05: area of setup and the walker (trial, not taken)
====================================================

Setup (22,000 cells) and the walker (13,500) came out at about twice their
planned size. A trial rewrote both for area without changing any output:
products summed by coordinate half before their register, the constant
term formed from the vertices as ``x_a*y_b - x_b*y_a``, edge values held at
the 38 bits that every visited value fits, rows of a window formed from
row 0 and ``bu`` instead of carried, and the walker's ranks formed at
issue. Each change was checked by the testbench (every run passed, with
the workload's 982.5 primitives per 1,000 cycles unchanged) and by a
side-by-side simulation of the old and new units over 20 million cycles
that compared every output in every cycle, and caught a seeded width
fault at once.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells (synthesis as in s04c)
     - tree WNS (ps)
     - global route WNS (ps)
     - routed WNS (ps)
     - router violations
   * - frozen RTL
     - 117,351
     - -5.2
     - +1.2
     - +5.1
     - 0
   * - trial
     - 109,112
     - -54.3
     - -9.9
     - +0.7
     - 27

The trial saves 8,200 cells (7%), but with the outline following the
smaller netlist the layout closed with less in hand and 27 router
violations, and equivalence of the old and new RTL gave no answer in 25
minutes. It was not taken into the frozen RTL. Mutants ran on it and
coverage passed; it was not signed off.
