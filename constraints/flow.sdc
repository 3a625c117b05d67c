# Layout constraints: functional clocks, with scan, test and BIST controls free
set mode flow
set clock_period 941
set scan_budget 470
set crossing_bound 941
source [file join [file dirname [info script]] mysid_gc.sdc]
