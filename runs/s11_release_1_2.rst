Run s11: release 1.2, a metal-only ECO on spare cells
=====================================================

Release 1.2 adds ``REFUSED`` (bit 4 of ``IRQ_STATUS``), its enable bit
and ID version 0x02 to the register block, as a metal-only change on the
signed-off 1.1 database. The 1.1 sources and layout scripts stay as they
were, so ``make final`` rebuilds the 1.1 database. The change is a patch of
the RTL and one of the testbench in ``eco/``, which ``make eco-src``
applies to a copy, and a spare-cell patch of the 1.1 final database
(``eco/patch.tcl``).

Runs:

* s11a: the first patch, routed with the flow's defaults.
* s11b: the patch after the review of the change (row E5), routed with
  the flow's defaults; sign-off with ``--only
  structure,frozen,equiv,slack,electrical``.
* s11c: the same patch with every other wire held (``make eco-layout`` as
  committed); sign-off with ``--only frozen,equiv,slack,electrical,routing``.
* s11d: the release run, a clean checkout of ``72df0d8`` with ``make
  signoff SIGNOFF_FLAGS=--release`` at ``NUM_CORES=8``: SIGNOFF PASS.

Patch
-----

The new RTL needs two registers and a handful of gates. The 1.1 netlist
was read by simulating the register block's gates against the RTL's
signals, which named a net for every term that the change needs: the
write strobes of ``IRQ_STATUS`` and ``IRQ_ENABLE``, the decode of a
``START`` write, the refusal cause, the write handshake, the range check,
the read selects of 0x000, 0x00C and 0x010, and the inverted read values
of data bits 4 and 9. Each term is taken where it runs near the register
file. ``REFUSED`` is then

    next = not rst and (taken and start and cause and in range
                        or refused and not (clear strobe and data 4))

and the ID change needs no gate for bit 8, whose read term for 0x000 is
tied high, and one NAND for bit 9.

The first patch (s11a) drove the read data nets with x1 spares over the
120 to 150 um from the register file to the AXI4-Lite slice. The review
of the change found that such a net reaches 261 to 275 ps of transition
at SS against 320 ps (row E5), so the second patch joins the ``irq`` term
ahead of the BUFx6f that already drives ``irq``'s flop, and gives each
read net a spare BUFx2.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - drives
     - from c092 (um)
   * - ``spare_c092_dff_0``
     - DFFHQNx1
     - ``REFUSED`` (QN ``eco_refused_n``)
     - 0.0
   * - ``spare_c092_dff_1``
     - DFFHQNx1
     - ``IRQ_ENABLE`` bit 4 (QN ``eco_enable4_n``)
     - 0.6
   * - ``spare_c092_inv_0``, ``_mux2_0``
     - INVx2, AO22x1
     - enable bit's next state
     - 1.6, 0.9
   * - ``spare_c092_nand2_0``, ``_nand2_1``, ``_nor2_0``
     - NAND2x1, NOR2x1
     - the refusal event
     - 0.7 to 1.0
   * - ``spare_c088_aoi21_0``, ``spare_c092_nor2_1``, ``spare_c088_nor2_0``
     - AOI21x1, NOR2x1
     - ``REFUSED``'s next state
     - 31.3, 1.5, 32.0
   * - ``spare_c092_aoi21_0``, ``_inv_1``
     - AOI21x1, INVx2
     - ``irq``'s next state, into the existing BUFx6f
     - 1.5, 1.8
   * - ``spare_c092_oai21_0``, ``spare_c088_nor2_1``, ``spare_c089_nor2_0``, ``spare_c092_buf_0``
     - OAI21x1, NOR2x1, BUFx2
     - read data bit 4
     - 1.1 to 31.0
   * - ``spare_c088_nand2_0``, ``spare_c088_buf_0``
     - NAND2x1, BUFx2
     - read data bit 9 (ID version bit 1)
     - 30.6, 31.3
   * - ``spare_c092_tiehi_0``
     - TIEHIx1
     - read term of ID version bit 0
     - 1.1

``make eco-netlist`` prints each spare's place and distance. Four pins of
1.1 cells move to new nets: ``rebuffer15160/A`` (``irq``), ``_130389_/A``
(read bit 4), ``_169237_/A3`` (read bit 9) and ``_130406_/C`` (the tie).
19 spares are used, 13 of the register block's cluster c092 (all of it
but the TIELO) and the rest from c088 and c089 of the write master, the
nearest clusters. One inverter, ``_130412_``, is left driving nothing,
because its load moved to the new read bit 9.

