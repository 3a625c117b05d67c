# Scan insertion on the database: flops become their scan twins, and chains are stitched by location

# The scan twin of a plain rising- or falling-edge flop, or empty.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavour"]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    return $twin
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    # The twin has two pins more, so the flop is made anew under its own name.
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "swapped $swapped flops for scan flops"
}

# The clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Ports of a net other than the scan outputs.
proc functional_ports {net} {
    lmap bterm [$net getBTerms] { expr {[string match scan_out* [$bterm getName]] ? [continue] : $bterm} }
}

# A load that only the chains use: a scan input, or a buffer or inverter in front of scan inputs and scan
# outputs alone.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI"}]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [functional_ports $net]]} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

# The flop whose data pin a flop's output alone reaches. At the restitch the way may pass up to two buffers or
# inverters and nothing else, since repair may have put a buffer ahead of the inverter that the QN output
# needs. Loads of the chains stitched before, scan outputs among them, are left out. The first stitch keeps
# a looser rule of its own, one cell of any kind, because its chains only steer placement and are stitched
# again after the tree.
proc only_follower {flop restitch} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < ($restitch ? 3 : 2)} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![scan_only $iterm] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || [llength [functional_ports $net]]} {
            return ""
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
        }
        set master [[$inst getMaster] getName]
        if {$restitch && ![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set output [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $output] != 1} {
            return ""
        }
        set net [[lindex $output 0] getNet]
    }
    return ""
}

