Newquay-BIN interface
=====================

The block has a primitive stream on the west edge, an AXI4 write master on
the east edge, and an AXI4-Lite register slave with its interrupt on the
south edge. Formats and the tile test are in the Newquay-BIN specification
(sections Formats and Tile test).

Ports
-----

Every input is registered at its edge, except ``m_axi_awready`` and
``m_axi_wready``, which drive only the enables of their output register
slices, and ``s_axil_bready`` and ``s_axil_rready``, which pass one gate
into their channel's valid flop, so that a valid falls in the cycle after
its handshake. ``core_rst_n`` and ``reg_rst_n`` are registered as well,
and also reach the valid flops of their AXI channels and, for
``reg_rst_n``, the ``irq`` flop unregistered (the specification's section
Resets). Every output is driven by a register at
its edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.45 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 725 MHz, divided from ``core_clk``, rising edges
       aligned
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core, active low; also ARESETn of the
       AXI4 write master
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - synchronous reset of the registers, active low; also ARESETn of
       the AXI4-Lite slave
   * - ``prim_valid``
     - in
     - 1
     - core_clk
     - primitive valid
   * - ``prim_ready``
     - out
     - 1
     - core_clk
     - primitive ready
   * - ``prim_data``
     - in
     - 256
     - core_clk
     - primitive or end-of-frame token
   * - ``m_axi_awaddr``
     - out
     - 40
     - core_clk
     - block address, 64-byte aligned
   * - ``m_axi_awvalid``
     - out
     - 1
     - core_clk
     -
   * - ``m_axi_awready``
     - in
     - 1
     - core_clk
     -
   * - ``m_axi_wdata``
     - out
     - 512
     - core_clk
     - one block
   * - ``m_axi_wvalid``
     - out
     - 1
     - core_clk
     -
   * - ``m_axi_wready``
     - in
     - 1
     - core_clk
     -
   * - ``m_axi_bresp``
     - in
     - 2
     - core_clk
     -
   * - ``m_axi_bvalid``
     - in
     - 1
     - core_clk
     -
   * - ``m_axi_bready``
     - out
     - 1
     - core_clk
     -
   * - ``s_axil_awaddr``
     - in
     - 12
     - reg_clk
     - byte address; bits 1:0 are ignored
   * - ``s_axil_awvalid``
     - in
     - 1
     - reg_clk
     -
   * - ``s_axil_awready``
     - out
     - 1
     - reg_clk
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - reg_clk
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - reg_clk
     - ignored; every write is a whole word
   * - ``s_axil_wvalid``
     - in
     - 1
     - reg_clk
     -
   * - ``s_axil_wready``
     - out
     - 1
     - reg_clk
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - reg_clk
     - OKAY or SLVERR
   * - ``s_axil_bvalid``
     - out
     - 1
     - reg_clk
     -
   * - ``s_axil_bready``
     - in
     - 1
     - reg_clk
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - reg_clk
     - byte address; bits 1:0 are ignored
   * - ``s_axil_arvalid``
     - in
     - 1
     - reg_clk
     -
   * - ``s_axil_arready``
     - out
     - 1
     - reg_clk
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - reg_clk
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - reg_clk
     - OKAY or SLVERR
   * - ``s_axil_rvalid``
     - out
     - 1
     - reg_clk
     -
   * - ``s_axil_rready``
     - in
     - 1
     - reg_clk
     -
   * - ``irq``
     - out
     - 1
     - reg_clk
     - interrupt, active high, a level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - scan chain outputs

The AXI4 fields that are not ports are tied at integration: ``AWLEN`` 0,
``AWSIZE`` 3'b110 (64 bytes), ``AWBURST`` INCR, ``WSTRB`` all ones,
``WLAST`` 1, and no IDs. ``AWPROT`` and ``ARPROT`` of the AXI4-Lite slave
are not ports.

Timing at the ports
-------------------

Port budgets count from the mean arrival of the port's clock at the
registers behind it. Each input is driven by a BUFx4 cell of the LVT
library, standing for a neighbouring block's port buffer, and each output
drives 5 fF, a neighbour's input register and a short wire across the
boundary. Every minimum delay is zero.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func``
     - budget in ``shift``
   * - ``prim_*``
     - core_clk
     - 280 ps in and out
     - as in ``func``
   * - ``m_axi_*``
     - core_clk
     - 345 ps in and out
     - as in ``func``
   * - ``s_axil_*``, ``irq``
     - reg_clk
     - 620 ps in and out
     - as in ``func``
   * - ``core_rst_n``
     - core_clk
     - 345 ps
     - as in ``func``
   * - ``reg_rst_n``
     - reg_clk
     - 690 ps
     - as in ``func``
   * - ``scan_in``, ``scan_out``
     - the chain's own clock
     - half its period
     - 3 ns on the 10 ns test clock
   * - ``scan_en``
     - core_clk
     - held at 0
     - 3 ns on the 10 ns test clock

