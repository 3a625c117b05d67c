# Shift hops before hold repair

set start_db $::env(BUILD)/cts_setup.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock nets from a clock pin up to its port, the pin's own net first
proc clock_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend nets [$net getName]
        if {[llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

proc sta_pin {inst pin} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"
}

# A scan input fed by a port, a buffer or an inverter is listed as skipped, with what feeds it.
set file [open $::env(BUILD)/reports/shift_hops.txt w]
puts $file "# capture_flop clock_nets_below_common hold_slack_ps capture_arrival_ps launch_arrival_ps length_um"
puts $file "# slack is the worst over the corners, arrivals are the early ones of the fast corner"
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr flops
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        puts $file "skip [$inst getName] unconnected"
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts $file "skip [$inst getName] [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]"
        continue
    }
    set source [$driver getInst]
    if {![string match SDF* [[$source getMaster] getName]]} {
        puts $file "skip [$inst getName] [[$source getMaster] getName]"
        continue
    }

    set capture [clock_nets [$inst findITerm CLK]]
    set launch [clock_nets [$source findITerm CLK]]
    set below 0
    foreach net $capture {
        if {$net in $launch} break
        incr below
    }

    lassign [$inst getLocation] x y
    lassign [$source getLocation] source_x source_y
    puts $file [format "%s %d %.2f %.2f %.2f %.2f" [$inst getName] $below \
        [get_property [sta_pin $inst SI] slack_min] \
        [get_property [sta_pin $inst CLK] arrival_min_rise] [get_property [sta_pin $source CLK] arrival_min_rise] \
        [expr {(abs($x - $source_x) + abs($y - $source_y)) / 1000.0}]]
}
puts $file "# scan flops $flops"
close $file
