First synthesis and lane count
==============================

We synthesized the lane and edge setup alone at the full clock, then every
unit alone, then the whole block at each accepted lane count. The RTL is
that of commit 6fb7359, synthesized at the slow corner with LVT and SLVT
cells, registers kept by name, and the core clock of 689.655 ps.

Units alone
-----------

A unit alone gets the core clock on its clock port and a fifth of the
period at its ports. Its slack is a guide only, because the unit's own
neighbours are not there.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells
     - registers
     - area (um2, with macros)
     - slack (ps)
   * - ``nqb_lane``
     - 13,000
     - 7,572
     - 654
     - 948
     - +1
   * - ``nqb_edge_setup``
     - 12,000
     - 22,009 to 22,303
     - 2,551
     - 2,926
     - -43 to -48
   * - ``nqb_merge_bank``
     - 2,600
     - 6,912
     - 1,974
     - 4,175
     - +8
   * - ``nqb_block_queue``
     - 5,000
     - 14,523
     - 4,088
     - 5,298
     - +4
   * - ``nqb_mt_walk``
     - 5,000
     - 13,506
     - 2,923
     - 1,985
     - +4
   * - ``nqb_xbar``
     - 2,000
     - 5,990
     - 1,664
     - 889
     - +1
   * - ``nqb_axi_wr``
     - 2,000
     - 5,771
     - 1,700
     - 854
     - +10
   * - ``nqb_frame_ctrl``
     - 1,200
     - 2,522
     - 707
     - 358
     - +6

The setup unit misses on its own outputs (``s5_bu`` and ``s5_au`` to
``out_prim``), where the unit run puts a fifth of the period outside. In
the block those outputs go straight into the walker's registers, so the
miss says little. Its worst internal path (``s3_a_window`` to ``s4_row1``,
-37 ps by the estimate) runs through three full adders in a ripple before
the carry tree and is worth a look in the RTL.

Whole block
-----------

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, with 28,712 of macros)
     - slack by the estimate (ps)
     - SLVT share
   * - 2
     - 134,494
     - 31,581
     - 47,764
     - -4
     - 16.1%
   * - 3
     - 145,611
     - 32,296
     - 49,043
     - -4
     - 18.5%
   * - 4
     - 155,647
     - 33,011
     - 50,132
     - -4
     - 17.8%
   * - 5
     - 164,100
     - 33,726
     - 51,215
     - -36
     - 19.4%

Each lane adds about 10,000 cells. The rest of the block is about 114,000
cells, against some 52,000 planned, and the back end holds most of it:
eight merge banks at 6,900 cells each (55,000), the block queue (14,500),
the walker (13,500) and edge setup (22,000). The banks alone hold 15,840
registers.

Diagnosis
---------

No lane count comes near 80,000 cells, and even two lanes are above the
110,000 cells that one sign-off run fits on ASAP7. The lane count nearest
80,000 is 2, but that alone does not bring the block within the sign-off
limit, so the planned size has to be corrected in the specification or the
back end reduced in the RTL. Neither is a layout matter. The worst
register counts per bank (tail-line stage registers, the merge register and
the out register, each 512 bits) are the first place to look.

The block was laid out at ``LANES = 4`` as committed, to prove the flow at
full size (run p01). The RTL then set ``LANES = 2`` and dropped the bank's
512-bit data register and a crossbar spare per bank (commit 8e08ac3), which
gave 120,018 cells, 26,873 registers and 45,236 um2. That is still 9% over
the 110,000 cells of one sign-off run and 50% over the planned size.

Unchecked
---------

The estimate's slack counts no placement. The cell counts include the
kept registers that signoff's RTL check needs (about 5% by the tool's own
figure).
