# Worst path of each class of the plan's cycle budget, on the final layout with its parasitics, one corner a
# session (CORNER), in the 1.2 GHz grade's functional mode: setup, or hold with CHECK=hold.

set build $::env(BUILD)
set corner $::env(CORNER)
set corners [list $corner]
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
set start_db $::env(FINAL)/final.odb
set constraints constraints/func_1200.sdc
source [file join [file dirname [info script]] setup.tcl]

read_spef $build/views/$top.spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Classes
# Each class is a name and the queries of the start and end points that select it; an empty side is free, and
# a query that matches nothing stops the report.
set macros [get_cells -hierarchical *u_macro]
set classes [list \
    "parser CRC state" {} {get_cells u_parser.crc_state*} \
    "parser header decode" {get_cells u_parser.header_word*} {} \
    "host-overwrite compare" {get_cells u_update.notice_hash*} {} \
    "update retire and log" {get_cells u_update.retire_pointer*} {} \
    "SRAM read data" {set macros} {} \
    "SRAM read registers on" {get_cells u_*.u_*.read_data*} {} \
    "SRAM inputs" {} {set macros} \
    "input ports" {all_inputs} {} \
    "output ports" {} {all_outputs} \
    "every path" {} {}]

proc vt_of {master} {
    if {[string match *_SL $master]} {
        return SLVT
    } elseif {[string match *_L $master]} {
        return LVT
    } elseif {[string match *_R $master]} {
        return RVT
    }
    return other
}

set file [open $build/reports/path_classes_${check}_$corner.txt w]
puts $file "# $check, corner $corner, constraints $constraints"
puts $file [format "%-24s %9s %7s %5s %5s %5s %6s  %s" class slack_ps cells LVT RVT SLVT other "start -> end"]
foreach {name from to} $classes {
    set options [list -path_delay [expr {$check eq "hold" ? "min" : "max"}] -group_path_count 1 -endpoint_path_count 1 -corner $corner]
    foreach {side query} [list -from $from -to $to] {
        if {$query eq ""} continue
        set objects [eval $query]
        if {[llength $objects] == 0} {
            error "class '$name': '$query' matches nothing"
        }
        lappend options $side $objects
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
        error "no path in class '$name'"
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    set count {LVT 0 RVT 0 SLVT 0 other 0}
    set cells 0
    set seen {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL" || [$inst is_leaf] == 0} continue
        set name_inst [get_full_name $inst]
        if {$name_inst in $seen} continue
        lappend seen $name_inst
        dict incr count [vt_of [get_property $inst ref_name]]
        incr cells
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "%-24s %9.1f %7d %5d %5d %5d %6d  %s -> %s" $name [expr {[get_property $path slack]}] $cells \
        [dict get $count LVT] [dict get $count RVT] [dict get $count SLVT] [dict get $count other] $start $end]
}
close $file
