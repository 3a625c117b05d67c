# ECO on the routed database: repair with extracted wires, then incremental global and detailed routing

set start_db $::env(BUILD)/route.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] summary.tcl]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

set_extraction_rules_file $platform/rcx_patterns.rules
set ::clock_tree_built 1

proc extract_and_time {stage} {
    extract_parasitics -for_timing
    read_sdc $::constraints
    set_propagated_clock [all_clocks]
    timing_summary $stage
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The pins of every signal net with their places, to find the nets that an edit touched.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

extract_and_time routed

# Repair round
# The round repairs slew, load, setup and hold on the extracted wires. Cells that stand unchanged are locked
# while the new and resized ones are legalized, so routed neighbours keep their places.
remove_fillers
set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 10

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of touched nets
# The router keeps wires that it finds sound, so the wires of every net whose pins changed or moved go first.
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Detailed routing of the touched nets
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas

# Fill
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/eco.def

extract_and_time eco
