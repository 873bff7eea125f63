source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

# Placement estimates before the global route, its own estimates after it, and extraction once routed. The
# extracted parasitics are read back for each corner, since one read serves only the first corner.
set routed [regexp {^(5_2|5_route|5_4|6_)} $::env(STAGE_DB)]
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_1_grt* $::env(STAGE_DB)] && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/$::env(STAGE_DB)_timing.txt

# slack at each corner
set out [open $report w]
foreach corner {slow fast} {
  puts $out [format "%-5s setup wns %8.1f tns %12.1f   hold wns %8.1f tns %10.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# failing setup endpoints by the unit of the start and end point
set units {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set from [lindex [split [get_full_name [get_property $path startpoint]] .] 0]
  set to [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
  dict incr units "$from -> $to"
}
puts $out "\nfailing setup endpoints by unit (first 5000)"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $out [format "  %6d  %s" $count $pair]
}
close $out

# structural checks that the integration run holds to zero
set checks $::env(REPORTS_DIR)/$::env(STAGE_DB)_checks.txt
set out [open $checks w]
puts $out "setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]]"
puts $out "hold_wns_ps [format %.1f [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]]"
foreach corner {slow fast} {
  puts $out "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
  puts $out "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]"
}

sta::redirect_file_begin $::env(REPORTS_DIR)/$::env(STAGE_DB)_check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set unconstrained 0
set reading 0
set file [open $::env(REPORTS_DIR)/$::env(STAGE_DB)_check_setup.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (is|are) (\d+)} $line -> verb count]} {
    incr unconstrained $count
  }
}
close $file
puts $out "setup_check_warnings $unconstrained"

set illegal 0
if {[catch {check_placement -verbose} message]} {
  set illegal 1
}
puts $out "placement_errors $illegal"

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts $out "unconnected_supply_pins $floating"

set macros_outside 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || ![$inst isFixed]} {
      incr macros_outside
    }
  }
}
puts $out "illegal_macros $macros_outside"

if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $out "unrouted_nets $unrouted"

  # Markers of the detailed router's last pass, and antenna faults by the technology's rules. From the repair
  # on, the last pass is that of the repair, if it routed.
  set markers -1
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![regexp {^5_[23]|^5_route} $::env(STAGE_DB)] && [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  }
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts $out "router_violations $markers"
  puts $out "antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/$::env(STAGE_DB)_antennas.txt]"
}
close $out

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
# the finish step writes the final DEF itself, without the routing obstructions
if {$::env(STAGE_DB) ne "6_final"} {
  write_def $::env(RESULTS_DIR)/$::env(STAGE_DB).def
}
