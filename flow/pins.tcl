# ports by name pattern, buses in bit order
proc ports {args} {
  set found {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set bit 0 }
      lappend matched [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $matched] { lappend found [lindex $entry 1] }
  }
  return $found
}

# evenly along one edge between two coordinates, in the order given
proc spread_pins {names layer edge from to} {
  set shape [outline]
  lassign [dict get $shape die] die_x0 die_y0 die_x1 die_y1
  lassign [dict get $shape notch] notch_x notch_y
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    incr index
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list $die_x0 $along] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $along $die_y0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $along $die_y1] -force_to_die_boundary }
      notch {
        # The notch edge lies inside the die box, so the pin is put on a track by hand. It stops 0.1 um short
        # of the notch's routing blockage, which would else stand at zero spacing to it.
        set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - 0.34}] $track] -pin_size {0.48 0.024}
      }
    }
  }
}

set shape [outline]
lassign [dict get $shape die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $shape notch] notch_x notch_y
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]

# input stream, west edge above the histogram
set stream [ports s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tkeep* s_axis_tdata*]
spread_pins $stream M4 west [expr {0.22 * $height}] [expr {$notch_y - 0.02 * $height}]

# dram master, south edge: read data under the candidate lines, write data under the write-combining buffer
set read_side [ports m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready \
  m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_arready]
set write_side [ports m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid m_axi_awready \
  m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_bready m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb* m_axi_wdata*]
set split [expr {0.30 * $width + (0.97 - 0.30) * $width * [llength $read_side] / double([llength $read_side] + [llength $write_side])}]
spread_pins $read_side M5 south [expr {0.30 * $width}] $split
spread_pins $write_side M5 south $split [expr {0.97 * $width}]

# token port, on the notch's vertical edge
spread_pins [ports tok_ready tok_valid tok_data*] M4 notch [expr {$notch_y + 0.03 * $height}] [expr {$die_y1 - 0.03 * $height}]

# clock, reset and test pins, north edge between the bucket cache and the token fifo
set test [ports scan_in* test_mode scan_en bist_mode bist_start clk rst_n bist_sel* bist_done bist_pass bist_flag scan_out*]
spread_pins $test M5 north [expr {0.47 * $width}] [expr {0.57 * $width}]
