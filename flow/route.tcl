# Global routing, repair on its wires, antenna repair, detailed routing and fill

set start_db $::env(BUILD)/cts.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] summary.tcl]

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set reports $::env(BUILD)/reports
file mkdir $reports

# Global routing
# A quarter of each layer's capacity is held back for what detailed routing needs beyond the guides, except on
# M6. Over a macro M6 is the only horizontal layer, and the west stream's 256 bits cross the ingest macros
# there on their way to the parser. Its grid straps already take a third of its tracks, and no pin under a
# macro needs access room, so M6 holds back 5%. At 25% and at 15% the route left M6 over the west macro
# column one track short on 480 and 300 edges. At 5% a few dozen edges stay one track over their derated
# capacity, all of them gcells of one to five tracks beside the grid's via stacks, where the layer itself
# still has free tracks. The reserved M7 tracks are obstructions, which the router counts by itself.
# Without -allow_congestion a route that overflows stops the run here.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.05
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
timing_summary global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary global_route_repair

# Antennas
repair_antennas

write_db $::env(BUILD)/global_route.odb
write_def $::env(BUILD)/global_route.def

# Detailed routing
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas

# Fill
# Fill and decap cells go in after routing, in every threshold voltage, since each row piece takes the implant
# of its neighbours. They carry only the rails that the followpins already cover.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def
