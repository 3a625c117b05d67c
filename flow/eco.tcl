# ECO on the routed database: repair with extracted wires, then incremental global and detailed routing

set start_db $::env(BUILD)/route.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

source [file join [file dirname [info script]] .. tools extraction_rules.tcl]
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

# Earliest and latest arrival at the flops of a leaf net, the latest over the loaded corners, which is the
# slow one's.
proc leaf_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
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

# Skew trim
# The tree is balanced on estimated wires. Routed, its long trunks come out faster than estimated and its
# crowded nets slower, which spread the free flops' arrivals at the slow corner over 30.5 ps, against the
# plan's 30. The latest free flop sets the mark. Every free leaf whose earliest flop arrives more than 26 ps
# before the mark gets a buffer in front of its leaf buffer, kept only where the leaf's latest flop stays
# within the mark. The new buffer's input loads the parent net about as the leaf buffer did, so the delay goes
# to that leaf alone.
set leaves [lmap leaf [free_leaves $block clk] { lindex $leaf 0 }]
set mark -Inf
foreach net $leaves {
    set mark [expr {max($mark, [lindex [leaf_arrivals $net] 1])}]
}
set trimmed 0
foreach net $leaves {
    lassign [leaf_arrivals $net] early late
    if {$early >= $mark - 26.0} continue
    set leaf_buffer [[$net getFirstOutput] getInst]
    set input [$leaf_buffer findITerm A]
    set parent [$input getNet]
    lassign [$leaf_buffer getLocation] x y
    set trim [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$leaf_buffer getName]/A] \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name skew_trim -net_name skew_trim_net]
    lassign [leaf_arrivals $net] new_early new_late
    if {$new_late > $mark} {
        set trim_inst [$block findInst [get_full_name $trim]]
        set trim_net [$input getNet]
        $input disconnect
        $input connect $parent
        odb::dbInst_destroy $trim_inst
        odb::dbNet_destroy $trim_net
        puts [format "skew trim: %s left as it was, %.1f to %.1f ps would pass the mark of %.1f ps" [$net getName] $late $new_late $mark]
        continue
    }
    puts [format "skew trim: %s delayed, %.1f-%.1f to %.1f-%.1f ps against a mark of %.1f ps" [$net getName] $early $late $new_early $new_late $mark]
    incr trimmed
}
puts "skew trim: $trimmed of [llength $leaves] free leaves delayed"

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
