source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_3_repair.odb eco1_0_start.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
