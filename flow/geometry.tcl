proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# die, core and the notch at the north-east corner, in microns
proc outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set margin [expr {[um [$core xMin]] - $die_x0}]

  set notch_x [expr {$die_x0 + [snap [expr {($die_x1 - $die_x0) * 2.0 / 3.0}] 0.054]}]
  set notch_y [expr {$die_y0 + [snap [expr {($die_y1 - $die_y0) * 0.6}] 0.27]}]

  return [dict create \
    die [list $die_x0 $die_y0 $die_x1 $die_y1] \
    core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
    margin $margin \
    notch [list $notch_x $notch_y $die_x1 $die_y1] \
    core_notch [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_x1 $die_y1]]
}

# macro instances of one kit memory whose names hold the given word
proc find_macros {master word} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[string first $word [$inst getName]] < 0} continue
    lappend found $inst
  }
  return [lsort -command compare_index $found]
}

# order by the generate index in the name, so that u_x.g_row[10] follows g_row[9]
proc compare_index {a b} {
  regexp {\\?\[(\d+)\\?\]} [$a getName] -> index_a
  regexp {\\?\[(\d+)\\?\]} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}
