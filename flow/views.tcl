# Hand-off views of the routed block, for the corner in CORNERS alone: with several corners loaded, the fast
# view takes the slow corner's clock-to-output and hides hold misses at the top. The slow session also writes
# the LEF abstract. VIEWS_DIR is the folder that receives them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "views: one corner a session, not '$corner'" }

# A driving cell on the clock port would count its delay into every arc of the model, so the clock port gets
# none here; every other input keeps the constraints' driver.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ne "clk"} { lappend ports $port }
  }
  constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model holds the tree's own latency; the source latency belongs to the chip
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name lrm_top_$corner $::env(VIEWS_DIR)/lrm_top_$corner.lib
puts "views: timing view for the $corner corner written"

# the LEF abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lrm_top.lef
  puts "views: LEF abstract written"
}