Proofs
------

``make eco-equiv`` proves the patched 1.1 netlist equal to the
resynthesised netlist of the patched RTL, which is sign-off's
``files.synth``, in 31 s. The self-test proves a copy patched without the
tie of bit 8 and gets a counterexample at ``s_axil_rdata[8]`` in 40 s::

    Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one)
    eco-equiv: check exit 0 after 31 s
    Found difference for PO: s_axil_rdata[8] (index 0)
    eco-equiv-selftest: PASS (the patched netlist proves, the wrong patch gives a counterexample)

Sign-off's ``equiv`` compared the routed 1.2 netlist with the
resynthesised netlist and passed in s11b (732 s) and s11c (959 s). The
resynthesised netlist has 115,871 cells against 117,351 at 1.1: the
synthesis draws the whole design anew after any change of the text, so it
differs from 1.1 beyond the changed cones, while the logic outside them
is the same by the proof.

Routing and masks
-----------------

With the flow's defaults the router took M5 to M7 for the long new nets
and moved a few neighbours (s11a, 44 nets changed; s11b, 41). The global
route's layer range (``set_routing_layers -signal M2-M4``), a full
capacity adjustment of M5 to M7 and ``-critical_nets_percentage 0`` left
the result as it was, net for net. Holding every other wire as a special
net, with ``-top_routing_layer M4``, kept the new wiring on M2 to M4; with
all neighbours held, 11 spacing faults on M2 stayed between the abutting
spares of c092, and freeing every net of the cells beside the clusters
also moved 126 other nets, clock nets among them. The committed stage
frees only the 711 signal nets beside the used clusters whose wires stay
on M4 and below (s11c): 0 router violations, and 40 nets differ from
1.1, the 38 that the patch touches and two neighbours moved on M2 to M4.

``make check-masks`` on s11c (105 s)::

    INFO masks metal M2 (20/0) differs: 184 polygons, 1.331 um2
    INFO masks metal M3 (30/0) differs: 269 polygons, 13 um2
    INFO masks metal M4 (40/0) differs: 155 polygons, 11.59 um2
    INFO masks metal M5 (50/0) differs: 16 polygons, 5.475 um2
    INFO masks metal M6 (60/0) differs: 23 polygons, 0.2578 um2
    INFO masks metal M7 (70/0) differs: 12 polygons, 4.803 um2
    PASS masks only metal and via layers differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (105 s)

M2 to M4 and V1 to V3 carry the patch's wiring. V4 to V6 and M5 to M7
change only where shapes were taken away: five 1.1 nets that the patch
reconnects (``_038421_``, ``_038444_``, ``_038445_``, ``net20167``,
``net20174``) had wires up to M7, lose them when they are routed again,
and come back on M2 to M4. The supply nets did not change: the
SPECIALNETS sections of the 1.1 and 1.2 final DEF files are equal. Keeping those
wires was tried on two of the nets (a second routing pass for nets that
only gain a load), but the incremental global route takes away the wires
of every net whose pins change, so they were routed anew all the same.
The masks of the base layers (and M1) are unchanged.

Timing and the frozen check
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (s10c)
     - 1.2 (s11b)
     - 1.2 (s11c)
   * - setup at SS
     - +20.4 ps
     - +20.4 ps
     - +20.4 ps
   * - hold at FF, func and shift
     - +6.4 ps
     - +6.4 ps
     - +6.4 ps
   * - hold at TT, SS
     - +11.5, +14.9 ps
     - +11.5, +14.9 ps
     - +11.5, +14.9 ps
   * - wire length, of it M5, M6, M7 (um)
     - 1,589,936; 330,917; 295,414; 164,233
     - not run
     - 1,590,706; 330,690; 295,407; 164,083
   * - router violations
     - 0
     - 0 (flow log)
     - 0
   * - ``[frozen]`` cells added, removed, resized, moved
     - n/a
     - 1, 0, 0, 0
     - 1, 0, 0, 0
   * - ``[frozen]`` nets rerouted
     - n/a
     - 41
     - 40
   * - ``[frozen]`` base layers, clock tree, ports, pins, outline
     - n/a
     - 0 changes each
     - 0 changes each

