# Design repair and detailed placement

set start_db $::env(BUILD)/scan.odb
source [file join [file dirname [info script]] setup.tcl]

# Design repair
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
write_verilog $::env(BUILD)/place.v
