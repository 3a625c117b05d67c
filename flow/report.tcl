# Timing at placement in one mode: worst setup paths at the slow corner, worst hold paths at the fast one

set start_db $::env(BUILD)/place.odb
set constraints $::env(REPORT_SDC)
source [file join [file dirname [info script]] setup.tcl]

set mode [file rootname [file tail $constraints]]
set reports $::env(BUILD)/reports
file mkdir $reports

estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
    -format full_clock_expanded -fields {fanout} -digits 1 > $reports/$mode.setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
    -format full_clock_expanded -fields {fanout} -digits 1 > $reports/$mode.hold.txt

report_worst_slack -max -digits 1 > $reports/$mode.summary.txt
report_tns -max -digits 1 >> $reports/$mode.summary.txt
report_worst_slack -min -digits 1 >> $reports/$mode.summary.txt
report_tns -min -digits 1 >> $reports/$mode.summary.txt
