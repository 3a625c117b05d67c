# Spare cell groups and the revision fields' tie pairs, placed and fixed ahead of global placement

set start_db $::env(BUILD)/pdn.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Free stretches of each row
# A row's free stretches are its extent less the tap cells and whatever this stage has placed in it, in
# database units, keyed by the row's y.
set row_height 0
set row_orient {}
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_height [expr {[$box yMax] - $y}]
    dict set row_orient $y [$row getOrient]
    dict lappend free $y [list [$box xMin] [$box xMax]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

proc take_stretch {y x0 x1} {
    set left {}
    foreach stretch [dict get $::free $y] {
        lassign $stretch a b
        if {$b <= $x0 || $a >= $x1} {
            lappend left $stretch
            continue
        }
        if {$a < $x0} {
            lappend left [list $a $x0]
        }
        if {$b > $x1} {
            lappend left [list $x1 $b]
        }
    }
    dict set ::free $y $left
}

foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    take_stretch [$box yMin] [$box xMin] [$box xMax]
}

# Stretches free in both of two rows.
proc common_stretches {y rows} {
    set common [dict get $::free $y]
    for {set row 1} {$row < $rows} {incr row} {
        set upper [expr {$y + $row * $::row_height}]
        if {![dict exists $::free $upper]} {
            return {}
        }
        set next {}
        foreach first $common {
            foreach second [dict get $::free $upper] {
                set a [expr {max([lindex $first 0], [lindex $second 0])}]
                set b [expr {min([lindex $first 1], [lindex $second 1])}]
                if {$b > $a} {
                    lappend next [list $a $b]
                }
            }
        }
        set common $next
    }
    return $common
}

# The free spot for a block of the given width over the given rows nearest a point, centre to centre, within
# reach in both directions. Returns the lower left corner, or an empty list.
proc nearest_spot {x y width rows reach} {
    set best {}
    set best_distance Inf
    dict for {row_y stretches} $::free {
        set centre_y [expr {$row_y + $rows * $::row_height / 2.0}]
        if {abs($centre_y - $y) > $reach} continue
        foreach stretch [common_stretches $row_y $rows] {
            lassign $stretch a b
            if {$b - $a < $width} continue
            set spot_x [expr {min(max($x - $width / 2.0, $a), $b - $width)}]
            set spot_x [expr {int(ceil(double($spot_x) / $::site_width)) * $::site_width}]
            if {$spot_x + $width > $b} {
                set spot_x [expr {$spot_x - $::site_width}]
            }
            if {$spot_x < $a} continue
            set centre_x [expr {$spot_x + $width / 2.0}]
            if {abs($centre_x - $x) > $reach} continue
            set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $spot_x $row_y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Places cells side by side from a corner in one row, in the row's orientation, and fixes them.
proc place_in_row {insts x y} {
    set orient [dict get $::row_orient $y]
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set width [[$inst getMaster] getWidth]
        take_stretch $y $x [expr {$x + $width}]
        incr x $width
    }
}

proc row_width {masters} {
    set width 0
    foreach master $masters {
        incr width [[$::db findMaster $master] getWidth]
    }
    return $width
}

# Group content
# Two rows of about 5 um: the tie cell and the NOR-side gates below, the OR-side gates and the flop above.
set lower {
    tie TIELOx1_ASAP7_75t_L 1
    nor2 NOR2x1_ASAP7_75t_L 7
    nand2 NAND2x1_ASAP7_75t_L 2
    xnor2 XNOR2x1_ASAP7_75t_L 1
    ao21 AO21x1_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    inv INVx1_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1
}
set upper {
    or2 OR2x2_ASAP7_75t_L 7
    and2 AND2x2_ASAP7_75t_L 2
    oa21 OA21x2_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 1
}

proc row_masters {content} {
    set masters {}
    foreach {kind master count} $content {
        lappend masters {*}[lrepeat $count $master]
    }
    return $masters
}
set group_width [expr {max([row_width [row_masters $lower]], [row_width [row_masters $upper]])}]

# Creates one group's cells in one row, named spare_GG_KIND_N.
proc make_row {group content} {
    set insts {}
    foreach {kind master count} $content {
        for {set index 0} {$index < $count} {incr index} {
            set name [format "spare_%02d_%s_%d" $group $kind $index]
            lappend insts [odb::dbInst_create $::block [$::db findMaster $master] $name]
        }
    }
    return $insts
}

# Ties every input of the group, clock, scan input and scan enable included, to the group's tie cell. The
# outputs stay open.
proc tie_group {group insts} {
    set net [odb::dbNet_create $::block [format "spare_%02d_tie_net" $group]]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
                $iterm connect $net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
    $net setDoNotTouch 1
}

# Spare groups
# One group at each point of a 32 by 28 um grid centred on the core. A point on a macro or its keep-out takes
# the nearest free pair of rows within 14 um, and gets no group if there is none.
set pitch_x [expr {round(32.0 * $micron)}]
set pitch_y [expr {round(28.0 * $micron)}]
set reach [expr {round(14.0 * $micron)}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch_x}]
set grid_rows [expr {([$core yMax] - [$core yMin]) / $pitch_y}]
set first_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch_x) / 2}]
set first_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($grid_rows - 1) * $pitch_y) / 2}]

