Run s12b: clock gates on idle registers (release 2.0)
=====================================================

Sign-off's power check of release 1.2 gave 77.7 mW of logic power on the
workload at the typical corner: 13.9 mW in the clock network, 36.1 mW in
registers and 27.7 mW in other logic. The target for 2.0 is 70.0 mW on the
same run. Its per-instance report, grouped by register name, put the
largest share in enable flops that had no clock gate and were clocked in
every cycle while they held:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - power (mW)
     - activity at the workload
   * - ``u_queue.tag_memory``
     - 1,856
     - 3.43
     - never written, since the write slave is always ready
   * - ``u_axi.pending_addr``
     - 1,088
     - 1.95
     - one entry of 32 written per take
   * - ``u_bank.line_closed``, ``line_valid``
     - 1,024
     - 1.87
     - set once for each list of a frame
   * - ``u_bank.m_next``, ``fresh_index``
     - 448
     - 0.80
     - loaded on about a quarter of the cycles
   * - frame parameters, register file
     - 314
     - 0.30
     - loaded once a frame

An idle enable flop costs about 1.8 uW there, and a gated one about
0.1 uW.

Change
------

Each group above now sits behind its own ``nqb_clock_gate``, which is held
open during its domain's reset and by ``scan_en``:

* queue tag memory: eight gates, one for each group of eight entries,
  open when one of the group is written; the pending tag behind one gate
  that opens on a queue read; the staged address moved behind its stage's
  existing gate;
* write master: eight gates over the 32 outstanding addresses, one for
  each group of four;
* merge bank: one gate over the line valid and closed flops, open on a new
  list, a closing list and frame start; one over ``m_next`` (open on a
  merge load or a link patch); one over ``fresh_index``;
* frame control: one gate over the frame parameters, open on a taken
  ``START``;
* register block: one gate over the frame registers (open on an applied
  write) and one over the command's parameters (open on an accepted
  ``START``). The block takes ``scan_en`` as the gates' test enable.

Every gated register keeps its own load condition in the RTL, and its gate
opens in every cycle in which that condition can hold. The register
therefore takes the same value in every cycle as before, from any start
state, and the change is one of clock power only. This keeps the enable
multiplexers of about 4,800 flops, which a gate could otherwise replace,
so that every register compares one to one with 1.2.

The line valid and closed flops are valid flops, which the plan had
excluded from gating (review row R12). Their gate opens on both clears,
the reset and frame start, and on the two events that set or clear one
line, so the reset reaches them from any start state; the plan's clock
section now says so. The queue's address tags are block addresses, not
valid tags, and are not covered by R12.

Checks
------

* Testbench: ``signoff run --only design,bench`` passed all 16 items, with
  the workload at 982.5 primitives and 1,964.9 entries per 1,000 cycles and
  46,578 cycles, as in 1.2.
* Equivalence of each changed unit, synthesized alone, against its RTL at
  ``08842b1`` (``make change-equiv UNIT=...``, clock gates read as
  enables, registers free): ``nqb_block_queue`` 127 s, ``nqb_axi_wr`` 73 s,
  ``nqb_merge_bank`` 9 s, ``nqb_frame_ctrl`` 2 s and ``nqb_reg_axil`` 3 s,
  all EQUIVALENT. ``nqb_reg_axil`` gained the input ``test_enable``, which
  the reference takes unread. The self-test of the register block's proof
  failed a copy with one gate changed, as it must. The unit proofs of run
  s12a (``make unit-equiv``) have since been merged into this target.
* The whole block against the 1.2 RTL gave no answer, in 1,000 s
  (exit 2, 5,721 registers without a partner) and again in 1,200 s with
  both resets named (``CHANGE_RESET``). ``newquay_bin.sv``, whose only
  change connects ``scan_en`` to the register block's new test enable, is
  therefore not proved on its own.
* Synthesis with the 1.2 settings: 114,069 cells against 115,871 for the
  1.2 RTL in the same run of the tools, with 27,426 registers in both and
  124 clock gates against 80. Both meet the clock by synthesis's layout
  estimate.

Power scripts
-------------

``make power-workload`` runs the testbench's workload on a netlist,
copies the activity of each net to the pins of the cells on it and reads
it into OpenROAD's power report at the typical corner, with the netlist's
parasitics where given. ``make power-idle`` does the same for
``tests/power/idle_tb.sv``, which programs the bases, the limit, the
screen size and ``IRQ_ENABLE`` and then holds both clocks running with no
primitive for 10,000 core cycles; the window covers only those cycles.
``make power-gates`` binds a counter to every clock gate in an RTL run of
the workload. Each fails on a missing input or a failed run; the power
report also fails below 95% of pins annotated, which it did on the first
attempt (0.0%), when the activity was still given by net.

