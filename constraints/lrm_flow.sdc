set constraints [file dirname [info script]]

# the test enables stay free here, so that repair also sees the shift paths through the clock gates
source [file join $constraints lrm_clock.sdc]
source [file join $constraints lrm_ports.sdc]

# Scan enable and test mode change only in shift, at 10 ns, where the shift constraints time them. The flow drops
# their setup at the functional clock and keeps their hold, so that repair leaves their buffer trees fast enough.
set_false_path -setup -from [get_ports {scan_en test_mode}]
