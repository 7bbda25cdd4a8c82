Integration notes
=================

Newquay-BIN is one hardened block with its own clock tree and power grid.
The GPU places two copies, one behind each geometry front end. These
notes list what the chip must provide and what it receives. Ports,
registers and port budgets are in the interface specification.

Clocks and resets
-----------------

* ``core_clk`` (1.45 GHz) and ``reg_clk`` (725 MHz) come from the GPU's
  clock controller, which divides ``reg_clk`` from ``core_clk``. Both must
  arrive with rising edges aligned at the block's pins, since paths
  between them are timed in one core period with no synchronizer.
* The block's trees are built to at most 380 ps of insertion on
  ``core_clk`` and 450 ps on ``reg_clk``, to match the neighbours'
  balanced trees. The measured figures are in the README.
* ``core_rst_n`` and ``reg_rst_n`` are synchronous and active low, each
  timed on its own clock. ``core_rst_n`` must be held for at least 16
  ``core_clk`` cycles and ``reg_rst_n`` for at least 8 ``reg_clk``
  cycles, with both clocks running.
* ``core_rst_n`` is also ARESETn of the AXI4 write interface, so the
  interconnect must be reset with it. ``reg_rst_n`` is ARESETn of the
  AXI4-Lite interface.

Tied fields
-----------

The AXI4 write master issues single 64-byte beats and has no ports for
the fixed fields. The integration ties them:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``AWLEN``
     - 0
   * - ``AWSIZE``
     - 3'b110
   * - ``AWBURST``
     - 2'b01 (INCR)
   * - ``WSTRB``
     - all ones
   * - ``WLAST``
     - 1
   * - ``AWID``, ``BID``
     - one fixed ID; responses must return in order
   * - ``AWPROT``, ``ARPROT`` (AXI4-Lite)
     - as the system requires; the block does not read them

Software sequence
-----------------

#. Reserve the list region (``LIST_LIMIT`` blocks of 64 bytes at
   ``LIST_BASE``) and the 2 KiB head table at ``HEAD_BASE``, both 64-byte
   aligned.
#. Write ``LIST_BASE``, ``LIST_LIMIT``, ``HEAD_BASE`` and ``SCREEN``,
   then ``START``. A ``START`` that gets SLVERR was refused, because the
   block was busy or the core was in reset.
#. Send the frame's primitives and then the end-of-frame token on the
   stream.
#. Wait for ``DONE`` (interrupt or ``STATUS.BUSY``). Then read
   ``BLOCKS_USED``, ``ENTRIES_DROPPED``, ``PRIMS_DISCARDED`` and, if
   ``ERROR`` is set, ``ERROR_ADDR``.

The next frame's parameters can be written while a frame runs. They take
effect at the next ``START``.

Pins
----

The die is 333.234 x 257.310 um. Signal pins are 0.024 x 0.084 um on M5
(south and north) and 0.084 x 0.024 um on M4 (west and east). Positions
are pin centres in um from the die's lower-left corner, along the edge: y
on the west and east edges, x on the south and north edges. The ports that
nothing inside reads (reserved primitive bits, the AXI4-Lite strobes and
byte offsets) have rows of their own, so that the other rows give the
ranges of the pins in use. The supply pins are the M7 straps over the
whole core. The table is generated from the final DEF by ``make pin-map``
(``scripts/pin_map.py``), and ``FLOW_DIR`` names another layout.

.. include:: pin_map.rst

Scan
----

Thirty-two chains run between ``scan_in`` and ``scan_out`` on the north
edge. Each chain holds flops of one clock only. ``scan_en`` must be held
at 0 in functional mode. In shift mode both clock ports carry the test
clock, at most 100 MHz.

The chains are shared between the clocks in proportion to their flops.
They are stitched by location on the global placement, and their ports
are placed above the chain ends. After the clock tree each chain takes
the flops of one clock leaf one after another, with its ends and its
length kept, and each ``scan_out`` is driven by a buffer of its own. In
the frozen netlist they are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - ``scan_out``
   * - 0 to 18
     - ``core_clk``
     - 869
     - inverted
   * - 19 to 30
     - ``core_clk``
     - 868
     - true
   * - 31
     - ``reg_clk``
     - 497
     - inverted

Every scan flop drives the next one from its inverting output, so a chain
of odd length shifts out the complement of what was shifted in. A bit
applied to ``scan_in`` before shift clock k is seen at ``scan_out`` before
shift clock k + L, where L is the chain's length. Chains start and end on
ungated flops, so their ports are timed on the clock port itself.

Physical views
--------------

The hand-off views are the routed GDS, the netlist, the abstract LEF
with M7 as its top layer and supply pins on M7, the Liberty views of the
slow, typical and fast corners, the SPEF and the SDC of each mode. They
are built under ``build/views`` by ``make views`` from the routed layout. The block uses no layer
above M7, as the derivative without M8 and M9 requires.
