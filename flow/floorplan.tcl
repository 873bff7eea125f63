set flow_dir [file dirname [info script]]
source [file join $flow_dir geometry.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set shape [outline]
lassign [dict get $shape core_notch] notch_x0 notch_y0 notch_x1 notch_y1
lassign [dict get $shape notch] cut_x0 cut_y0 cut_x1 cut_y1

# rows end at the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $notch_y0} continue
  if {[um [$box xMax]] <= $notch_x0} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set keep [expr {int(floor(([dbu $notch_x0] - [lindex $origin 0]) / double([$site getWidth])))}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$keep > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $keep $spacing
  }
}

# nothing is placed, routed or strapped in the notch
odb::dbBlockage_create $block [dbu $notch_x0] [dbu $notch_y0] [dbu $notch_x1] [dbu $notch_y1]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer [dbu $cut_x0] [dbu $cut_y0] [dbu $cut_x1] [dbu $cut_y1]
}

source [file join $flow_dir pins.tcl]
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir regions.tcl]
