# Final database, DEF, netlist and constraints

set start_db $::env(BUILD)/eco.odb
source [file join [file dirname [info script]] setup.tcl]

set final $::env(BUILD)/final
file mkdir $final

global_connect
check_placement

write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd $final/final_pg.v
file copy -force constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc constraints/mysid_gc.sdc $final
