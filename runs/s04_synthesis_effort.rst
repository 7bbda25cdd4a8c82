s04: synthesis for the routed clock
===================================

After r03 the lane compares still missed by 10 ps. Synthesis had built
them as ripple carries (ten majority cells in a row) that met its own
estimate by 1 ps. An explicit parallel-prefix compare in the RTL closed
the gap on paper but added 6,200 cells, so it was not kept. Two synthesis
settings were tried instead, each through the whole flow to route.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells
     - tree WNS (ps)
     - global route WNS (ps)
     - routed WNS (ps)
     - routed TNS (ps)
   * - s04a
     - medium effort (as r03)
     - 120,200
     - -5.6
     - -28.9
     - -9.7
     - -36
   * - s04b
     - high effort
     - 115,579
     - -95.8
     - -81.5
     - -46.5
     - -8,615
   * - s04c
     - high effort, late derate 1.10
     - 117,351
     - -5.2
     - +1.2
     - +5.2
     - 0

s04c is kept (``tools/tools.mk``). High effort alone moved work into the
setup stages, whose paths the estimate met with nothing in hand. The
derate of 1.10 on cells and wires, 5% over the layout's, keeps a margin on
every path. Runs at 4 and 8 threads gave the same figures.

Sign-off timing of r03
----------------------

``signoff run --only slack`` on the r03 layout read setup 9 ps better than
the flow's repair, and hold up to 7 ps worse at the fast corner:

::

    fail setup/func/SS: -0.000973 ns, u_walk.column_multiples[64]$_DFF_P_/QN to u_lane_gen[0].u_lane.skid_valid$_DFFE_PP_/D; 2 of 59760 endpoints miss
    fail hold/func/FF: -0.006846 ns, core_rst_n to u_core_rst.port_reset$_DFF_P_/D; 36 of 59760 endpoints miss, by 0.03491 ns in all

The repair after routing now pads hold to 6 ps (f04: setup +5.1 ps, hold
+6.1 ps by the flow's figures, no router violation).
