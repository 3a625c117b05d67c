# Memory BIST mode at the core clock, 1.2 GHz grade
set mode mbist
set scan_enable 0
set test_enable 0
set bist_select 1
source [file join [file dirname [info script]] grade_1200.sdc]
source [file join [file dirname [info script]] mysid_gc.sdc]
