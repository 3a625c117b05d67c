# SRAM clock pins and the register tree

proc detach_sram_clocks {block} {
    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "SRAM [$inst getName] has no clock"
        }
        $pin disconnect
        lappend detached $pin [$net getName]
    }
    return $detached
}

# The port at the root of a clock net and whether a clock gate lies on the way, through buffers only.
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input [$inst findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        set net [$input getNet]
        if {$net eq "NULL"} break
    }
    return [list "" $gated]
}

# Leaf nets of a port's tree that reach rising-edge flops with no clock gate on the way, with the place of
# their driver.
proc free_leaves {block port} {
    set leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {!$flops} continue
        lassign [clock_root $net] root gated
        if {$root ne $port || $gated} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y]
    }
    return $leaves
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net above the nearest free
# leaf. The pin's 25 fF on a leaf of its own would make that leaf, its flops and the SRAM late by up to 80 ps;
# one level up, the buffer stands in for a leaf buffer and the SRAM is clocked with the flops.
proc attach_sram_clocks {block detached buffer} {
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set trees {}
    set index 0
    foreach {pin port} $detached {
        if {![dict exists $trees $port]} {
            dict set trees $port [free_leaves $block $port]
        }
        set leaves [dict get $trees $port]
        if {![llength $leaves]} {
            error "the tree of $port has no free leaf for [[$pin getInst] getName]"
        }
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set leaf [lindex [lsort -integer -index 0 [lmap leaf $leaves {
            list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
        }]] 0 1]
        set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]

        # the buffer stands 3 um out from the pin edge of the macro, clear of its keep-out
        set macro [[$pin getInst] getBBox]
        set side [expr {$x - [$macro xMin] < [$macro xMax] - $x ? -1 : 1}]
        set place_x [expr {$x + $side * 3 * $micron}]
        set sram_buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
        set sram_net [odb::dbNet_create $block "sram_clock_$index"]
        $sram_net setSigType CLOCK
        [$sram_buffer findITerm A] connect $parent
        [$sram_buffer findITerm Y] connect $sram_net
        $pin connect $sram_net
        $sram_buffer setLocation [expr {$side < 0 ? $place_x - [$master getWidth] : $place_x}] $y
        $sram_buffer setPlacementStatus PLACED
        puts [format "SRAM %s clocked by %s from %s, beside leaf %s" [[$pin getInst] getName] [$sram_buffer getName] \
            [$parent getName] [$leaf getName]]
        incr index
    }
}
