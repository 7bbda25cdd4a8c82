s12c3: hold cells on D pins and the gated branches
==================================================

After s12c2, 608 of the 703 hold cells at global route sit on flop D
pins. We counted them by the clock group of the flop that they feed:

.. list-table::
   :header-rows: 1

   * - capturing group
     - D-pin hold cells
     - fed from
   * - ``u_prim_in.u_skid_gate``
     - 209
     - ``prim_data`` ports
   * - ``u_prim_in.u_main_gate``
     - 86
     - ``prim_data`` ports
   * - ``u_bank_gen[6].u_bank.u_s1_gate``
     - 70
     - ``u_xbar.g_bank[6]`` head registers
   * - ``reg_clk``, ungated
     - 61
     - ``s_axil_*`` ports and ``core_clk`` registers
   * - ``u_walk.u_w2_gate``
     - 42
     - ``u_walk.u_prim_gate``
   * - ``u_bank_gen[1].u_bank.u_s1_gate``
     - 35
     - ``u_xbar.g_bank[1]`` head registers
   * - ``u_setup.u_s3_gate``
     - 25
     - ``u_setup.u_s2_gate``
   * - others
     - 29
     -

Port inputs
-----------

Half of them hold the primitive stream's input registers. The constraints
time ``prim_data`` from the mean clock arrival with a minimum delay of 0,
and hold takes the early arrival of that mean against the late arrival of
the capturing flop, 5% apart on about 190 ps of tree at the fast corner.
The input registers end within 2 ps of the mean (191 ps against 190), so
the tree is not the cause. A register clocked about 25 ps early would need
no cell, which the sign-off check of port registers (within 30 ps of the
mean) only just allows, so we left it.

Skew between gated groups
-------------------------

The crossbar's head registers feed each bank's first stage straight, 1 to
4 um apart. With every hold cell taken out of the tree stage's database,
the worst of them at the fast corner (placement parasitics) were:

::

    data -20.7 u_xbar.g_bank[6].item[65]/QN -> u_bank_gen[6].u_bank.s1_entry[65]/D
         launch clknet_leaf_9__032304_ (u_xbar.g_bank[6].u_head_gate)   184.4 ps
         capture clknet_leaf_3__032303_ (u_bank_gen[6].u_bank.u_s1_gate) 205.9 ps
         3 levels of the tree shared, 2.4 um apart

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - gate's clock input (ps)
     - registers' arrival, mean (ps)
   * - ``u_xbar.g_bank[6].u_head_gate``
     - 103
     - 121.5
     - 184.9
   * - ``u_bank_gen[6].u_bank.u_s1_gate``
     - 96
     - 160.0
     - 205.2
   * - ``u_bank_gen[6].u_bank.u_merge_gate``
     - 483
     - 121.7
     - 191.6
   * - all ``core_clk`` registers
     - 
     - 
     - 175 to 208

The tree builder places each gate beside its registers and balances the
gate's input with the other sinks. A small group such as a bank's first
stage (96 registers) hangs one level lower (six buffers above the gate
against five), and its registers end up to 20 ps after the large groups
around them. The bank stages of the north row (banks 4 to 7) are the
latest, 198 to 207 ps. The two groups share only the first three levels,
so the derates count on almost the whole path.

Tries
-----

* ``-max_skew 25`` instead of 40 (s12c3a): the tree builder reached 18 ps
  of skew only by delaying the whole tree, 337.6 to 355.6 ps at SS (380
  allowed), setup fell to +0.8 ps at the tree stage, and global route held
  2,208 hold cells. Not kept.
* ``-may_skew 10`` (s12c3b): the same tree as s12c2 to the picosecond, so
  the skew is not skew on purpose. Not kept.
* Retapping each gate whose registers end more than 5 ps after the clock's
  mean on a nearby ungated net (s12c3c): most gates found no earlier net
  within 60 um, and global route held 691 cells. The same against the
  groups that feed each gate within three cells (s12c3d) moved 23 gates,
  but the gates loaded leaf nets of other groups, the earliest writing
  flops of the banks came 14 ps later, and global route held 819.
* The same with a buffer of its own for each moved gate (s12c3e): bank 6's
  first stage went from 18.6 ps after its feeders to 15 ps before them,
  the tree stage padded 99 fewer D pins, and global route held 701 hold
  cells against 703, with 217 more buffers from setup repair. Not kept:
  it gained two cells for 30 buffers in the tree.

.. list-table::
   :header-rows: 1

   * - run
     - hold cells at global route
     - setup at global route (ps)
     - core_clk latency, tree stage (ps)
   * - s12c2
     - 703
     - +7.4
     - 262.7 to 290.5
   * - s12c3a, ``-max_skew 25``
     - 2,208
     - +3.7
     - 337.6 to 355.6
   * - s12c3b, ``-may_skew 10``
     - 703
     - +7.4
     - 262.7 to 290.5
   * - s12c3c, gates to the clock's mean
     - 691
     - +9.1
     - 262.7 to 290.5
   * - s12c3d, gates to their feeders
     - 819
     - +7.4
     - 262.7 to 290.5
   * - s12c3e, as s12c3d with a buffer each
     - 701
     - +8.2
     - 262.7 to 290.5

The D-pin cells inside the clock are left to the repairs. A gate placed
between the trunk and its group, rather than beside its registers, would
give the first stages the trunk's arrival, which the tree builder's own
placement of gates does not allow us to set; that remains open.

Not run: routing of the tries, which were judged at global route. The
arrivals above are from placement parasitics at the fast corner, with the
kit's wire values for the clock.
