# Power recovery on the routed layout
#
# A changed cell keeps its place and takes no more than its old width. Only the nets whose pins moved are
# routed again; every other net, the clock nets among them, keeps the base layout's wires.

set start_db $::env(BUILD)/final/final.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] summary.tcl]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set final $::env(FINAL)
file mkdir $reports $final

source [file join [file dirname [info script]] .. tools extraction_rules.tcl]
set ::clock_tree_built 1
extract_parasitics -for_timing
read_sdc $constraints
set_propagated_clock [all_clocks]
timing_summary base

# Margins
# Slack reads over every loaded corner: setup is the slow corner's, hold the worst of the three. This session
# reads setup about 6 ps under sign-off and fast-corner hold about 2 ps over it, so the floors keep the
# specification's +25 ps of setup and +8 ps of hold with room to spare. A change is kept when every slack
# that it touches stays above its floor, or does not get worse where it already stood below.
set setup_floor 30.0
set hold_floor 14.0

# A resized cell's nets are routed again, and their new wires can cost a path 15 ps. Changes that move a pin
# keep 40 ps of setup slack in this session, and the routed result is checked again.
set reroute_floor 40.0

# Classes of change, in the order of the stage. POWER_CLASSES may name others, as the record's attempts did.
# The clock leaf class is left out of the release: the new wires of the resized leaves' parent nets moved
# other leaves by up to 5 ps, and the free-flop skew came to 31.5 ps for 0.05 mW.
set all_classes {hold_delay flop_flavour logic_flavour downsize clock_leaf hold_removed}
set classes {hold_delay flop_flavour logic_flavour downsize hold_removed}
if {[info exists ::env(POWER_CLASSES)] && $::env(POWER_CLASSES) ne ""} {
    set classes $::env(POWER_CLASSES)
}
foreach class $classes {
    if {$class ni $all_classes} { error "power: no class $class" }
}
proc class_cells {class cells} {
    expr {$class in $::classes ? $cells : {}}
}

# Every change as it is made, and undone, for the run's record
set changes [open $reports/power_history.txt w]
puts $changes "# class instance master_before master_after setup_before setup_after hold_before hold_after (ps)"
puts $changes "# hold_removed lines give the removed buffer's slow-corner delay and the fast-corner budget left"

# The class and the slacks before of every change that stands, for the list of changed cells
set records {}

proc worst_slacks {pins} {
    set setup Inf
    set hold Inf
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    list $setup $hold
}

# Worst slew at the loads of a cell's outputs. The kit's limit is 320 ps; a change may take a slew up to 270 ps,
# or leave it no worse than it was.
proc load_slew {inst} {
    set slew 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
    }
    return $slew
}

proc slacks_hold {before after {setup_floor ""}} {
    if {$setup_floor eq ""} { set setup_floor $::setup_floor }
    lassign $before setup_before hold_before
    lassign $after setup_after hold_after
    expr {$setup_after >= min($setup_before, $setup_floor) && $hold_after >= min($hold_before, $::hold_floor)}
}

# Signal pins of a cell and the driver pins of the nets into it, so that a changed input load is seen on the
# other branches of those nets too.
proc watched_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
            }
        }
        lappend pins $pin
    }
    return $pins
}

