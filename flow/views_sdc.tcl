# The constraints of one mode as the timer holds them on the routed and extracted block, every number resolved, so
# that the chip's flow needs neither the constraints' folder nor the port-budget helper. VIEWS_SDC is the mode's
# file in constraints/, VIEWS_MODE its name, CORNERS the one corner loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_DIR)/lrm_top_$::env(VIEWS_MODE).sdc
puts "views: constraints of the $::env(VIEWS_MODE) mode written"
