# Functional mode
set mode func
set clock_period 941
set scan_enable 0
set test_enable 0
set bist_select 0
set scan_budget 470
set crossing_bound 941
source [file join [file dirname [info script]] mysid_gc.sdc]
