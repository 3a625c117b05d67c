# Functional mode, 1.2 GHz grade
set mode func
set scan_enable 0
set test_enable 0
set bist_select 0
source [file join [file dirname [info script]] grade_1200.sdc]
source [file join [file dirname [info script]] mysid_gc.sdc]