file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/spares.txt w]
puts $report "# group x_um y_um, then each spare: instance master x_um y_um orientation"
set group 0
set missed 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $pitch_x}]
        set y [expr {$first_y + $row * $pitch_y}]
        set spot [nearest_spot $x $y $group_width 2 $reach]
        if {![llength $spot]} {
            puts [format "spares: no free rows within 14 um of grid point (%.2f, %.2f)" \
                [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
            incr missed
            continue
        }
        lassign $spot spot_x spot_y
        set lower_insts [make_row $group $lower]
        set upper_insts [make_row $group $upper]
        place_in_row $lower_insts $spot_x $spot_y
        place_in_row $upper_insts $spot_x [expr {$spot_y + $row_height}]
        tie_group $group [concat $lower_insts $upper_insts]
        puts $report [format "group %02d %.3f %.3f" $group [expr {double($spot_x) / $micron}] [expr {double($spot_y) / $micron}]]
        incr group
    }
}
puts "spares: $group groups placed, $missed grid points without free rows"

# Revision tie pairs
# Each bit's tie cell from the RTL gets the opposite tie cell beside it in one row, the pairs of a field in a
# row near the pins of the unit that reads it. The partner drives nothing until a revision moves the bit's
# net to it.
set fields {
    idcode_version {tck tms tdi tdo trst_n}
    id_revision {axil_rdata*}
}
set partner_master {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
set pairs 0
foreach {field ports} $fields {
    # names keep the brackets of the generate loop, escaped or not
    set pattern [format {\.u_%s\.g_bit\\?\[(\d+)\\?\]\.} $field]
    set ties {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> bit] && [string match TIE* [[$inst getMaster] getName]]} {
            lappend ties [list $bit $inst]
        }
    }
    if {![llength $ties]} {
        error "no tie cells of the revision field $field"
    }
    set ties [lsort -integer -index 0 $ties]

    set sum_x 0
    set sum_y 0
    set count 0
    foreach bterm [$block getBTerms] {
        foreach pattern $ports {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {!$count} {
        error "no pins for the revision field $field"
    }
    set row_insts {}
    foreach item $ties {
        lassign $item bit tie
        set partner [odb::dbInst_create $block [$db findMaster [dict get $partner_master [[$tie getMaster] getName]]] \
            "revision_partner_${field}_$bit"]
        lappend row_insts $tie $partner
    }
    set width [expr {2 * [llength $ties] * [[[lindex $ties 0 1] getMaster] getWidth]}]
    set spot [nearest_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}] $width 1 [expr {round(60.0 * $micron)}]]
    if {![llength $spot]} {
        error "no free row near the pins of the revision field $field"
    }
    place_in_row $row_insts {*}$spot
    foreach inst $row_insts {
        $inst setDoNotTouch 1
    }
    foreach item $ties {
        lassign $item bit tie
        set partner [$block findInst "revision_partner_${field}_$bit"]
        puts $report [format "pair %s %d %s %s %s %.3f %.3f" $field $bit [$tie getName] [[$tie getMaster] getName] \
            [$partner getName] [expr {double([lindex [$tie getLocation] 0]) / $micron}] \
            [expr {double([lindex [$tie getLocation] 1]) / $micron}]]
        incr pairs
    }
}
puts "spares: $pairs revision tie pairs placed"

# Gates and tie cells keep their size through repair. The flops stay free, since the tree builder stops on a
# flop marked so; their clock is a tie net, so neither the tree nor repair reaches them.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}] [$inst getOrient]]
    incr spares
}
close $report
puts "spares: $spares spare cells"
global_connect

write_db $::env(BUILD)/spares.odb
write_def $::env(BUILD)/spares.def