proc log_change {class inst before_master after_master before after} {
    if {![dict exists $::records [get_full_name $inst]]} {
        dict set ::records [get_full_name $inst] [list $class $before]
    }
    puts $::changes [format "%s %s %s %s %.1f %.1f %.1f %.1f" $class [get_full_name $inst] $before_master $after_master \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}

# Try one master for one cell; keep it only where the slacks hold. The first master of every changed cell is
# kept, to go back to.
set changed {}
proc try_master {class inst master {setup_floor ""}} {
    set old [get_property $inst ref_name]
    if {$old eq $master} { return 0 }
    set pins [watched_pins $inst]
    set before [worst_slacks $pins]
    # Untimed cells, such as the scan enable's tree, have no slack to spend.
    if {[lindex $before 0] > 1e6} { return 0 }
    set slew_before [load_slew $inst]
    replace_cell $inst $master
    set after [worst_slacks $pins]
    set slew_after [load_slew $inst]
    if {![slacks_hold $before $after $setup_floor] || ($slew_after > 270.0 && $slew_after > $slew_before)} {
        replace_cell $inst $old
        return 0
    }
    log_change $class $inst $old $master $before $after
    if {![dict exists $::changed [get_full_name $inst]]} {
        dict set ::changed [get_full_name $inst] $old
    }
    return 1
}

proc flavour_of {master} {
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
    return $flavour
}

proc with_flavour {master flavour} {
    regsub {_(L|R|SL)$} $master _$flavour
}

# Cells that the data classes leave alone: the clock tree and its gates, spares and tie cells, macros, fill and
# taps.
proc frozen_cell {name master} {
    expr {[regexp {^(clkbuf|sram_clock_buffer|skew_trim|spare_|revision_partner)} $name]
          || [regexp {^(ICG|TIE|fakeram|FILLER|DECAP|TAPCELL)} $master]}
}

# Nets to route again: those on the pins of a cell whose pins moved, and the nets that a removed buffer joins.
# Every net that the stage routes is kept for the list of marked nets.
set touched_nets {}
set marked_nets {}
proc touch_nets_of {inst} {
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set ::touched_nets [get_full_name $net] 1 }
    }
}

# Pin and obstruction shapes of a master on the routing and cut layers. The kit's L, R and SL variants of a
# cell differ only in their threshold implant layers, so a flavour swap keeps every wire connected and clear.
proc footprint {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ni {ROUTING CUT}} continue
        lappend shapes [list - [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    list [$master getWidth] [$master getHeight] [lsort $shapes]
}

proc same_footprint {first second} {
    expr {[footprint $first] eq [footprint $second]}
}

# Slew, load and fanout limits
# Routed repair left no miss. Where a changed cell brings one back, the driver of that net returns to its old
# master.
proc limit_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "power: limit report line not understood: $line"
        }
    }
    set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    if {$counted > 0 && [llength $pins] == 0} {
        error "power: $counted limit misses counted, none read from the report"
    }
    return $pins
}

# Once the nets are routed, a cell goes back only to the master that it was routed with, which kept_masters
# holds, so that no pin moves without the router.
set kept_masters {}
proc restore_limit_misses {} {
    while {[llength [set misses [limit_misses]]] > 0} {
        set restored 0
        foreach name $misses {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst_name [get_full_name [get_cells -of_objects $driver]]
                if {![dict exists $::changed $inst_name]} continue
                set inst [get_cells $inst_name]
                set old_master [dict get $::changed $inst_name]
                if {[dict exists $::kept_masters $inst_name]} {
                    set old_master [dict get $::kept_masters $inst_name]
                }
                if {[get_property $inst ref_name] eq $old_master} continue
                puts $::changes [format "undone %s %s %s" $inst_name [get_property $inst ref_name] $old_master]
                replace_cell $inst $old_master
                if {$old_master eq [dict get $::changed $inst_name]} {
                    dict unset ::changed $inst_name
                }
                incr restored
            }
        }
        if {$restored == 0} {
            report_check_types -max_slew -max_capacitance -max_fanout -violators
            error "power: a slew, load or fanout limit is missed where no cell changed"
        }
    }
}

# Hold chains
# Hold repair strung buffers (BUFx2 and BUFx4) in chains in front of the SRAM pins, the scan inputs and
# short register paths. A delay cell of the same width gives about twice a buffer's delay for a sixth of its
# switching energy, so each buffer of a chain becomes the delay cell of its width, and buffers that the
# chain then no longer needs for hold are taken out.
set delay_cell {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67}
set swapped 0
foreach inst [class_cells hold_delay [get_cells hold*]] {
    set master [get_property $inst ref_name]
    if {![regexp {^(BUFx[234])_ASAP7} $master -> size]} continue
    set new [dict get $delay_cell $size]_ASAP7_75t_R
    if {[try_master hold_delay $inst $new $reroute_floor]} {
        incr swapped
    }
}
restore_limit_misses
puts "power: $swapped hold buffers became delay cells"

