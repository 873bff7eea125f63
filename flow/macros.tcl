source [file join [file dirname [info script]] geometry.tcl]

# Macros stacked in a column stand 0.54 um apart, because abutted ones break the M4 spacing at their corners.
set ::stack_gap 0.54

# Macro pins sit on M4 along the left edge. Columns go in facing pairs, the west one mirrored, so that both
# pin edges open onto one channel for pin access and hold buffers. Pairs stand back to back.
proc place_pairs {insts x y high channel {upward 1}} {
  set width [um [[[lindex $insts 0] getMaster] getWidth]]
  set height [expr {[um [[[lindex $insts 0] getMaster] getHeight]] + $::stack_gap}]
  set index 0
  foreach inst $insts {
    set pair [expr {$index / (2 * $high)}]
    set column [expr {($index / $high) % 2}]
    set level [expr {$index % $high}]
    incr index
    set left [expr {$x + $pair * (2 * $width + $channel) + $column * ($width + $channel)}]
    if {$upward} {
      set bottom [expr {$y + $level * $height}]
    } else {
      set bottom [expr {$y - ($level + 1) * $height + $::stack_gap}]
    }
    set orient [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient
    $inst setPlacementStatus FIRM
  }
  set pairs [expr {($index + 2 * $high - 1) / (2 * $high)}]

  # The placer fills the channels with logic, and the router then overflows at their mouths. A soft blockage
  # keeps global placement out and leaves room for the repair and hold buffers that follow.
  set block [ord::get_db_block]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    if {$index <= (2 * $pair + 1) * $high} continue
    set left [expr {$x + $pair * (2 * $width + $channel) + $width}]
    set y0 [expr {$upward ? $y : $y - $high * $height + $::stack_gap}]
    set y1 [expr {$upward ? $y + $high * $height - $::stack_gap : $y}]
    set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $y0] [dbu [expr {$left + $channel}]] [dbu $y1]]
    $blockage setSoft
  }
  return [expr {$x + $pairs * (2 * $width + $channel)}]
}

proc pair_width {insts high channel} {
  set width [um [[[lindex $insts 0] getMaster] getWidth]]
  set pairs [expr {([llength $insts] + 2 * $high - 1) / (2 * $high)}]
  return [expr {$pairs * (2 * $width + $channel)}]
}

set shape [outline]
lassign [dict get $shape core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $shape core_notch] notch_x notch_y

set histogram [find_macros fakeram7_256x32 u_hist]
set bucket [find_macros fakeram_256x64 g_bucket]
set combining [find_macros fakeram_256x64 g_wcb]
set fifo [find_macros fakeram_256x64 g_fifo]
set delay_line [find_macros fakeram_256x128 g_dline]
set pool [find_macros fakeram7_64x256 g_pool]

# histogram rows in the south-west corner, flush with both edges, under the hash lanes
set histogram_end $core_x0
if {[llength $histogram]} {
  set histogram_end [place_pairs $histogram $core_x0 $core_y0 1 10]
}

# bucket cache under the north edge, one bank of four ways around each channel
if {[llength $bucket]} {
  place_pairs $bucket $core_x0 $core_y1 2 10 0
}

# write-combining buffer under the notch, one bank around each channel, flush with the east and notch edges
if {[llength $combining]} {
  set left [expr {$core_x1 - [pair_width $combining 2 10]}]
  place_pairs $combining $left $notch_y 2 10 0
}

# token fifo at the inner corner of the notch, pins facing the token port
set fifo_left [expr {$notch_x - 12.0}]
foreach inst $fifo {
  set fifo_left [expr {$notch_x - 12.0 - [um [[$inst getMaster] getWidth]]}]
}
set level 0
foreach inst $fifo {
  set bottom [expr {$notch_y + 3.0 + $level * ([um [[$inst getMaster] getHeight]] + $::stack_gap)}]
  place_macro -macro_name [$inst getName] -location [list $fifo_left $bottom] -orientation MY
  $inst setPlacementStatus FIRM
  incr level
}

# candidate lines in the south centre over the read data pins, with wide channels for their 521 pins,
# and the delay line above them, between the hash lanes and the verifier. The 6 um between the two rows is
# a channel for the wires that leave the delay line and candidate line channels sideways.
set centre_x [expr {$histogram_end + 4.0}]
set pool_top [expr {$core_y0 + 12.0}]
if {[llength $pool]} {
  place_pairs $pool $centre_x [expr {$core_y0 + 12.0}] 1 20
  set pool_top [expr {$core_y0 + 12.0 + [um [[[lindex $pool 0] getMaster] getHeight]]}]
}
if {[llength $delay_line]} {
  set delay_line_end [place_pairs $delay_line $centre_x [expr {$pool_top + 6.0}] 1 10]
  set delay_line_top [expr {$pool_top + 6.0 + [um [[[lindex $delay_line 0] getMaster] getHeight]]}]

  # Between the delay line and the bucket cache lies the only band where wires from the hash lanes to the
  # index and the resolver can cross on every layer. Global placement stays out of it, so that its lower
  # layers are left to those wires and to repair buffers.
  if {[llength $bucket]} {
    set bucket_bottom [expr {$core_y1 - 2 * [um [[[lindex $bucket 0] getMaster] getHeight]] - $::stack_gap}]
    set band [odb::dbBlockage_create [ord::get_db_block] [dbu [expr {$centre_x - 10.0}]] [dbu $delay_line_top] \
      [dbu $delay_line_end] [dbu $bucket_bottom]]
    $band setSoft
  }
}
