set slvt_limit 28.0

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# Taps, fill and decap (LEF classes WELLTAP, SPACER and the end caps) carry
# no logic and are left out, as are the macros.
set physical_classes {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT \
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {SL 0 L 0 R 0 other 0}
set excluded 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in $physical_classes} {
    incr excluded
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr count($vt)
  } else {
    incr count(other)
  }
}

# VERDICT
set cells [expr {$count(SL) + $count(L) + $count(R) + $count(other)}]
if {$cells == 0} {
  puts "FAIL slvt_share no standard cells in $::env(DEF_FILE)"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "INFO cells %d: SLVT %d, LVT %d, RVT %d, other %d; left out %d taps, fill and decap, %d macros" \
  $cells $count(SL) $count(L) $count(R) $count(other) $excluded $macros]
set detail [format "%.2f%% of %d cells (limit %.0f%%)" $share $cells $slvt_limit]
if {$share <= $slvt_limit} {
  puts "PASS slvt_share $detail"
} else {
  puts "FAIL slvt_share $detail"
  exit 1
}
