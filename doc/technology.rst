Derived technology
==================

Newquay-BIN is built on ASAP7 with the metal stack cut at M7. The GPU's
cost-reduced derivative drops M8, M9, V7 and V8 to save masks, so every
signal, clock and supply wire of the block lies on M7 or below, and its
abstract has M7 as the top layer.

We do not keep a copy of the kit. ``make platform`` runs
``platform/derive.py``, which reads the installed ORFS platform
(``$FLOW_HOME/platforms/asap7``) and writes a platform folder at
``build/platform/asap7_m7``. The flow takes that folder as
``PLATFORM_DIR``, and sign-off takes its technology LEF. The script only
removes layers, so the kit's cells, rules and decks still apply.

What is removed
---------------

* Layers V7, M8, V8 and M9.
* V9 and Pad, because they stand on M9. Left in, V9 would read as a cut
  between M7 and Pad, which the derivative does not have.
* Vias ``VIA78``, ``VIA89`` and ``VIA9Pad``, and the generate rules
  ``M8_M7``, ``M9_M8`` and ``Pad_M9``, which name those layers.

The technology LEF then has seven routing layers, M1 to M7, with M7 on
top.

Derived files
-------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``lef/asap7_tech_1x_201209.lef``
     - layers, vias and via rules above M7 removed
   * - ``setRC.tcl``
     - V7 and V8 resistances removed (the kit gives M8 and M9 none)
   * - ``openRoad/make_tracks.tcl``
     - M8, M9 and Pad tracks removed
   * - ``KLayout/asap7.lyt``
     - layer map entries, connections and symbols of V7 to V9, M8 and M9
       removed; LEF files given by absolute path
   * - ``KLayout/asap7.lyp``
     - display layers 75, 80, 85, 90 and 95 removed
   * - ``config.mk``
     - every platform path points into the copy; ``MAX_ROUTING_LAYER``
       stays M7

Every other file that the flow reads is linked from the kit unchanged:
cell LEFs, Liberty, GDS, Yosys maps, tap and power-grid scripts, the
router's layer script and the KLayout DRC deck. The kit's power-grid
scripts end on M6, and the flow supplies its own grid up to M7. The
extraction rules are linked as well. They index metals by level, not by
name, so levels 8 to 10 go unused, and M7 takes the same tables as a
kit M7 wire with nothing above it. The LibreLane settings and the memory
generator's inputs are not copied, because ORFS never reads them.

Why the kit's rules still hold
------------------------------

The derivation only takes layers away and defines nothing new. Every
layer that stays keeps the kit's width, spacing, pitch, direction, vias
and GDS number, so the kit's rules for M1 to M7 and V0 to V6 hold as they
are. The standard-cell LEFs use M1 to M3 and the SRAM abstracts M1 to M4,
so no library view needs a removed layer.

* The KLayout DRC deck is linked unchanged. Its rules are written layer
  by layer. Those of V7, M8, V8 and M9 only see shapes on those layers,
  which the stack check finds empty, and the rules that join M7 to a
  removed layer (the enclosure of V7 by M7, for example) have no V7 to
  measure. M7's own width and spacing rules and the V6 rules are the
  kit's.
* The RC tables of ``setRC.tcl`` keep the kit's values for M1 to M7 and
  V1 to V6, which the flow uses before extraction. Sign-off extracts the
  final layout itself with the kit's extraction rules and sets V1 to V6
  to the same resistances.
* The router's layers end at M7 in the technology LEF and in the tracks
  of ``make_tracks.tcl``. ``MAX_ROUTING_LAYER`` is M7 in the derived
  ``config.mk`` and in the flow's settings, and the kit's global-route
  script and the flow's own both take their layer range from it.
* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins, which needs only the layer map of the derived
  ``asap7.lyt``.

Checks in the script
--------------------

Each removal must match at least once, and the script stops with an error
when one does not, so a changed kit cannot pass unnoticed. After editing,
no derived or linked settings file may still name a removed layer, the
technology LEF must end its routing layers on M7, and every file that the
copied ``config.mk`` names for the flow must exist inside the copy. The
script prints each removal.

The output folder holds ``derive.sha256`` with the hashes of the script
and of the kit files that it edits. Make names its stamp after the hash of
the same files, so the platform is derived again when their content
changes, whatever the file dates are.

Stack checks
------------

Two checks confirm the cut stack on the final layout:

* The final GDS holds no shape, of any datatype, on the kit's GDS layers of
  the removed layers: V7 (75), M8 (80), V8 (85) and M9 (90), and also
  V9 (95) and Pad (96).
* For M5, M6 and M7, the share of routing tracks that the power straps
  cover is reported from the final DEF against the tracks of the derived
  platform, and held to 15% on M5 and M6 and 25% on M7.

Sign-off adds its own view: ``[routing] top_layer`` and
``top_supply_layer`` are M7 in the locked limits, and with the derived LEF
named under ``[platform]`` the database may use only that LEF's layers and
vias.