# Flip-flops
# Every flop is LVT. RVT takes less internal power at each clock edge for a few picoseconds of clock-to-output
# and setup time, which most register paths can give.
proc flop_flavours {} {
    set count 0
    foreach inst [class_cells flop_flavour [get_cells -filter "ref_name =~ SDFH*_L"]] {
        set name [get_full_name $inst]
        if {[frozen_cell $name [get_property $inst ref_name]]} continue
        incr count [try_master flop_flavour $inst [with_flavour [get_property $inst ref_name] R]]
    }
    restore_limit_misses
    return $count
}
puts "power: [flop_flavours] flops to RVT"

# Logic and buffer flavours
# Repair left LVT and SLVT cells on paths that have slack again after routing. RVT has the same pins.
proc logic_flavours {} {
    set count 0
    foreach inst [class_cells logic_flavour [get_cells *]] {
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[frozen_cell $name $master] || [regexp {^(SDF|DFF|DLL|DHL)} $master]} continue
        if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
        set new [with_flavour $master R]
        if {[get_lib_cells -quiet */$new] eq ""} continue
        incr count [try_master logic_flavour $inst $new]
    }
    restore_limit_misses
    return $count
}
puts "power: [logic_flavours] logic and buffer cells to RVT"

# Downsizing
# Repair sized cells for the placement-stage estimates. Where the routed slack allows, a cell takes the
# smallest drive of its family that keeps every slack above its floor. The sizes that the platform bars for
# routing stay barred.
proc family_sizes {master} {
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(p[0-9]+)?(f)?_ASAP7_75t_(L|R|SL)$} $master -> base]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_[flavour_of $master]] {
        set name [get_name $cell]
        if {![regexp "^${base}x(\[0-9\]+)(p\[0-9\]+)?f?_ASAP7_75t_" $name -> whole fraction]} continue
        if {[string match *xp* $name] || [string match *x1p* $name]} continue
        set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
        lappend sizes [list $drive $name [get_property $cell area]]
    }
    lsort -real -index 0 [lsort -unique -index 1 $sizes]
}

set downsized {}
foreach inst [class_cells downsize [get_cells *]] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[frozen_cell $name $master] || [regexp {^(SDF|DFF|DLL|DHL|HB)} $master]} continue
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    foreach size [family_sizes $master] {
        lassign $size drive new new_area
        if {$new_area >= $area} break
        if {[try_master downsize $inst $new $reroute_floor]} {
            dict set downsized $name $master
            break
        }
    }
}
restore_limit_misses
set smaller 0
dict for {name master} $downsized {
    set now [get_property [get_cells $name] ref_name]
    if {$now ne $master && ![string equal [with_flavour $now R] [with_flavour $master R]]} { incr smaller }
}
puts "power: $smaller cells downsized"

# Clock leaf buffers
# A smaller leaf buffer spends less at every edge and delays its flops by a few picoseconds. A leaf
# changes only where its latest flop stays no later than the latest free flop before the stage (the latest
# sink of all for a gated leaf), so neither the skew nor the insertion delay grows, where the slacks at its
# flops hold and where its flops' clock slew stays under 50 ps or no worse. Leaves that feed clock gates keep
# their size, since the trees behind the gates would move with them.
source [file join [file dirname [info script]] clock_nets.tcl]

proc leaf_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} { return {} }
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* $master]} { return {} }
        lappend flops [get_cells [[$iterm getInst] getName]]
    }
    return $flops
}