proc flop_centre {flop} {
    set box [$flop getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in chain order, from the scan input up the west half of their stripe and down the east half.
proc order_by_place {units} {
    set placed [lmap unit $units { list {*}[flop_centre [lindex $unit 0]] $unit }]
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    set order {}
    foreach item [concat $up $down] {
        lappend order {*}[lindex $item 2]
    }
    return $order
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Wires one chain from its scan input through the flops to its scan output. The tie cell that held the
# scan output low goes, and the output port moves to the last flop's output net.
proc wire_chain {block index flops} {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        $output disconnect
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous
}

# A scan flop of the design. Spare flops (spare_*) join no chain until a fix splices them in.
proc is_scan_flop {inst} {
    expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# Scan flops in units that must stay together, by clock port and edge. A flop whose output only feeds the
# next flop's data pin (a synchronizer's first stage) is followed by that flop, so no chain ends on it and its
# output reaches nothing else.
proc scan_units {block restitch} {
    set flops [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : [continue]} }]

    set domain {}
    set follower {}
    set led {}
    foreach flop $flops {
        set source [clock_source [$flop findITerm CLK]]
        if {$source ni {clk tck}} {
            error "scan flop [$flop getName] is clocked from '$source'"
        }
        dict set domain $flop $source
        # Only the restitch refuses a second leader for one follower; the first stitch's chains are temporary.
        set next [only_follower $flop $restitch]
        if {$next ne "" && !($restitch && [dict exists $led $next]) && [clock_source [$next findITerm CLK]] eq $source} {
            dict set follower $flop $next
            dict set led $next 1
        }
    }

    set units {clk {} tck {}}
    set falling {clk {} tck {}}
    foreach flop $flops {
        if {[dict exists $led $flop]} continue
        set unit [list $flop]
        while {[dict exists $follower [lindex $unit end]]} {
            lappend unit [dict get $follower [lindex $unit end]]
        }
        set source [dict get $domain $flop]
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            dict lappend falling $source $unit
        } else {
            dict lappend units $source $unit
        }
    }
    return [list $units $falling]
}

# Single-flop units nearest to each of the ports, one a port, taken out of the named list of units.
proc take_near_ports {block units_name ports} {
    upvar $units_name units
    set taken {}
    foreach port $ports {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best -1
        set best_distance Inf
        set index 0
        foreach unit $units {
            if {[llength $unit] == 1} {
                lassign [flop_centre [lindex $unit 0]] unit_x unit_y
                set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        if {$best < 0} {
            error "no single scan flop left for $port"
        }
        lappend taken [lindex $units $best]
        set units [lreplace $units $best $best]
    }
    return $taken
}

# Cuts a sequence of units into chains of equal flop count, each a list of units.
proc cut_chains {units chains} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    set cut [lrepeat $chains {}]
    set taken 0
    foreach unit $units {
        set chain [expr {min($chains - 1, $taken * $chains / $count)}]
        set part [lindex $cut $chain]
        lappend part $unit
        lset cut $chain $part
        incr taken [llength $unit]
    }
    return $cut
}

proc write_chain_order {chains core_chains order_file} {
    set file [open $order_file w]
    puts $file "# chain clock length, then its flops from scan_in to scan_out; every SDFH stage inverts"
    set index 0
    foreach chain $chains {
        puts $file "chain $index [expr {$index < $core_chains ? "clk" : "tck"}] [llength $chain]"
        foreach flop $chain {
            puts $file "  [$flop getName]"
        }
        puts "scan chain $index: [llength $chain] flops"
        incr index
    }
    close $file
}

proc port_names {base count} {
    set names {}
    for {set index 0} {$index < $count} {incr index} {
        lappend names "$base\[$index\]"
    }
    return $names
}

# Stitches 15 chains on clk, balanced by place, and chain 15 on tck. Falling-edge flops lead their chain.
# SDFH has only QN, so the chain inverts at every stage.
proc stitch_scan_chains {core_chains order_file} {
    set block [ord::get_db_block]
    lassign [scan_units $block 0] units falling

    # core chains: stripes of equal flop count from west to east
    set ordered [lmap item [lsort -integer -index 1 [lmap unit [dict get $units clk] { list $unit [lindex [flop_centre [lindex $unit 0]] 0] }]] { lindex $item 0 }]
    set stripes [cut_chains $ordered $core_chains]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set head {}
        if {$chain == 0} {
            set head [concat {*}[dict get $falling clk]]
        }
        lappend chains [concat $head [order_by_place [lindex $stripes $chain]]]
    }
    lappend chains [concat {*}[dict get $falling tck] [order_by_place [dict get $units tck]]]

    set index 0
    foreach chain $chains {
        wire_chain $block $index $chain
        incr index
    }
    write_chain_order $chains $core_chains $order_file
}

# Restitching by clock branch, once the tree is built

# Clock nets from a flop's clock pin up to its port, the port's net first.
proc clock_path {flop} {
    set path {}
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set path [linsert $path 0 [$net getName]]
        if {[llength [$net getBTerms]]} {
            return $path
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port above [$flop getName]"
}

# Early arrival over the loaded corners, which is the fast corner's, where shift hold is tightest.
proc clock_arrival {flop} {
    set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"]
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
        error "no clock arrival at [$flop getName]"
    }
    return $arrival
}

namespace eval scan_tree {
    variable children {}
    variable members {}
    variable arrival {}
    variable point {0 0}
    variable order {}
}

# Mean clock arrival of the units under a clock net.
proc scan_tree::subtree_arrival {net} {
    variable children
    variable members
    variable arrival
    set sum 0.0
    set count 0
    if {[dict exists $members $net]} {
        foreach unit [dict get $members $net] {
            set sum [expr {$sum + [dict get $arrival $unit]}]
            incr count
        }
    }
    if {[dict exists $children $net]} {
        foreach child [dict get $children $net] {
            lassign [subtree_arrival $child] child_sum child_count
            set sum [expr {$sum + $child_sum}]
            incr count $child_count
        }
    }
    return [list $sum $count]
}

# Units clocked from one net, nearest first from where the chain stands.
proc scan_tree::visit_members {units} {
    variable point
    variable order
    set left [lmap unit $units { list $unit {*}[flop_centre [lindex $unit 0]] }]
    while {[llength $left]} {
        lassign $point x y
        set best 0
        set best_distance Inf
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $item 0]
        set point [flop_centre [lindex $item 0 end]]
    }
}

# Depth first through the tree. The branches of a net, and the group of units that it clocks itself, are
# taken latest clocked first by their mean arrival, so that a hop between branches mostly goes into a flop
# clocked no later than its source.
proc scan_tree::visit {net} {
    variable children
    variable members
    set items {}
    if {[dict exists $children $net]} {
        foreach child [dict get $children $net] {
            lassign [subtree_arrival $child] sum count
            lappend items [list branch $child [expr {$sum / $count}]]
        }
    }
    if {[dict exists $members $net]} {
        lassign [subtree_arrival_members $net] sum count
        lappend items [list members $net [expr {$sum / $count}]]
    }
    foreach item [lsort -real -decreasing -index 2 $items] {
        lassign $item kind name
        if {$kind eq "branch"} {
            visit $name
        } else {
            visit_members [dict get $members $name]
        }
    }
}

proc scan_tree::subtree_arrival_members {net} {
    variable members
    variable arrival
    set sum 0.0
    foreach unit [dict get $members $net] {
        set sum [expr {$sum + [dict get $arrival $unit]}]
    }
    return [list $sum [llength [dict get $members $net]]]
}

