# Layout constraints: functional clocks of the 1.2 GHz grade, with scan, test and BIST controls free
set mode flow
source [file join [file dirname [info script]] grade_1200.sdc]
source [file join [file dirname [info script]] mysid_gc.sdc]