proc clock_arrivals {flops} {
    set early Inf
    set late -Inf
    set slew 0.0
    foreach flop $flops {
        set pin [get_pins -of_objects $flop -filter "name == CLK"]
        set arrival [get_property $pin arrival_max_rise]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    list $early $late $slew
}

set leaves {}
set free_mark -Inf
set all_mark -Inf
foreach inst [class_cells clock_leaf [get_cells clkbuf_leaf*]] {
    set db_net [[[$block findInst [get_full_name $inst]] findITerm Y] getNet]
    set flops [leaf_flops $db_net]
    if {[llength $flops] == 0} continue
    lassign [clock_root $db_net] root gated
    lassign [clock_arrivals $flops] early late slew
    set all_mark [expr {max($all_mark, $late)}]
    if {!$gated} {
        set free_mark [expr {max($free_mark, $late)}]
    }
    lappend leaves [list $inst $flops $gated]
}

set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set resized_leaves 0
foreach leaf $leaves {
    lassign $leaf inst flops gated
    set mark [expr {$gated ? $all_mark : $free_mark}]
    set old [get_property $inst ref_name]
    set area [get_property [lindex [get_lib_cells */$old] 0] area]
    set pins {}
    foreach flop $flops {
        foreach pin [get_pins -of_objects $flop] {
            if {[get_property $pin name] ne "CLK"} { lappend pins $pin }
        }
    }
    set before [worst_slacks $pins]
    lassign [clock_arrivals $flops] early late slew_before
    foreach new $leaf_sizes {
        if {[get_property [lindex [get_lib_cells */$new] 0] area] >= $area} break
        replace_cell $inst $new
        set after [worst_slacks $pins]
        lassign [clock_arrivals $flops] new_early new_late slew_after
        if {$new_late <= $mark && [slacks_hold $before $after $reroute_floor] && ($slew_after <= 50.0 || $slew_after <= $slew_before)} {
            log_change clock_leaf $inst $old $new $before $after
            dict set changed [get_full_name $inst] $old
            incr resized_leaves
            break
        }
        replace_cell $inst $old
    }
}
restore_limit_misses
puts [format "power: %d of %d clock leaves downsized, marks %.1f ps free and %.1f ps all" $resized_leaves [llength $leaves] $free_mark $all_mark]

# The nets keep their extracted wires until they are routed again, so this session's timing still holds.
timing_summary swapped
foreach {side floor} {max 24.0 min 12.0} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$worst < $floor} {
        error "power: worst $side slack $worst ps after the swaps, under $floor ps"
    }
}

# Hold buffers no longer needed
# A chain's hold slack at each corner, less a margin, is a budget for taking one buffer out. A buffer's delay is
# read as its slow-corner maximum, and taken as no less than 1/1.3 of that at the typical corner and 1/1.8 at
# the fast one; the kit's delay cells scale by 1.3 to 1.4 and 1.9 to 2.0, and the LVT and RVT buffers of the
# chains by 1.3 to 1.4 and 1.6 to 1.8, with the derates' 5% on top, so the 3 ps margin covers them.
set hold_margin 3.0
set corner_share {slow 1.0 typical 1.3 fast 1.8}

# Wire and total load of a net, in fF, from the extracted wires
proc net_load {net_name} {
    sta::redirect_string_begin
    report_net -digits 3 [string map {[ \\[ ] \\]} $net_name]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] || ![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> total]} {
        error "power: no load read for net $net_name"
    }
    list $wire $total
}

# A buffer can go where its output net is short and its driver can take the joined load: 8 fF for a delay
# cell, 15 fF for any other driver.
proc load_allows_removal {db_inst} {
    set in_net [[$db_inst findITerm A] getNet]
    set out_net [[$db_inst findITerm Y] getNet]
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    lassign [net_load [$in_net getName]] in_wire in_total
    lassign [net_load [$out_net getName]] out_wire out_total
    set limit [expr {[string match HB* [[[$driver getInst] getMaster] getName]] ? 8.0 : 15.0}]
    expr {$out_wire <= 2.0 && $in_total + $out_total <= $limit}
}

proc corner_hold_slack {pin corner} {
    set ends [find_timing_paths -through $pin -path_delay min -corner $corner]
    if {[llength $ends] == 0} { return Inf }
    get_property [lindex $ends 0] slack
}

