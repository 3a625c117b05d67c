# Final database, DEF, netlist and constraints

set start_db $::env(BUILD)/eco.odb
source [file join [file dirname [info script]] setup.tcl]

set final $::env(BUILD)/final
file mkdir $final

global_connect
check_placement

write_db $final/final.odb
write_def $final/final.def

# Netlists without taps, fill and decap
# These cells have no timing view, so they are taken out of this session's design once the database and DEF
# are written.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $final/final.v
write_verilog -include_pwr_gnd $final/final_pg.v
file copy -force {*}[glob constraints/*.sdc] $final
