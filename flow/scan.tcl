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

# The flop whose data pin a flop's output alone reaches, straight or through one buffer or inverter.
proc only_follower {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 2} {incr depth} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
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

# Stitches 15 chains on clk, balanced by place, and chain 15 on tck. A flop whose output only feeds the
# next flop's data pin (a synchronizer's first stage) is followed by that flop in its chain, so no chain
# ends on it and its output reaches nothing else. Falling-edge flops lead their chain. SDFH has only QN,
# so the chain inverts at every stage.
proc stitch_scan_chains {core_chains order_file} {
    set block [ord::get_db_block]
    set flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]

    set domain {}
    set follower {}
    set led {}
    foreach flop $flops {
        set source [clock_source [$flop findITerm CLK]]
        if {$source ni {clk tck}} {
            error "scan flop [$flop getName] is clocked from '$source'"
        }
        dict set domain $flop $source
        set next [only_follower $flop]
        if {$next ne "" && [clock_source [$next findITerm CLK]] eq $source} {
            dict set follower $flop $next
            dict set led $next 1
        }
    }

    # units of flops that must stay together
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

    # core chains: stripes of equal flop count from west to east
    set ordered [lsort -integer -index 1 [lmap unit [dict get $units clk] { list $unit [lindex [flop_centre [lindex $unit 0]] 0] }]]
    set count 0
    foreach item $ordered {
        incr count [llength [lindex $item 0]]
    }
    set stripes [lrepeat $core_chains {}]
    set taken 0
    foreach item $ordered {
        set chain [expr {min($core_chains - 1, $taken * $core_chains / $count)}]
        lset stripes $chain [concat [lindex $stripes $chain] [list [lindex $item 0]]]
        incr taken [llength [lindex $item 0]]
    }
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set head {}
        if {$chain == 0} {
            set head [concat {*}[dict get $falling clk]]
        }
        lappend chains [concat $head [order_by_place [lindex $stripes $chain]]]
    }
    lappend chains [concat {*}[dict get $falling tck] [order_by_place [dict get $units tck]]]

    set file [open $order_file w]
    puts $file "# chain clock length, then its flops from scan_in to scan_out; every SDFH stage inverts"
    set index 0
    foreach chain $chains {
        wire_chain $block $index $chain
        puts $file "chain $index [expr {$index < $core_chains ? "clk" : "tck"}] [llength $chain]"
        foreach flop $chain {
            puts $file "  [$flop getName]"
        }
        puts "scan chain $index: [llength $chain] flops"
        incr index
    }
    close $file
}
