# Final database, DEF, netlist and constraints

set start_db $::env(BUILD)/eco.odb
source [file join [file dirname [info script]] setup.tcl]

set final $::env(BUILD)/final
file mkdir $final

global_connect
check_placement

write_db $final/final.odb
write_def $final/final.def
# Netlists without taps, fill and decap, which have no function
set physical [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}]
write_verilog -remove_cells $physical $final/final.v
write_verilog -include_pwr_gnd -remove_cells $physical $final/final_pg.v
file copy -force constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc constraints/mysid_gc.sdc $final
