# Worst setup and hold slack of each class of cell on the final layout, one corner and mode a session

set corner $::env(CORNER)
set corners [list $corner]
set start_db $::env(FINAL)/final.odb
set constraints $::env(CHECK_SDC)
set table $::env(TABLE)
if {![file readable $constraints]} {
    error "cannot read the mode's constraints $constraints"
}
source [file join [file dirname [info script]] setup.tcl]

# Extracted wires
source [file join [file dirname [info script]] .. tools extraction_rules.tcl]
set ::clock_tree_built 1
extract_parasitics -for_timing
if {[catch {read_sdc $constraints} message]} {
    error "cannot read the mode's constraints $constraints: $message"
}
if {[llength [all_clocks]] == 0} {
    error "$constraints defines no clock"
}
set_propagated_clock [all_clocks]

# Classes
# Spare and revision cells are matched before the flops, so the spare flops on their tie nets count as spares.
proc cell_class {name master} {
    foreach {class names masters} {
        spares {spare_* revision_partner_*} {TIE*}
        flops {} {SDF* DFF*}
        clock_gates {} {ICG*}
        clock_tree {clkbuf* sram_clock_buffer* skew_trim*} {}
        hold_buffers {hold*} {}
        repair_buffers {rebuffer* split* load_slew*} {}
        port_buffers {input* output*} {}
    } {
        foreach pattern $names {
            if {[string match $pattern $name]} {
                return $class
            }
        }
        foreach pattern $masters {
            if {[string match $pattern $master]} {
                return $class
            }
        }
    }
    return logic
}

proc flavour {master} {
    if {![regexp {_(L|R|SL)$} $master -> suffix]} {
        error "$master has no threshold flavour"
    }
    return $suffix
}

# Worst slack of every cell
# A pin that no path reaches reports an infinite slack.
set untimed_limit 1e9
set block [ord::get_db_block]
set rows {}
set timed_pins 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match DECAP* $master] \
            || [string match TAPCELL* $master]} {
        continue
    }
    set name [$inst getName]
    set cell [sta::find_instance $name]
    if {$cell eq "NULL"} {
        error "$name is missing from the timing graph"
    }
    set setup Inf
    set hold Inf
    foreach pin [get_pins -of_objects $cell] {
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        if {$pin_setup < $untimed_limit || $pin_hold < $untimed_limit} {
            incr timed_pins
        }
        set setup [expr {min($setup, $pin_setup)}]
        set hold [expr {min($hold, $pin_hold)}]
    }
    set class [cell_class $name $master]
    lappend rows $class $master $setup $hold
}
if {$timed_pins == 0} {
    error "no pin is timed under $constraints at corner $corner"
}

# Table
# Each limit counts the timed cells below it, so the last two counts add up to the timed cells.
proc columns {slacks limits} {
    set timed [lmap slack $slacks { expr {$slack < $::untimed_limit ? $slack : [continue]} }]
    set values [list [expr {[llength $slacks] - [llength $timed]}]]
    lappend values [expr {[llength $timed] ? [format %.1f [tcl::mathfunc::min {*}$timed]] : "-"}]
    foreach limit $limits {
        lappend values [llength [lmap slack $timed { expr {$slack < $limit ? 1 : [continue]} }]]
    }
    lappend values [expr {[llength $timed] - [lindex $values end]}]
}

set lines {flops clock_gates clock_tree hold_buffers repair_buffers port_buffers spares logic}
foreach line $lines {
    dict set setup_slacks $line {}
    dict set hold_slacks $line {}
}
foreach class {flops logic} {
    foreach suffix {L R SL} {
        lappend lines "${class}_$suffix"
        dict set setup_slacks ${class}_$suffix {}
    }
}
foreach {class master setup hold} $rows {
    dict lappend setup_slacks $class $setup
    dict lappend hold_slacks $class $hold
    if {$class in {flops logic}} {
        dict lappend setup_slacks ${class}_[flavour $master] $setup
    }
}

set file [open $table w]
puts $file "# corner $corner, constraints $constraints, layout $start_db with extracted wires"
puts $file [format "%-18s %6s  %-44s  %s" "" "" "setup (ps)" "hold (ps)"]
puts $file [format "%-18s %6s  %7s %8s %6s %6s %6s %6s  %7s %8s %6s %6s %6s" \
    class cells untimed worst <30 <50 <100 >=100 untimed worst <15 <30 >=30]
foreach line $lines {
    set setup [dict get $setup_slacks $line]
    set text [format "%-18s %6d  %7d %8s %6d %6d %6d %6d" $line [llength $setup] {*}[columns $setup {30 50 100}]]
    if {[dict exists $hold_slacks $line]} {
        append text [format "  %7d %8s %6d %6d %6d" {*}[columns [dict get $hold_slacks $line] {15 30}]]
    }
    puts $file $text
}
close $file
puts "slack classes: [expr {[llength $rows] / 4}] cells, $timed_pins timed pins, corner $corner, $constraints in $table"