# Chains can stand in series on one path, and each budget is read as if the other chains stayed. So one
# removal at most reaches any endpoint.
set removed {}
set removed_slacks {}
set spent_ends {}
foreach inst [class_cells hold_removed [get_cells hold*]] {
    set db_inst [$block findInst [get_full_name $inst]]
    set in_net [[$db_inst findITerm A] getNet]
    set driver [$in_net getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} continue
    set chain {}
    set current $db_inst
    while {1} {
        set out_net [[$current findITerm Y] getNet]
        if {[llength [$out_net getBTerms]] > 0} break
        lappend chain $current
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]]} break
        set current [[lindex $loads 0] getInst]
    }
    if {[llength $chain] == 0 || [llength [$in_net getBTerms]] > 0} continue
    set head_pin [get_pins [$db_inst getName]/A]
    set budget {}
    dict for {corner share} $corner_share {
        dict set budget $corner [expr {[corner_hold_slack $head_pin $corner] - $hold_floor - $hold_margin}]
    }
    set delays {}
    foreach buffer $chain {
        set input [get_pins [$buffer getName]/A]
        set output [get_pins [$buffer getName]/Y]
        set delay [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise],
                             [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
        lappend delays [list $delay $buffer]
    }
    foreach entry [lsort -real -index 0 $delays] {
        lassign $entry delay buffer
        set fits 1
        dict for {corner share} $corner_share {
            if {$delay / $share > [dict get $budget $corner]} { set fits 0 }
        }
        if {!$fits} break
        if {![load_allows_removal $buffer]} continue
        set ends [get_fanout -from [get_pins [[lindex $chain end] getName]/Y] -endpoints_only]
        set spent 0
        foreach end $ends {
            if {[dict exists $spent_ends [get_full_name $end]]} { set spent 1 }
        }
        if {$spent} break
        foreach end $ends {
            dict set spent_ends [get_full_name $end] 1
        }
        lappend removed $buffer
        set base_master [[$buffer getMaster] getName]
        if {[dict exists $changed [$buffer getName]]} {
            set base_master [dict get $changed [$buffer getName]]
        }
        puts $changes [format "hold_removed %s %s - - - %.1f %.1f" [$buffer getName] $base_master $delay \
            [expr {[dict get $budget fast] - $delay / 1.8}]]
        dict set removed_slacks [$buffer getName] [list $base_master [worst_slacks [list $head_pin]]]
        break
    }
}

# Edits that move pins
# Changes of footprint, and the removals, are made again with the incremental global router following them,
# so that it routes exactly their nets. The other changes keep their wires.
set moved {}
set removed_names {}
foreach db_inst $removed {
    lappend removed_names [$db_inst getName]
}
dict for {name master} $changed {
    set inst [get_cells $name]
    set now [get_property $inst ref_name]
    if {$name in $removed_names || [same_footprint $master $now]} continue
    dict set moved $name $now
    replace_cell $inst $master
}
global_route -start_incremental
dict for {name master} $moved {
    set inst [get_cells $name]
    replace_cell $inst $master
    touch_nets_of $inst
}
puts "power: [dict size $moved] changed cells moved pins"

# Take the chosen buffers out: loads to the input net, then the buffer and its output net go.
foreach db_inst $removed {
    set in_net [[$db_inst findITerm A] getNet]
    set out_net [[$db_inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $db_inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    dict set touched_nets [$in_net getName] 1
    dict unset touched_nets [$out_net getName]
    dict unset changed [$db_inst getName]
    odb::dbInst_destroy $db_inst
    odb::dbNet_destroy $out_net
}
puts "power: [llength $removed] hold buffers removed"

timing_summary recovered
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Wires of touched nets
# The global router already has the edits. The detailed wires of every touched net go too, so that the
# detailed router lays them afresh.
proc route_touched {nets} {
    set count 0
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::marked_nets $name 1
        incr count
    }
    global_route -end_incremental -congestion_report_file $::reports/congestion_power.rpt
    detailed_route -output_drc $::reports/power_drc.rpt -verbose 1
    return $count
}
# The layout before the router's first pass, for the list of nets that the router laid again beyond the
# marked ones
write_def $::env(BUILD)/power_routed_from.def
puts "power: [route_touched [dict keys $touched_nets]] nets routed again"

# Setup on the new wires
# Where a path now misses the stage's floor, every changed cell on it goes back to the base layout's master. A cell
# that goes back to another footprint has its nets routed again, with its old footprint's gap not yet filled.
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing
    timing_summary "routed $round"
    set back {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 24.0] {
        foreach point [get_property $path points] {
            set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {[dict exists $changed $name]} { dict set back $name [dict get $changed $name] }
        }
    }
    if {[dict size $back] == 0} break
    set moved_back {}
    dict for {name master} $back {
        set inst [get_cells $name]
        puts $changes [format "undone %s %s %s" $name [get_property $inst ref_name] $master]
        dict unset changed $name
        if {[same_footprint $master [get_property $inst ref_name]]} {
            replace_cell $inst $master
        } else {
            dict set moved_back $name $master
        }
    }
    set touched_nets {}
    if {[dict size $moved_back] > 0} {
        global_route -start_incremental
        dict for {name master} $moved_back {
            set inst [get_cells $name]
            replace_cell $inst $master
            touch_nets_of $inst
        }
        route_touched [dict keys $touched_nets]
    }
    puts "power: round $round puts [dict size $back] cells back, [dict size $touched_nets] nets routed again"
}

