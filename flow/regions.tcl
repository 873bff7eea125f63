set block [ord::get_db_block]
set shape [outline]
lassign [dict get $shape core] core_x0 core_y0 core_x1 core_y1

# Each AXI request channel's output registers are held in a strip along the south edge over the width of their
# own pins. Left free, the placer put the write data registers near the write-out logic in the centre of the
# die, 250 um from their pins, and the 390 ps output budget can't cover that wire.
foreach {slice pattern} {u_w m_axi_w* u_aw m_axi_aw* u_ar m_axi_ar*} {
  set x0 $core_x1
  set x1 $core_x0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
  }
  set region [odb::dbRegion_create $block axi_$slice]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {max($x0 - 5.0, $core_x0)}]] [dbu $core_y0] \
    [dbu [expr {min($x1 + 5.0, $core_x1)}]] [dbu [expr {$core_y0 + 20.0}]]
  set group [odb::dbGroup_create $region axi_$slice]
  set members 0
  foreach inst [$block getInsts] {
    if {![string match u_axi.$slice.* [$inst getName]]} continue
    $group addInst $inst
    incr members
  }
  puts [format "regions: %d cells of u_axi.%s between %.1f and %.1f um" $members $slice $x0 $x1]
}
