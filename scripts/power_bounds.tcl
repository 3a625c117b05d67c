# Standard-cell power of a signed-off layout by class, before and after each change that the power recovery
# could make, all applied without regard to timing. Each figure is an upper bound of what that change gives.
# The sign-off run's own database, parasitics, port loads and activity are read, at its power corner.
# Usage: SIGNOFF_OUT=build/signoff/mysid_gc_1200 openroad -no_splash -exit scripts/power_bounds.tcl

set run $::env(SIGNOFF_OUT)
set script [open $run/power/power.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
    error "power_bounds: no library list in $run/power/power.tcl"
}
foreach lib $libs {
    read_liberty [string trim $lib \"]
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

proc class_of {name master} {
    if {[string match fakeram* $master]} { return sram }
    if {[regexp {^(FILL|DECAP|TAP)} $master]} { return fill }
    if {[regexp {^(spare_|revision_partner)} $name]} { return spare }
    if {[string match ICG* $master]} { return clock_gate }
    if {[regexp {^(clkbuf|sram_clock_buffer|skew_trim)} $name]} { return clock_tree }
    if {[regexp {^(SDF|DFF)} $master]} { return flop }
    if {[string match hold* $name]} { return hold }
    if {[regexp {^(rebuffer|split|load_slew)} $name]} { return repair }
    if {[regexp {^(input|output)} $name]} { return port }
    return logic
}

proc tally {label} {
    array set power {}
    foreach inst [sta::network_leaf_instances] {
        set class [class_of [get_full_name $inst] [get_property $inst ref_name]]
        if {$class in {fill sram}} continue
        set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        set power($class) [expr {[info exists power($class)] ? $power($class) + $total : $total}]
    }
    set sum 0.0
    set line ""
    foreach class [lsort [array names power]] {
        set sum [expr {$sum + $power($class)}]
        append line [format " %s %.3f" $class [expr {$power($class) * 1e3}]]
    }
    puts [format "%-22s standard cells %.3f mW:%s" $label [expr {$sum * 1e3}] $line]
}

proc swap {classes pattern replacement} {
    set count 0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[class_of [get_full_name $inst] $master] ni $classes} continue
        set new [regsub $pattern $master $replacement]
        if {$new eq $master || [get_lib_cells -quiet */$new] eq ""} continue
        replace_cell $inst $new
        incr count
    }
    return $count
}

tally "as signed off"

# Flavours: flops, then the data cells, then the clock tree
puts "flops to RVT: [swap flop {_L$} _R]"
tally "flops RVT"
puts "data cells to RVT: [swap {logic repair port hold} {_(L|SL)$} _R]"
tally "data cells RVT"

# Hold buffers to the delay cells of their width
puts "hold buffers to delay cells: [swap hold {^BUFx([234])_ASAP7_75t_.*$} {HB\1xp67_ASAP7_75t_R}]"
tally "hold delay cells"

# Data cells to the smallest drive of their family that the flow allows
foreach {from to} {x16f x2 x12f x2 x10 x2 x8 x2 x6f x2 x5 x2 x4f x2 x4 x2 x3 x2 x1p5 x1} {
    swap {logic repair port} "^(\[A-Z\]\[A-Za-z0-9\]*?)${from}_ASAP7_75t_R\$" "\\1${to}_ASAP7_75t_R"
}
tally "data cells smallest"

# Clock leaves one size down
puts "clock leaves down: [swap clock_tree {^BUFx(12f|8)_ASAP7_75t_L$} BUFx6f_ASAP7_75t_L]"
tally "clock leaves down"
