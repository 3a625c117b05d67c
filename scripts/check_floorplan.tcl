# Holds mysid_gc to its floorplan and scan targets, on the floorplan's DEF (utilization) or on the placed
# DEF (macro keep-outs and orientation, pin sides and order, scan chains, routing layers and the reserved
# M7 tracks). Prints each finding and exits 1 on any miss.

set platform $::env(PLATFORM_DIR)
set failures 0
proc miss {text} {
    puts "MISS $text"
    incr ::failures
}
proc pass {text} {
    puts "ok   $text"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
source flow/pins.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
    expr {double($value) / $::micron}
}
proc area {box} {
    expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 11} {
    miss "[llength $macros] macros, not 11"
}

if {$::env(CHECK_STAGE) eq "floorplan"} {

    # Utilization
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} continue
        set used [expr {$used + [area [$inst getBBox]]}]
    }
    set utilization [expr {100 * $used / [area [$block getCoreArea]]}]
    if {abs($utilization - 53.0) <= 2.0} {
        pass [format "utilization at the floorplan %.1f%%" $utilization]
    } else {
        miss [format "utilization at the floorplan %.1f%%, not within 2 points of 53%%" $utilization]
    }

} else {

    # Macro orientation and keep-outs
    set halo [expr {round(2.0 * $micron)}]
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getOrient] ni {R0 MY MX R180} || [$box getDX] >= [$box getDY]} {
            miss "macro $name is turned [$macro getOrient]; its long side must stay upright"
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss "macro $name is [$macro getPlacementStatus], not fixed"
        }
        lassign [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] left bottom right top
        set intruders {}
        foreach inst [$block getInsts] {
            if {$inst eq $macro} continue
            set other [$inst getBBox]
            if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $top} {
                lappend intruders [$inst getName]
            }
        }
        if {[llength $intruders]} {
            miss "[llength $intruders] instances lie within 2 um of macro $name, such as [lindex $intruders 0]"
        }
    }
    if {$failures == 0} {
        pass "[llength $macros] macros upright, fixed and clear of cells within 2 um"
    }

    # Pin sides and order
    set before $failures
    set width [$die xMax]
    set height [$die yMax]
    dict for {edge settings} [read_pin_order pins/mysid_gc.pins] {
        set last -1
        foreach port [dict get $settings ports] {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
                miss "port $port has no pin"
                continue
            }
            set pin [lindex [$bterm getBPins] 0]
            set box [lindex [$pin getBoxes] 0]
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set side [expr {[$box xMin] <= 0 ? "west" : [$box xMax] >= $width ? "east" : [$box yMin] <= 0 ? "south" : [$box yMax] >= $height ? "north" : "inside"}]
            set along [expr {$edge in {west east} ? $y : $x}]
            if {$side ne $edge || $layer ne [dict get $settings layer]} {
                miss "port $port is on the $side edge in $layer, not $edge in [dict get $settings layer]"
            } elseif {$along <= $last} {
                miss "port $port is out of the pin order on the $edge edge"
            }
            set last $along
        }
    }
    if {$failures == $before} {
        pass "every port on its edge and layer, in the order of pins/mysid_gc.pins"
    }

    # Scan chains
    # Each chain is traced from scan_in through the scan flops' SI and QN pins, past port buffers, to scan_out.
    set before $failures
    # spare flops stay out of the chains
    set flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]} }]
    set chained 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set ended 0
        for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
            if {[lsearch -exact [lmap term [$net getBTerms] { $term getName }] "scan_out\[$chain\]"] >= 0} {
                set ended 1
                break
            }
            set next "NULL"
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next [[$inst findITerm QN] getNet]
                    incr length
                    break
                }
                if {[string match BUF* $master] && [$iterm isInputSignal]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
            set net $next
        }
        if {!$ended || $length == 0} {
            miss "scan chain $chain does not run from scan_in\[$chain\] through scan flops to scan_out\[$chain\]"
        }
        incr chained $length
    }
    if {$chained != [llength $flops]} {
        miss "the chains hold $chained of [llength $flops] scan flops"
    }
    set plain [lmap inst [$block getInsts] { expr {[string match DFF*Q* [[$inst getMaster] getName]] && ![string match DFFASR* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
    if {[llength $plain]} {
        miss "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
    }
    if {$failures == $before} {
        pass "16 scan chains hold all $chained scan flops"
    }

    # Routing layers
    set before $failures
    set setup [read [open flow/setup.tcl]]
    if {![regexp {set_routing_layers -signal M2-M7} $setup]} {
        miss "flow/setup.tcl does not keep signals to M2-M7"
    }
    set tech [ord::get_db_tech]
    set m7 [$tech findLayer M7]
    set pitch [expr {round(0.064 * $micron)}]
    set offset [expr {round(0.016 * $micron)}]
    set reserved {}
    foreach blockage [$block getObstructions] {
        set box [$blockage getBBox]
        if {[$box getTechLayer] ne $m7} continue
        if {[$box yMin] > 0 || [$box yMax] < [$die yMax]} {
            miss "an M7 obstruction at x [microns [$box xMin]] does not span the die"
        }
        dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
    set expected 0
    for {set x $offset} {$x + [$m7 getWidth] / 2 <= [$die xMax]} {incr x [expr {3 * $pitch}]} {
        incr expected
        if {![dict exists $reserved $x]} {
            miss "M7 track at x [microns $x] is not reserved"
        }
    }
    if {[dict size $reserved] != $expected} {
        miss "[dict size $reserved] M7 obstructions where every third track gives $expected"
    }
    set spacing [$m7 getSpacing]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                # A via counts by its outline where it has M7.
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {$m7 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
                } elseif {[$box getTechLayer] ne $m7} {
                    continue
                }
                foreach shape [list $box] {
                    set low [expr {[$shape xMin] - $spacing}]
                    set high [expr {[$shape xMax] + $spacing}]
                    set first [expr {int(ceil(double($low - $offset - [$m7 getWidth] / 2) / (3 * $pitch)))}]
                    set track [expr {$offset + $first * 3 * $pitch}]
                    if {$track - [$m7 getWidth] / 2 < $high} {
                        miss "[$net getName] has M7 at x [microns [$shape xMin]] on or beside a reserved track"
                    }
                }
            }
        }
    }
    if {$failures == $before} {
        pass "signals on M2-M7, all $expected reserved M7 tracks blocked across the die and free of the grid"
    }
}

if {$failures} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: all targets met"
