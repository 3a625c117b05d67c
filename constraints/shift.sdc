# Scan shift mode, with the tester's 100 MHz clock on the core clock port
# Both grades shift alike.
set mode shift
set clock_period 10000
set scan_enable 1
set test_enable 1
source [file join [file dirname [info script]] mysid_gc.sdc]
