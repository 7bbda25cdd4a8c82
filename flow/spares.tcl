# SPARE CELLS
# Clusters of spare gates, flops and tie cells for a metal-only ECO, spread
# over each unit's logic in proportion to its cells. They are created on the
# legal placement ahead of the setup repair, and the detailed placement
# after it fits them in.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# kind, cell, count in each cluster
set cluster_cells {
  tiehi TIEHIx1  1
  tielo TIELOx1  1
  inv   INVx2    2
  buf   BUFx2    1
  nand2 NAND2x1  2
  nor2  NOR2x1   2
  aoi21 AOI21x1  1
  oai21 OAI21x1  1
  mux2  AO22x1   1
  dff   DFFHQNx1 2
}
set cell_suffix _ASAP7_75t_L
set cluster_count 93 ;# 1,302 spares, about 1% of the final layout's cells
set clock_spare_flops 4 ;# at least, on each clock

# UNITS
# Registers and macros carry their unit in their names, the banks and lanes
# with their index.
set unit_order {u_prim_in u_setup u_walk u_lane_gen u_xbar u_bank_gen u_alloc u_queue u_axi u_frame u_regs}

proc unit_of_name {name order} {
  if {![regexp {^(u_[a-z_]+)(\\?\[[0-9]+\\?\])?\.} $name -> unit index]} {
    return ""
  }
  if {$unit ni $order} {
    return ""
  }
  return $unit[string map {\\ ""} $index]
}

set queue {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set unit [unit_of_name [$inst getName] $unit_order]
  if {$unit ne ""} {
    set owner($inst) $unit
    lappend queue $inst
  }
}

# Every other cell takes the unit of the register or macro that its output
# reaches through the fewest gates, found by one search back from all of
# them at once. Clock, scan and test pins are not followed.
set skipped_pins {CLK SI SE clk}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set unit $owner($inst)
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[info exists owner($source)] || [[$source getMaster] isSequential]} {
        continue
      }
      set owner($source) $unit
      lappend queue $source
    }
  }
}

# Cells and their places by unit, the macros left out
set total_cells 0
set unowned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![info exists owner($inst)]} {
    incr unowned
    continue
  }
  set box [$inst getBBox]
  lappend points($owner($inst)) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr total_cells
}
set unit_list {}
foreach base $unit_order {
  foreach unit [lsort -dictionary [array names points]] {
    if {[regsub {\[[0-9]+\]$} $unit ""] eq $base} {
      lappend unit_list $unit
    }
  }
}

# CLOCK OF EACH UNIT
# The clock port that most of its flops come from, through clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [$driver findITerm A]
      }
      if {$clock_pin ne "NULL"} {
        set next [$clock_pin getNet]
      }
    }
    set net $next
  }
  return ""
}

foreach {inst unit} [array get owner] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL"} {
    continue
  }
  set port [clock_port [$clock_pin getNet]]
  if {$port ne ""} {
    dict incr clock_votes($unit) $port
  }
}
foreach unit $unit_list {
  set best ""
  dict for {port votes} $clock_votes($unit) {
    if {$best eq "" || $votes > [dict get $clock_votes($unit) $best]} {
      set best $port
    }
  }
  set unit_clock($unit) $best
  set clock_net($best) [[$block findBTerm $best] getNet]
}

