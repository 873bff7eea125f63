set block [ord::get_db_block]
set shape [outline]
lassign [dict get $shape core] core_x0 core_y0 core_x1 core_y1

# Each AXI request channel's output registers are held in a strip along the south edge over the width of their
# own pins. Left free, the placer put the write data registers near the write-out logic in the centre of the
# die, 250 um from their pins, and the 390 ps output budget can't cover that wire.
set spans {}
foreach {slice pattern} {u_w m_axi_w* u_aw m_axi_aw* u_ar m_axi_ar*} {
  set x0 $core_x1
  set x1 $core_x0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
  }
  lappend spans [list $slice $x0 $x1]
}

# The strips reach 5 um past their pins but never past the middle of the gap to the next channel's pins, since
# overlapping strips left cells of the narrow write-address strip outside their own. A strip is as tall as its
# cells need at 50% density, which leaves room for the scan flops that replace them and for repair buffers.
set spans [lsort -real -index 1 $spans]
set count [llength $spans]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $spans $i] slice x0 x1
  set left [expr {max($x0 - 5.0, $core_x0)}]
  set right [expr {min($x1 + 5.0, $core_x1)}]
  if {$i > 0} {
    set previous [lindex $spans $i-1 2]
    set left [expr {max($left, ($previous + $x0) / 2.0)}]
  }
  if {$i < $count - 1} {
    set next [lindex $spans $i+1 1]
    set right [expr {min($right, ($x1 + $next) / 2.0)}]
  }
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match u_axi.$slice.* [$inst getName]]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set height [expr {max(20.0, ceil($area / 0.5 / ($right - $left) / 0.27) * 0.27)}]
  set region [odb::dbRegion_create $block axi_$slice]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $left] [dbu $core_y0] [dbu $right] [dbu [expr {$core_y0 + $height}]]
  set group [odb::dbGroup_create $region axi_$slice]
  foreach inst $members { $group addInst $inst }
  puts [format "regions: %d cells of u_axi.%s, %.0f um2, in %.1f to %.1f um by %.1f um" \
    [llength $members] $slice $area $left $right $height]
}

# The input stream's skid registers are held in a strip along the west edge over the height of their pins, so
# that each input is one short wire and the registers share the edge's clock branch.
set y0 $core_y1
set y1 $core_y0
foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set y0 [expr {min($y0, [um [$box yMin]])}]
  set y1 [expr {max($y1, [um [$box yMax]])}]
}
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {![string match u_ctrl.entry_* [$inst getName]]} continue
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set bottom [expr {max($y0 - 5.0, $core_y0)}]
set top [expr {min($y1 + 5.0, $core_y1)}]
set width [expr {max(10.0, ceil($area / 0.5 / ($top - $bottom) / 0.216) * 0.216)}]
set region [odb::dbRegion_create $block input_stream]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_x0] [dbu $bottom] [dbu [expr {$core_x0 + $width}]] [dbu $top]
set group [odb::dbGroup_create $region input_stream]
foreach inst $members { $group addInst $inst }
puts [format "regions: %d input stream registers, %.0f um2, in %.1f to %.1f um by %.1f um" \
  [llength $members] $area $bottom $top $width]
