# Placement: global placement, scan chains, port buffers, design repair and detailed placement

set start_db $::env(BUILD)/pdn.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Global placement
global_placement -timing_driven -density 0.62
write_db $::env(BUILD)/global_place.odb

# Scan chains
stitch_scan_chains 15 $::env(BUILD)/scan_chains.txt

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
write_verilog $::env(BUILD)/global_place.v
write_db $::env(BUILD)/scan.odb
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
    exit
}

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
