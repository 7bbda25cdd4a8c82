p10: channel width
==================

After p09 the placement met setup, but the global route still overflowed
by 3,119 tracks (M6 1,981), and the flops of the merge banks were not
where the floorplan puts them. Flop positions by bank (p09, counts per 10 x
20 um bin):

::

    bank 1: 222 in (120, 40), 159 in (140, 0), 148 in (130, 0), ...
    bank 2: 187 in (210, 40), 171 in (200, 0), 167 in (210, 0), 91 in (60, 120), ...
    bank 6: 196 in (210, 200), 56 in (110, 240), 46 in (190, 120), ...

Diagnosis
---------

Every south bank had a large share of its flops in the south margin under
its own macro column (y below 25 um), and bank 2 also had 147 at the
west end of the row gap, near the crossbar. The 36 um channel leaves 30 um
of rows, about 2,400 um2 once the head macros are taken out, for two slices
that now need 1,600 to 1,950 um2, which is above the placement density.
The slices that did not fit pulled their wires across the pin edges of
banks 1, 2, 5 and 6, where the through traffic to the east half and the
queue meets the pin escape. That strip was the worst in the congestion map
of p09 (x = 195 to 212 um, y = 80 to 180 um).

Fix
---

The channels went from 36 to 44 um. The outline is sized from the netlist,
so the core stayed the same and the west strips lost 16 um.

.. list-table::
   :header-rows: 1

   * - run
     - channel (um)
     - overflow
     - M6 overflow
     - die above 100%
     - wire (um)
     - WNS (ps)
     - TNS (ns)
   * - p09
     - 36
     - 3,119
     - 1,981
     - 1.2%
     - 1,809,558
     - +17.5
     - 0
   * - p10
     - 44
     - 2,142
     - 1,580
     - 1.0%
     - 1,823,251
     - +10.4
     - 0

Both rows were laid out from the same netlist (120,200 cells, RTL of the
working tree after commit 4ffffbc), except the WNS of p09, which is from
the netlist just before (120,372 cells).

Open
----

The overflow now sits at the pin edge of bank 1 (x = 120 to 140 um) along
the whole height, including the south margin. It is still above what the
detailed router can take, so routing is not yet tried. The next steps,
each to be judged at global route: M6 straps left off over the macros
(M5 to M7 joined by stacked vias there), and fewer wires across the array
in the RTL (the crossbar's entries for the east pair cross both west
columns).
