set constraints [file dirname [info script]]

source [file join $constraints lrm_clock.sdc]

# functional mode
set_case_analysis 0 [get_ports test_mode] ;# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en] ;# flops load their functional data
set_case_analysis 0 [get_ports bist_mode] ;# the bist pin cannot start a run

source [file join $constraints lrm_ports.sdc]
