set constraints [file dirname [info script]]

source [file join $constraints lrm_clock.sdc]

# memory test at speed, scan off
set_case_analysis 1 [get_ports bist_mode] ;# the bist pin starts the run
set_case_analysis 0 [get_ports test_mode] ;# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en] ;# flops load their functional data

source [file join $constraints lrm_ports.sdc]
