source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc
source [file join [file dirname [info script]] power.tcl]
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$::env(STAGE_DB).spef]} {
  read_spef -corner slow $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Static drop at the slow corner, fed over the M9 straps, which are the block's supply pins. Cells take the
# default activity, which gives more power than the workload, and the macros the specification's power.
report_power -corner slow > $::env(REPORTS_DIR)/$::env(STAGE_DB)_power.txt
set out [open $::env(REPORTS_DIR)/$::env(STAGE_DB)_ir.txt w]
foreach {net volts} {VDD 0.63 VSS 0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -error_file $::env(REPORTS_DIR)/$::env(STAGE_DB)_ir_$net.txt \
    -voltage_file $::env(REPORTS_DIR)/$::env(STAGE_DB)_ir_$net.csv
  set worst 0.0
  set file [open $::env(REPORTS_DIR)/$::env(STAGE_DB)_ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($voltage - $volts))}]
  }
  close $file
  puts $out [format "%s worst drop %.1f mV, %.2f%% of 0.63 V" $net [expr {1000 * $worst}] [expr {100 * $worst / 0.63}]]
}
close $out