On the 1.2 final netlist with sign-off's TT parasitics the workload gives
76.0 mW of logic against sign-off's 77.7 (2% lower), with 587,484 pins,
the count that sign-off annotated. SRAM power differs more (104.8 mW
against 183.1), because sign-off adds the specification's SRAM figures to
the macros' Liberty power.

Results
-------

Workload, mode func, typical corner, in mW. The synthesized netlists have
no clock tree and no wires, so only their difference carries over to the
layout.

.. list-table::
   :header-rows: 1

   * - netlist
     - clock network
     - registers
     - other logic
     - logic
     - SRAMs
   * - 1.2 final, TT parasitics (sign-off)
     - 13.94
     - 36.05
     - 27.72
     - 77.71
     - 183.13
   * - 1.2 final, TT parasitics (power-workload)
     - 13.44
     - 35.45
     - 27.15
     - 76.04
     - 104.78
   * - 1.2 RTL, synthesized
     - 1.67
     - 26.04
     - 20.56
     - 48.27
     - 104.78
   * - 2.0 RTL, synthesized
     - 1.77
     - 18.58
     - 20.09
     - 40.44
     - 104.78

The gates save 7.8 mW of logic on the synthesized netlists (7.5 mW of it
in registers). Taken off sign-off's 77.7 mW this gives about 69.9 mW
before layout, just inside the 70.0 mW target. The tree should add to the
saving, since the leaf buffers behind a closed gate no longer switch
(about 4,400 mostly idle flops, 16% of the registers, against 10.6 mW of
leaf buffers in 1.2), while the 44 new gates and their branches add buffers of their
own. Neither is known before the tree is built.

Idle power, same corner and report, in mW:

.. list-table::
   :header-rows: 1

   * - netlist
     - clock network
     - registers
     - other logic
     - logic
     - SRAMs
     - total
   * - 1.2 final, TT parasitics
     - 5.87
     - 9.69
     - 0.32
     - 15.88
     - 104.76
     - 120.64
   * - 1.2 RTL, synthesized
     - 0.04
     - 9.36
     - 0.26
     - 9.66
     - 104.76
     - 114.43
   * - 2.0 RTL, synthesized
     - 0.07
     - 1.85
     - 0.24
     - 2.15
     - 104.76
     - 106.92

At idle the 2.0 netlist keeps 1.85 mW in registers that are clocked in
every cycle (control, valid and count flops, the reset pipelines and the
register block's status samples), against 9.36 mW for the 1.2 RTL. On the
1.2 layout the ungated part of the tree adds 5.9 mW at idle.

Enabled share of the workload's 46,578 core cycles, from ``make
power-gates`` (124 gates, mean 0.254):

.. list-table::
   :header-rows: 1

   * - gates
     - enabled
   * - queue tag groups (8) and pending tag
     - 0
   * - write master address groups (8)
     - 0.049 each
   * - bank line state (8)
     - 0.0014
   * - bank link index, fresh index (16)
     - 0.242, 0.241
   * - frame parameters, register block (3)
     - at most 0.0004
   * - setup, walker, lane and input stages
     - 0.963
   * - bank stage and merge registers, crossbar heads
     - 0.241
   * - bank out register, its link
     - 0.057, 0.105
   * - queue row and stage registers
     - 0.197
   * - write master output slices
     - 0.395

Not done
--------

* No layout was built, so the 2.0 figure on the final netlist, the tree's
  share and timing of the new gate enables are open. The line gate's
  enable comes from the merge loop's closing term, which already fed the
  closed flops' D pins.
* The 20-million-cycle side-by-side comparison of old and new units was
  not run here.
* Sign-off's gate-level check was not run (it took three hours in the 1.2
  release run, and needs a final netlist). In its place the synthesized
  2.0 netlist ran the testbench in the simulator from random start states
  (``workload`` and ``core_reset`` with seed 11, ``reg_reset`` with seed
  23) and from all ones (``core_reset``), and every run passed, the
  workload with its 1.2 figures. The project's four-state check passed on
  the RTL and the synthesized netlist, three seeds each.
* The enable multiplexers of the gated registers could go where a
  register has no reset, which would save area, but the change would then
  no longer compare register by register and needs a proof from reset.
