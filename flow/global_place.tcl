# Global placement, scan chains and port buffers

set start_db $::env(BUILD)/spares.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

global_placement -timing_driven -density 0.62
write_db $::env(BUILD)/global_place.odb

# Scan chains
stitch_scan_chains 15 $::env(BUILD)/scan_chains_place.txt

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

write_db $::env(BUILD)/scan.odb
write_verilog $::env(BUILD)/global_place.v