In ``shift`` both clock ports carry the 100 MHz tester clock. Of its 10 ns
period, 3 ns are kept for the chip's pads and test wiring on each side.

Primitive stream
----------------

A transfer takes place in a cycle in which ``prim_valid`` and
``prim_ready`` are both high. ``prim_data`` carries a primitive or, with
bit 176 set, the end-of-frame token. The block takes primitives into the
core only between frame start and the end-of-frame token. A small input
buffer can accept a few transfers at other times, then ``prim_ready``
falls until the next frame starts. ``prim_ready`` is low in every cycle
in which the core logic is in reset, as the specification's section
Resets defines it.

AXI4 write master
-----------------

Each write is one beat of 64 bytes. The master offers each block on AW
and W, and each channel completes on its own handshake, so either channel
can run up to two blocks ahead of the other. At most 32 writes are
outstanding, that is, issued on AW and not yet answered on B.
``m_axi_bready`` is low while the core logic is in reset and in the first
cycle after it, and high otherwise. Responses return in order, as AXI4 requires for one ID. The
order of block writes is free, because every block has its own address
and completion waits for every response.

Registers
---------

Registers are 32 bits wide at byte addresses on the AXI4-Lite slave. Bits
not listed read as zero, and writes to them are ignored. Software must
write zero to them all the same, because a later version can give them a
meaning: ``IRQ_ENABLE`` bit 4 had none before version 0x02.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x4E51, 15:8 version 0x02, 7:0 ``LANES``
   * - 0x004
     - ``CTRL``
     - WO
     - 0 ``START`` (write 1); reads as zero
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``BUSY``, 1 ``CORE_RESET``, 2 ``OVERFLOW``, 3 ``ERROR``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0 ``DONE``, 1 ``OVERFLOW``, 2 ``ERROR``, 3 ``ABORTED``, 4 ``REFUSED``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 4:0, one for each bit of ``IRQ_STATUS``
   * - 0x014
     - ``LIST_BASE_LO``
     - RW
     - 31:6 address bits 31:6
   * - 0x018
     - ``LIST_BASE_HI``
     - RW
     - 7:0 address bits 39:32
   * - 0x01C
     - ``LIST_LIMIT``
     - RW
     - 27:0 region size in blocks
   * - 0x020
     - ``HEAD_BASE_LO``
     - RW
     - 31:6 address bits 31:6
   * - 0x024
     - ``HEAD_BASE_HI``
     - RW
     - 7:0 address bits 39:32
   * - 0x028
     - ``SCREEN``
     - RW
     - 12:0 ``WIDTH``, 28:16 ``HEIGHT``, in pixels
   * - 0x02C
     - ``BLOCKS_USED``
     - RO
     - 28:0 list blocks handed out in the current or last frame
   * - 0x030
     - ``ENTRIES_DROPPED``
     - RO
     - 31:0 entries dropped by overflow in the current or last frame
   * - 0x034
     - ``PRIMS_DISCARDED``
     - RO
     - 31:0 primitives discarded (out of range or zero area) in the
       current or last frame
   * - 0x038
     - ``ERROR_ADDR_LO``
     - RO
     - 31:0 address bits 31:0 of the first failing write of the frame
   * - 0x03C
     - ``ERROR_ADDR_HI``
     - RO
     - 7:0 address bits 39:32, 9:8 its B response

Every RW register resets to zero on ``reg_rst_n``. The RO counters and
error fields belong to the core: they are cleared at frame start and by
``core_rst_n``, and hold their values after a frame. ``STATUS.OVERFLOW``
and ``STATUS.ERROR`` describe the current or last frame.

Write and read responses
~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes a write when both ``s_axil_awvalid`` and
``s_axil_wvalid`` are high, and answers it on B. It has one write and one
read in flight at most. A write or read to an address beyond 0x03F, and a
write to a read-only register, gets SLVERR and changes nothing. A read of
``CTRL`` returns zero with OKAY. A write takes effect, and ``irq``
follows it, in the cycle in which its B response is raised.

``START`` is accepted with OKAY when ``STATUS.BUSY`` and
``STATUS.CORE_RESET`` are both zero. It then sets ``BUSY``, and the core
takes the frame. Otherwise the write is refused with SLVERR and nothing
changes. A write to ``CTRL`` with bit 0 clear has no effect and gets OKAY.

``STATUS.BUSY`` is set from an accepted ``START`` until the core reports
the frame complete or aborted. ``STATUS.CORE_RESET`` is set while the
core is in reset.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. The
bits of ``IRQ_STATUS`` are set by events and cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - ``DONE``
     - a frame has completed: every block and the head table are written
       and every B response has returned
   * - ``OVERFLOW``
     - the list region first ran out in the frame
   * - ``ERROR``
     - the first B response other than OKAY in the frame
   * - ``ABORTED``
     - a core reset ended a frame that had been accepted, whether or not
       the core had taken it
   * - ``REFUSED``
     - a write of ``START`` was refused with SLVERR, for a cause given
       under Write and read responses