# Flavours on the routed wires
# The routed wires gave some paths more slack than the estimates before routing, and a flavour swap needs no
# new wire, so the flavour classes run once more on the extracted routed layout.
extract_parasitics -for_timing
dict for {name master} $changed {
    dict set kept_masters $name [get_property [get_cells $name] ref_name]
}
puts "power: [flop_flavours] more flops and [logic_flavours] more logic and buffer cells to RVT on the routed wires"
close $changes

# Extraction drops the detailed router's patches, so a last pass of the router puts them back before the
# database is written.
detailed_route -output_drc $reports/power_drc.rpt -verbose 1
check_antennas

# Fill the places of removed buffers and the room that smaller cells left
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF go to a scratch name first, and to the release's once the routed result keeps the
# stage's margins.
write_db $::env(BUILD)/power.odb
write_def $::env(BUILD)/power.def
extract_parasitics -for_timing
timing_summary power
foreach {side floor} {max 24.0 min 12.0} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$worst < $floor} {
        report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1
        error "power: worst $side slack $worst ps on the routed layout, under $floor ps"
    }
}
if {[llength [limit_misses]] > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    error "power: the routed layout misses a slew, load or fanout limit"
}

# Nets that the stage routed again, for the check of new wires against the base layout
set list [open $final/power_marked_nets.txt w]
puts $list "# Nets whose pins moved, routed again by the power recovery, written by flow/power.tcl"
foreach name [lsort [dict keys $marked_nets]] {
    if {[$block findNet $name] ne "NULL"} { puts $list $name }
}
close $list

# Changed cells
# One line for each cell whose master differs from the base layout's and each removed hold buffer, with the worst
# slacks at its pins when it was changed and on the routed result. A removed buffer's master is the base layout's.
set list [open $final/power_changes.txt w]
puts $list "# Cells changed by the power recovery on the base layout, written by flow/power.tcl"
puts $list "# class instance master_before master_after setup_before setup_after hold_before hold_after (ps, worst over the cell's pins and corners)"
dict for {name master} $changed {
    set inst [get_cells $name]
    lassign [dict get $records $name] class before
    set after [worst_slacks [watched_pins $inst]]
    puts $list [format "%s %s %s %s %.1f %.1f %.1f %.1f" $class $name $master [get_property $inst ref_name] \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
dict for {name entry} $removed_slacks {
    lassign $entry master before
    puts $list [format "hold_removed %s %s - %.1f - %.1f -" $name $master [lindex $before 0] [lindex $before 1]]
}
close $list

# Final database, DEF, netlist and constraints of the release
file copy -force $::env(BUILD)/power.odb $final/final.odb
file copy -force $::env(BUILD)/power.def $final/final.def

# Netlists without taps, fill and decap
# These cells have no timing view, so they are taken out of this session's design once the database and DEF
# are written.
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $final/final.v
write_verilog -include_pwr_gnd $final/final_pg.v
file copy -force {*}[glob constraints/*.sdc] $final
