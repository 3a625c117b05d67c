# Standard-cell power of a layout database at the typical corner, from the layout session's own extraction and
# the workload activity of a sign-off run. It compares layouts of one netlist's kin, such as the attempts of
# a power recovery, before sign-off runs on the one chosen; its figures read 2 to 3% over sign-off's.
# Usage: ESTIMATE_DB=... SIGNOFF_OUT=build/signoff/mysid_gc_1200 (layout tool) scripts/power_estimate.tcl

set corners typical
set start_db $::env(ESTIMATE_DB)
set run $::env(SIGNOFF_OUT)
source flow/setup.tcl
source tools/extraction_rules.tcl
extract_parasitics -for_timing
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# The run's activity: transitions a second and duty of every pin and port
namespace eval ::so {}
set file [open $run/activity/activity.tcl]
while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $file
if {[array size ::so::activity] == 0} {
    error "power_estimate: no activity in $run/activity/activity.tcl"
}
# Pins that the run has no activity for keep the default and are counted.
set missing 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    } elseif {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        incr missing
    }
}
puts "estimate: $missing connected pins without the run's activity"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}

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
puts [format "estimate: standard cells %.3f mW:%s" [expr {$sum * 1e3}] $line]