# CLUSTERS OF EACH UNIT
# In proportion to the unit's cells, at least one each, with the clusters
# left over going to the largest remainders.
set given 0
set remainders {}
foreach unit $unit_list {
  set exact [expr {double($cluster_count) * [llength $points($unit)] / $total_cells}]
  set clusters($unit) [expr {max(1, int($exact))}]
  incr given $clusters($unit)
  lappend remainders [list $unit [expr {$exact - $clusters($unit)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$cluster_count - $given - 1}]] {
  incr clusters([lindex $entry 0])
}

# FLOPS OF EACH CLOCK
# A clock whose units hold few clusters gets more flops in each of them, so
# that every clock has clock_spare_flops at least. The register block has
# one cluster, and a change on reg_clk had already used both of its flops.
foreach {kind cell count} $cluster_cells {
  if {$kind eq "dff"} {
    set cluster_flops $count
  }
}
foreach unit $unit_list {
  dict incr clock_clusters $unit_clock($unit) $clusters($unit)
}
foreach unit $unit_list {
  set clock_clusters_of_unit [dict get $clock_clusters $unit_clock($unit)]
  set missing [expr {$clock_spare_flops - $cluster_flops * $clock_clusters_of_unit}]
  set extra_flops($unit) [expr {max(0, ($missing + $clock_clusters_of_unit - 1) / $clock_clusters_of_unit)}]
}

# Each unit's cells are cut in turn across the longer side of their box,
# in the ratio of the clusters on either side, so that every cluster serves
# the same number of cells. A cluster stands on the cell nearest to the
# middle of the densest 10 um square of its share, which keeps it where
# most of that logic lies and off macros.
set bin_size [expr {10 * $dbu}]

proc cluster_sites {points count bin_size} {
  if {$count == 1} {
    foreach point $points {
      lassign $point x y
      lappend bins([expr {$x / $bin_size}],[expr {$y / $bin_size}]) $point
    }
    set densest ""
    foreach bin [lsort [array names bins]] {
      if {$densest eq "" || [llength $bins($bin)] > [llength $bins($densest)]} {
        set densest $bin
      }
    }
    lassign [split $densest ,] column row
    set middle_x [expr {($column + 0.5) * $bin_size}]
    set middle_y [expr {($row + 0.5) * $bin_size}]
    set best ""
    foreach point $bins($densest) {
      lassign $point x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $count))}]
  return [concat [cluster_sites [lrange $sorted 0 [expr {$cut - 1}]] $first $bin_size] \
    [cluster_sites [lrange $sorted $cut end] [expr {$count - $first}] $bin_size]]
}

# CREATION
# Every input is tied to the cluster's TIELO and every output left open, so
# an ECO only cuts the tie and wires the cell. The TIEHI stands ready for a
# constant one. Each flop takes its unit's clock from the port net before
# the tree is built, so the tree balances it with the other sinks and an ECO
# that uses it changes nothing in the tree. Flops stay free of dont_touch,
# which would stop the tree builder.
set db [ord::get_db]
set fixed_names {}
set index 0
foreach unit $unit_list {
  foreach site [cluster_sites $points($unit) $clusters($unit) $bin_size] {
    lassign $site site_x site_y
    set prefix [format spare_c%03d $index]
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach {kind cell count} $cluster_cells {
      set master [$db findMaster $cell$cell_suffix]
      if {$master eq "NULL"} {
        error "no cell $cell$cell_suffix for the spares"
      }
      if {$kind eq "dff"} {
        incr count $extra_flops($unit)
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set name ${prefix}_${kind}_$copy
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock_net($unit_clock($unit))
            } else {
              $iterm connect $low
            }
          }
        }
        if {$kind eq "tielo"} {
          [$inst findITerm L] connect $low
        }
        $inst setLocation [expr {$site_x - [$master getWidth] / 2}] [expr {$site_y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        odb::dbStringProperty_create $inst spare_unit $unit
        if {$kind ne "dff"} {
          lappend fixed_names $name
        }
        incr spare_count($kind)
      }
    }
    incr index
  }
}
set_dont_touch [get_cells $fixed_names]

# REPORT
foreach unit $unit_list {
  puts [format "spares %-14s %6d cells, %2d clusters on %s" $unit [llength $points($unit)] $clusters($unit) \
    $unit_clock($unit)]
}
foreach unit $unit_list {
  dict incr clock_flops $unit_clock($unit) [expr {$clusters($unit) * ($cluster_flops + $extra_flops($unit))}]
}
dict for {clock flops} $clock_flops {
  puts [format "spares flops on %s: %d" $clock $flops]
}
set spare_total 0
foreach {kind cell count} $cluster_cells {
  incr spare_total $spare_count($kind)
  puts [format "spares %-6s %-9s %4d" $kind $cell $spare_count($kind)]
}
puts "spares: $spare_total cells in $index clusters over $total_cells cells of the units,\
  $unowned cells belong to no unit"
