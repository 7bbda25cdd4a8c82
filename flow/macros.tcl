# MACRO ARRAY
# Bank b of macro-tile (mx, my) is {my[0], mx[1:0]}. Row b[2] shares one
# flush bus, so banks 0-3 form the south row and 4-7 the north row. In each
# row, banks 2p and 2p+1 face each other across channel p, which holds both
# merge slices and both head macros. Each bank stacks its low and high line
# halves in a column with the pins towards the channel. The block queue
# stands east of the array with its pins facing west.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

set channel    44.0 ;# two merge slices and two head macros
set pair_gap    4.0 ;# back to back, between the two pairs of a row
set row_gap    20.0 ;# horizontal routes between the rows, off the macros
set staging    10.0 ;# flush buses into the queue
set east_band  12.0 ;# write master and output registers
set stack_gap   1.0 ;# between two halves of a column

# The first and last pins of a line macro lie at its corners, 48 nm from the
# outline. Abutted halves left the router no legal way into them.

# MACROS BY MASTER
set line_rams {}
set head_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend line_rams $inst }
    fakeram7_64x28  { lappend head_rams $inst }
  }
}
set line_master [[lindex $line_rams 0] getMaster]
set head_master [[lindex $head_rams 0] getMaster]
set line_w [expr {double([$line_master getWidth]) / $units}]
set line_h [expr {double([$line_master getHeight]) / $units}]
set head_w [expr {double([$head_master getWidth]) / $units}]
set head_h [expr {double([$head_master getHeight]) / $units}]

# Bank index from the top's generate loop over banks, half from the loop
# over the two line halves in the bank or queue. The database keeps the
# netlist's escapes in front of the brackets.
proc bank_of {inst} {
  if {[regexp {bank[a-z_]*\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    return $bank
  }
  return -1
}
proc is_high_half {inst} {
  if {[regexp {half\\?\[([0-9]+)\\?\]} [$inst getName] -> half]} {
    return [expr {$half == 1}]
  }
  return [regexp {_hi[/.]} [$inst getName]]
}

# ARRAY ORIGIN
# The array is centred vertically in the core.
set array_w [expr {4 * $line_w + 2 * $channel + $pair_gap}]
set array_h [expr {4 * $line_h + 2 * $stack_gap + $row_gap}]
set array_x0 [expr {$core_x1 - $east_band - $line_w - $staging - $array_w}]
set array_y0 [expr {($core_y0 + $core_y1 - $array_h) / 2.0}]
set column_h [expr {2 * $line_h + $stack_gap}]
set row_pitch [expr {$column_h + $row_gap}]
set pair_pitch [expr {2 * $line_w + $channel + $pair_gap}]

for {set bank 0} {$bank < 8} {incr bank} {
  set row  [expr {($bank >> 2) & 1}]
  set pair [expr {($bank >> 1) & 1}]
  set side($bank) [expr {$bank & 1}]
  set column_x($bank) [expr {$array_x0 + $pair * $pair_pitch + $side($bank) * ($line_w + $channel)}]
  set column_y($bank) [expr {$array_y0 + $row * $row_pitch}]
}

# BANK LINE MACROS
# The west bank of a pair is mirrored so that its pins face east.
set queue_rams {}
foreach inst $line_rams {
  set bank [bank_of $inst]
  if {$bank < 0} {
    lappend queue_rams $inst
    continue
  }
  set x $column_x($bank)
  set y $column_y($bank)
  if {[is_high_half $inst]} {
    set y [expr {$y + $line_h + $stack_gap}]
  }
  set orientation [expr {$side($bank) == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# HEAD MACROS
# Both heads sit in the middle of their channel, one above the other, each
# with its pins towards its own bank's slice.
foreach inst $head_rams {
  set bank [bank_of $inst]
  set west_bank [expr {$bank & ~1}]
  set x [expr {$column_x($west_bank) + $line_w + ($channel - $head_w) / 2.0}]
  set middle [expr {$column_y($west_bank) + $column_h / 2.0}]
  if {($bank & 1) == 0} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$middle + 1.0}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$middle - 1.0 - $head_h}]] -orientation MY
  }
}

# QUEUE MACROS
# Low half under high half, centred on the gap between the rows, where both
# flush buses arrive.
set queue_x [expr {$core_x1 - $east_band - $line_w}]
set queue_middle [expr {$array_y0 + $column_h + $row_gap / 2.0}]
foreach inst [lsort -command {apply {{a b} {expr {[is_high_half $a] - [is_high_half $b]}}}} $queue_rams] {
  set y [expr {[is_high_half $inst] ? $queue_middle + $stack_gap / 2.0 : $queue_middle - $stack_gap / 2.0 - $line_h}]
  place_macro -macro_name [$inst getName] -location [list $queue_x $y] -orientation R0
}

# CHANNEL MOUTHS
# Soft blockages at both ends of each channel keep the placer from packing
# logic where the slices' wires leave the channel.
set mouth 5.0
foreach row {0 1} {
  foreach pair {0 1} {
    set west_bank [expr {$row * 4 + $pair * 2}]
    set x $column_x($west_bank)
    set y $column_y($west_bank)
    set x0 [expr {round(($x + $line_w) * $units)}]
    set x1 [expr {round(($x + $line_w + $channel) * $units)}]
    foreach {y0 y1} [list $y [expr {$y + $mouth}] [expr {$y + $column_h - $mouth}] [expr {$y + $column_h}]] {
      set blockage [odb::dbBlockage_create $block $x0 [expr {round($y0 * $units)}] $x1 [expr {round($y1 * $units)}]]
      $blockage setSoft
    }
  }
}
