p13 and p14: pin escape at the inner banks
==========================================

After p12 the overflow (1,357 tracks, 1,293 of them horizontal) sat along
the east half of channel 0, at the pin edge of bank 1 (x = 120 to 140 um),
over the whole height of the array and into the south margin. Each line
macro brings 521 pins out on M4 along 46.8 um, so at the pin edge M4 is
half taken by the escape alone, and the cells of the slice, 3 um away,
used the same horizontal tracks for their own pins and wires.

Fix
---

The side keep-out of every macro went from 3 to 5 um (p13), which leaves
the escape 2 um more of cell-free tracks. The channel rows shrank from 38
to 34 um, which the slices still fill to about 65%.

p13 put the static drop on VSS at 3.05% (estimate), worst at the head
macros of banks 6 and 7 (21.3 mV). The heads are 6 um tall and had lost
the M6 straps over them with the line macros, so p14 thins M6 over the
64x256 macros only.

.. list-table::
   :header-rows: 1

   * - run
     - side keep-out (um)
     - M6 thinned over
     - overflow
     - M6 overflow
     - die above 100%
     - WNS (ps)
     - drop VDD / VSS (estimate)
   * - p12
     - 3
     - all macros
     - 1,357
     - 1,010
     - 0.6%
     - -1.7
     - 2.52% / 2.96%
   * - p13
     - 5
     - all macros
     - 566
     - not noted
     - 0.3%
     - +10.2
     - 2.27% / 3.05%
   * - p14
     - 5
     - line macros
     - 531
     - 329
     - 0.3%
     - +0.1
     - 2.46% / 2.16%

All three runs start from the same netlist (120,200 cells). TNS was 0 in
p13 and p14. The floorplan check passed on p14 with the 5 um keep-out.

Open
----

531 tracks of overflow remain, the tightest at bank 1's pin edge in the
south margin (107% of what detailed routing can fill). Routing has not
been tried.