# Units in chain order along the clock tree: every flop of a leaf net in a row, and the leaves of one branch
# together.
proc order_by_tree {units} {
    set scan_tree::children {}
    set scan_tree::members {}
    set scan_tree::arrival {}
    set scan_tree::order {}
    set roots {}
    foreach unit $units {
        dict set scan_tree::arrival $unit [clock_arrival [lindex $unit 0]]
        set path [clock_path [lindex $unit 0]]
        dict lappend scan_tree::members [lindex $path end] $unit
        set parent ""
        foreach net $path {
            if {$parent eq ""} {
                if {$net ni $roots} {
                    lappend roots $net
                }
            } elseif {![dict exists $scan_tree::children $parent] || $net ni [dict get $scan_tree::children $parent]} {
                dict lappend scan_tree::children $parent $net
            }
            set parent $net
        }
    }
    if {[llength $roots] != 1} {
        error "scan units under [llength $roots] clock roots"
    }
    set scan_tree::point [flop_centre [lindex $units 0 0]]
    scan_tree::visit [lindex $roots 0]
    if {[llength $scan_tree::order] != [llength $units]} {
        error "ordered [llength $scan_tree::order] of [llength $units] scan units"
    }
    return $scan_tree::order
}

# The net that a scan input reaches a chain on, through its port buffers.
proc chain_head {block index} {
    set net [port_net $block "scan_in\[$index\]"]
    for {set depth 0} {$depth < 16} {incr depth} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] ne "SI"} {
                    error "scan_in\[$index\] reaches [$inst getName] off its scan input"
                }
                return $net
            }
            set buffer $inst
        }
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} break
        set net [[$buffer findITerm Y] getNet]
    }
    error "scan_in\[$index\] reaches no chain"
}

# The pin that takes a chain's last output towards its scan output, through the port buffers. The walk stops
# at a net with other loads: repair may have buffered the last flop's output for its functional loads too,
# and moving that buffer to the new chain's end would rewire them.
proc chain_tail {block index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set sink $bterm
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
        set inst [$driver getInst]
        if {$loads > 1 || [string match SDF* [[$inst getMaster] getName]]} {
            return $sink
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    error "scan_out\[$index\] is driven by no chain"
}

# Buffers and inverters that drove only the given nets' old scan loads, removed back to the first cell
# that still drives something else.
proc remove_idle_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL" && $input ni $nets} {
            lappend nets $input
        }
    }
    return $removed
}

# Restitches every chain along the clock tree that now exists. Placement alone puts neighbours on different
# branches of the tree, and a shift hop between branches carries their arrival difference and the derate of
# both unshared paths, which a QN-to-SI hop has almost no delay to cover. Chain lengths and the scan ports
# stay as stitched at placement.
proc restitch_scan_chains {core_chains order_file} {
    set block [ord::get_db_block]
    lassign [scan_units $block 1] units falling

    set ends {}
    for {set index 0} {$index <= $core_chains} {incr index} {
        lappend ends [chain_head $block $index] [chain_tail $block $index]
    }

    # Port flops
    # A cut of the tree order can start or end a chain anywhere on the die. Each chain therefore starts and
    # ends at a flop beside its scan ports, so the long wire out to its branches is a shift hop, which has a
    # whole cycle, rather than a port path within the port budget.
    set clk_units [dict get $units clk]
    set heads [take_near_ports $block clk_units [port_names scan_in $core_chains]]
    set tails [take_near_ports $block clk_units [port_names scan_out $core_chains]]
    set tck_units [dict get $units tck]
    set tck_tail [take_near_ports $block tck_units [list "scan_out\[$core_chains\]"]]

    # Chains along the tree
    set chains {}
    set index 0
    foreach part [cut_chains [order_by_tree $clk_units] $core_chains] {
        lappend chains [concat {*}[lindex $heads $index] {*}$part {*}[lindex $tails $index]]
        incr index
    }
    lset chains 0 [concat {*}[dict get $falling clk] [lindex $chains 0]]
    lappend chains [concat {*}[dict get $falling tck] {*}[order_by_tree $tck_units] {*}[lindex $tck_tail 0]]

    set old_nets {}
    foreach chain $chains {
        foreach flop $chain {
            set pin [$flop findITerm SI]
            lappend old_nets [$pin getNet]
            $pin disconnect
        }
    }
    set index 0
    foreach chain $chains {
        lassign [lrange $ends [expr {2 * $index}] [expr {2 * $index + 1}]] previous tail
        foreach flop $chain {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $previous
        incr index
    }
    puts "removed [remove_idle_buffers [lsort -unique $old_nets]] buffers left idle by the new chains"
    write_chain_order $chains $core_chains $order_file
}
