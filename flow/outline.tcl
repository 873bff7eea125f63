source [file join [file dirname [info script]] geometry.tcl]

# area of cells and macros, with every flop counted at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    set twin [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# the core is the die less a margin on every side, and the notch takes W/3 by 0.4 H off the die
set margin 2.16
set aspect 1.6
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $macro_area) / $utilization}]
if {[info exists ::env(OUTLINE_WIDTH)] && $::env(OUTLINE_WIDTH) ne ""} {
  set width $::env(OUTLINE_WIDTH)
} else {
  set width 100.0
  while {1} {
    set height [expr {$width / $aspect}]
    set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width / 3.0) * (0.4 * $height)}]
    if {$core_area >= $needed} break
    set width [expr {$width + 0.054}]
  }
}
set width [snap $width 0.216]
set height [snap [expr {$width / $aspect}] 0.54]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um at %.0f%%" \
  $cell_area $macro_area $width $height $::env(OUTLINE_UTILIZATION)]