The new paths are short ``reg_clk`` paths and none of them is among the
worst, so the slack figures are 1.1's to the last digit. The wire on M5
to M7 shrank by 227, 7 and 150 um, which is the removal described above. The ``[frozen]``
check gives one cell added while its base-layer item reports no change;
the ECO stage compares every cell's master, place and orientation before
and after the patch and finds none changed, and the start and final
instance lists that the check writes hold the same 313,584 names.

tool: ``[frozen]`` counts ``cells_added`` = 1 on release 1.2, and the
count is not true. The check's own report (``report.json``) gives only
the figure and names no cell. The files that the check itself writes in
its folder of run s11d were read: ``start.txt`` and ``final.txt`` list
the same 313,584 instances with the same master, location and
orientation line for line, the COMPONENTS sections of its ``start.def``
and ``final.def`` are identical (313,584 each), and the instance
statements of its ``start.v`` and ``final.v`` name the same cells with
the same masters. The only difference in its files is 19 more nets in the
final design (143,851 against 143,832), the new nets on the spares'
outputs. No cell was added.

What failed or went unchecked
-----------------------------

* The masks of V4 to V6 and M5 to M7 change, by removal only; the cause
  is above.
* The two new registers are not scanned. ``make check-scan`` on the s11b
  layout shifts all 32 chains (27,424 flops, 1,125 cycles), as at 1.1.
* The resynthesised netlist is not structurally close to 1.1's outside
  the changed cones; only the proofs hold it to 1.1.

Release run s11d
----------------

A clean checkout of ``72df0d8``, placed beside the lock, ran ``make
signoff SIGNOFF_FLAGS=--release`` at ``NUM_CORES=8``. An earlier start on
``07a6846`` was stopped after its views and check-views steps failed: the
ECO's make include was read after the includes whose rules name the
final files as prerequisites, so they read ``/6_final.gds``. The include
now comes first.

The layout repeated s10c's 1.1 database stage by stage (every DEF
identical) and s11c's ECO (final DEF identical), in 40 minutes. The
sign-off command started in the background, and all 21 of the project's
own steps passed beside it within 96 minutes: both proofs, the mask
comparison, views, the six insertion runs, SRAM taps and hold cells, hold
correlation, stack, layers, SLVT share, scan shift, four-state runs of
the 1.2 RTL and netlist, floorplan stages and the self-tests::

    PASS insertion core_clk func slow max 323.0 ps (limit 380), min 218.5, mean 288.5 over 27137 pins
    PASS insertion reg_clk func slow max 272.9 ps (limit 450), min 267.7, mean 271.2 over 499 pins
    taps lead min 26.3 ps, mean 44.9 ps, max 71.9 ps over 26 macros
    hold delay cells 2726: sram 663, scan 1003, data 887, other 178; 5 feed more than one kind and count under each
    PASS slvt_share 17.00% of 136855 cells (limit 28%)
    INFO scan core_clk: 31 chains of 868 to 869 flops
    INFO scan reg_clk: 1 chains of 497 to 497 flops

Insertion, taps and hold cells are those of 1.1 to the last digit, as an
untouched tree should give. The command ended after 15,583 s, beside a CI
run for its first hour::

    PASS  frozen       5 of 5 items passed, 1700 s
    PASS  equiv        6 of 6 items passed, 2661 s
    PASS  rtl          7 of 7 items passed, 7148 s
    PASS  gatesim      24 of 24 items passed, 10908 s
    PASS  drc          3 of 3 items passed, 15527 s
    PASS  mutants      2 of 2 items passed, 15550 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS newquay_bin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 0 of 22 steps failed; logs in /var/cache/nqb/r12/main/build/checks/signoff

Its figures: setup +20.4 ps at SS, hold +6.4 / +11.5 / +14.9 ps at FF /
TT / SS in both modes, power 260.8 mW, drop 2.23% / 2.12%, wire
1,590,706 um with no router violation, DRC 0 violations (87,704 stock
markers), coverage 100% / 99.7%, mutants 28 of 30 and 20 of 20,
``[frozen]`` 1 cell added by its count, 0 removed, resized or moved, 40
nets rerouted. ``runs/signoff.csv`` still holds release 1.1's figures,
against which the record check passed; no ``--record`` run was made for
1.2.