When an event and a write that clears its bit fall in one cycle, the event
wins and the bit stays set. ``DONE`` is raised and ``BUSY`` reads zero
within 8 ``core_clk`` cycles of the frame's last B response, ``ERROR``
within 8 of the frame's first failing response, ``ABORTED`` and
``CORE_RESET`` within 8 of the core logic entering reset, and
``CORE_RESET`` clears within 8 of it leaving reset. ``reg_rst_n`` clears
every bit of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and holds ``irq`` low from
the first ``reg_clk`` edge that samples it low.

``REFUSED`` lets a command path that posts its writes, and never reads the
B response, see that a ``START`` was lost. It is set only by a write to
``CTRL`` at 0x004 with bit 0 set that is answered with SLVERR. An accepted
``START``, a write to ``CTRL`` with bit 0 clear, and a write to any other
address, whatever its response, leave it unchanged. The bit is set in the
cycle in which the SLVERR response is raised on B, and ``irq`` rises in
that cycle when ``IRQ_ENABLE`` bit 4 is set.

Every write of ``START`` therefore ends in exactly one of two ways: OKAY,
after which the frame raises ``DONE`` or ``ABORTED``, or SLVERR with
``REFUSED``. The one exception is a register reset before that event,
which clears ``IRQ_STATUS`` and drops a ``DONE`` that falls inside it.
``REFUSED`` reads zero until the write's response has been raised, so
software must wait for ``DONE``, ``ABORTED`` or ``REFUSED`` and never take
a zero read of ``REFUSED`` as acceptance.

Release 1.2 added ``REFUSED``, its enable bit and version 0x02 of ``ID``.
Software that finds version 0x01 must read the B response of each
``START`` instead, and sets ``IRQ_ENABLE`` bit 4 only after it has read
version 0x02.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - consecutive primitives on one macro-tile
     - entries are appended in arrival order; the tail line is forwarded
       inside the bank, at full rate
   * - two lanes on one bank in one cycle
     - cannot happen: the entries of one cycle come from one window,
       whose macro-tiles lie in eight different banks
   * - ``START`` while busy
     - refused with SLVERR, and ``REFUSED`` is set; the running frame is
       not changed
   * - ``START`` while the core is in reset
     - refused with SLVERR, and ``REFUSED`` is set
   * - ``START`` in the cycles around the start or end of a core reset
     - the register side decides from its own registered copy of the
       core's reset state, so each such write is either accepted, and
       later ends in ``ABORTED`` or ``DONE``, or refused with ``REFUSED``;
       none is lost
   * - ``REFUSED`` event and a write that clears it
     - cannot meet: the event is raised by a write, and the slave takes
       one write at a time, so no clearing write is taken in the same
       cycle; the rule that the event wins holds for it as for the other
       bits
   * - ``REFUSED`` event and a write of ``IRQ_ENABLE``
     - cannot meet, for the same reason; an enable written later raises
       ``irq`` from a bit that is still set
   * - read of ``IRQ_STATUS`` and a refused ``START`` in one cycle
     - both are served; the read returns the value from before the
       write, with ``REFUSED`` as it was
   * - ``REFUSED`` event and ``reg_rst_n``
     - a ``START`` refused in the last cycle before ``reg_rst_n`` is
       first sampled low loses its SLVERR response, sets ``REFUSED``
       without raising ``irq``, and the reset clears the bit; once the
       reset is sampled, the AXI4-Lite master, reset with the slave,
       sends no write and the slave takes none
   * - ``START`` accepted, then a core reset before the core takes it
     - the start is cleared, ``ABORTED`` is raised, and the core stays
       idle after the reset
   * - register write during a frame
     - takes effect at the next ``START``
   * - AXI4-Lite read and write to one register in one cycle
     - both are served; the read returns the value from before the write
   * - end of frame with writes outstanding
     - ``DONE`` waits for every B response, the head table included
   * - list region runs out
     - see the specification, section Overflow; the frame completes and
       raises ``DONE`` as well as ``OVERFLOW``
   * - AXI error response
     - ``ERROR`` with the first failing address; the frame completes
   * - primitives after the end-of-frame token
     - wait on the stream until the next frame starts, and belong to it
   * - ``core_rst_n`` alone in mid-frame
     - the frame is lost; the write master drops its outstanding writes
       (the interconnect is reset with it); registers keep their values;
       ``ABORTED`` is raised; the next ``START`` runs a fresh frame
   * - ``reg_rst_n`` alone in mid-frame
     - registers, interrupt and the AXI4-Lite slave reset; the frame
       continues on its copied parameters; when it completes after the
       register reset has ended, ``BUSY`` falls and ``DONE`` is raised;
       a frame that completes while ``reg_rst_n`` is asserted raises no
       ``DONE``, and ``BUSY`` reads zero afterwards; a write whose
       handshake completed before ``reg_rst_n`` was asserted takes
       effect, although its response can be lost in the reset
   * - both resets together
     - the block returns to its reset state
