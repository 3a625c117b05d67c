# Clock latency at every register and SRAM clock pin of the final layout, at one corner (CORNER)

set build $::env(BUILD)
set corner $::env(CORNER)
set corners [list $corner]
set start_db $::env(FINAL)/final.odb
set constraints constraints/func_1200.sdc
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set spef $build/views/$top.spef
if {![file exists $spef]} {
    error "no parasitics in $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Sinks by clock and branch
# A sink is free when no clock gate lies between it and its port, gated otherwise; clk_lite registers sit
# behind the divider's gate and count as gated.
set block [ord::get_db_block]
set file [open $build/reports/clock_$corner.txt w]
puts $file "# corner $corner: clock branch kind instance early_ps late_ps (rising edge at the pin)"
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    } elseif {[string match SDFH* $master]} {
        set pin [$inst findITerm CLK]
        set kind flop
    } elseif {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set kind sram
    } else {
        continue
    }
    lassign [clock_root [$pin getNet]] port gated
    if {$port eq ""} {
        error "[$inst getName] is clocked from no port"
    }
    set sta_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$pin getMTerm] getName]"]
    set early [get_property $sta_pin arrival_min_rise]
    set late [get_property $sta_pin arrival_max_rise]
    foreach arrival [list $early $late] {
        if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
            error "no clock arrival at [$inst getName]"
        }
    }
    puts $file [format "%s %s %s %s %.1f %.1f" $port [expr {$gated ? "gated" : "free"}] $kind [$inst getName] $early $late]
    incr count
}
close $file
puts "clock report: $count sinks at corner $corner in $build/reports/clock_$corner.txt"
