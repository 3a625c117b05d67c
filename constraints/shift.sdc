# Scan shift mode, with the tester's 100 MHz clock on the core clock port
set mode shift
set clock_period 10000
set scan_enable 1
set test_enable 1
set scan_budget 2000
set crossing_bound 10000
source [file join [file dirname [info script]] mysid_gc.sdc]
