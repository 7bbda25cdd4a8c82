# M6 THINNED OVER THE LINE MACROS
# Over the 64x256 SRAMs M6 is the only horizontal routing layer, so three
# M6 straps in four, with their vias, are cut back to the macros' edges.
# Every fourth strap stays, so that the M5 straps feeding the SRAMs' M4
# rails meet M6 and M7 every 21.6 um. Cut back entirely, they ran up to
# 47 um of thin M5 and the SRAMs saw 15% of drop. The small head macros
# keep all their straps: thinned, they had the worst drop of the block.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set kept_every 4
set strap_pitch [expr {round(5.4 * $units)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_macro {x0 y0 x1 y1 macro_boxes} {
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
      return 1
    }
  }
  return 0
}

set cut_straps 0
set removed_vias 0
foreach net_name {VDD VSS} {
  set cut_ranges {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      if {([$box yMin] / $strap_pitch) % $kept_every == 0} {
        continue
      }

      # Horizontal strap: keep the pieces between the macros it crosses.
      set y0 [$box yMin]
      set y1 [$box yMax]
      set gaps {}
      foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$y1 > $my0 && $y0 < $my1 && $mx1 > [$box xMin] && $mx0 < [$box xMax]} {
          lappend gaps [list $mx0 $mx1]
        }
      }
      if {$gaps eq {}} {
        continue
      }
      set x [$box xMin]
      set pieces {}
      foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap gx0 gx1
        if {$gx0 > $x} {
          lappend pieces [list $x $gx0]
        }
        set x [expr {max($x, $gx1)}]
      }
      if {$x < [$box xMax]} {
        lappend pieces [list $x [$box xMax]]
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece px0 px1
        odb::dbSBox_create $swire $m6 $px0 $y0 $px1 $y1 $shape
      }
      lappend cut_ranges [list $y0 $y1]
      incr cut_straps
    }

    # Vias on M6 over a macro, on a strap that was cut there.
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6} {
        continue
      }
      if {![inside_macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_boxes]} {
        continue
      }
      foreach range $cut_ranges {
        lassign $range y0 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          incr removed_vias
          break
        }
      }
    }
  }
}
puts "pdn: $cut_straps M6 straps cut at the macros, $removed_vias vias on M6 removed over them"
