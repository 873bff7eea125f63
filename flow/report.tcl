source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

# placement estimates up to the global route, extraction once routed
if {[regexp {^(5_2|5_route|6_)} $::env(STAGE_DB)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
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

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
write_def $::env(RESULTS_DIR)/$::env(STAGE_DB).def
