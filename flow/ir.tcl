source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc
source [file join [file dirname [info script]] power.tcl]
estimate_parasitics -placement

# static drop at the slow corner, fed over the top straps
foreach {net volts} {VDD 0.63 VSS 0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -error_file $::env(REPORTS_DIR)/$::env(STAGE_DB)_ir_$net.txt
}
