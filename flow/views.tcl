# Hand-off views of the final layout, one kind a session (VIEW=abstract, slow, typical or fast, or the
# plain constraints of one mode and corner, such as VIEW=func_1200_slow). VIEW_MODE=shift with a corner gives
# the timing model of scan shift.

set build $::env(BUILD)
set view $::env(VIEW)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set start_db $::env(FINAL)/final.odb
file mkdir $views

# Constraints without drivers
# The timing model would count the input ports' driving cell into every arc, so the views are written from a
# copy of the constraints without set_driving_cell: the 1.2 GHz grade's functional ones, or those of VIEW_MODE.
# Each session writes its own copy, since make may run several at once.
set model_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func_1200"}]
set sdc_copy $views/sdc/${model_mode}_$view
file mkdir $sdc_copy
foreach file [glob constraints/*.sdc] {
    file copy -force $file $sdc_copy
}
set source [open constraints/mysid_gc.sdc]
set target [open $sdc_copy/mysid_gc.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
set constraints $sdc_copy/$model_mode.sdc
if {![file exists $constraints]} {
    error "views: no constraints for mode $model_mode"
}

# The flow's own constraints set mode, so the plain view's mode has a name of its own.
if {[regexp {^(func_1200|func_1062|shift|mbist_1200|mbist_1062)_(slow|typical|fast)$} $view -> plain_mode plain_corner]} {
    set constraints constraints/$plain_mode.sdc
    set corners [list $plain_corner]
} elseif {$view ne "abstract"} {
    set corners [list $view]
}
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set block [ord::get_db_block]

if {$view eq "abstract"} {
    # Parasitics
    source [file join [file dirname [info script]] .. tools extraction_rules.tcl]
    extract_parasitics
    write_spef $views/$top.spef

    # Abstract
    # Every layer in use is blocked over the die, but the reserved M7 tracks stay open for the controller's
    # buses: each M7 obstruction of the abstract is cut along the routing obstructions of those tracks, widened
    # by the M7 spacing that our own wires keep from them. The supplies are given by their M9 straps alone,
    # where the bumps land.
    write_abstract_lef -bloat_occupied_layers $views/$top.full.lef
    set spacing [[[ord::get_db_tech] findLayer M7] getSpacing]
    set open_tracks {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend open_tracks [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
    }
    set open_tracks [lsort -integer -index 0 $open_tracks]
    set micron [$block getDbUnitsPerMicron]

    set source [open $views/$top.full.lef]
    set target [open $views/$top.lef w]
    set layer ""
    set in_obstruction 0
    set in_supply 0
    set cut 0
    foreach line [split [read $source] "\n"] {
        set words [string trim $line]
        if {[regexp {^PIN (VDD|VSS)$} $words]} {
            set in_supply 1
        } elseif {$in_supply && [regexp {^END (VDD|VSS)$} $words]} {
            set in_supply 0
        } elseif {$in_supply && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
            if {$layer ne "M9"} continue
        } elseif {$in_supply && ([string match "VIA *" $words] || ([string match "RECT *" $words] && $layer ne "M9"))} {
            continue
        } elseif {$words eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $words eq "END"} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
        } elseif {$in_obstruction && $layer eq "M7" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $words -> x1 y1 x2 y2]} {
            set left [expr {round($x1 * $micron)}]
            set right [expr {round($x2 * $micron)}]
            foreach track $open_tracks {
                lassign $track track_left track_right
                if {$track_right <= $left || $track_left >= $right} continue
                if {$track_left > $left} {
                    puts $target [format "      RECT %.4f %s %.4f %s ;" [expr {$left / double($micron)}] $y1 [expr {$track_left / double($micron)}] $y2]
                }
                set left $track_right
                incr cut
            }
            if {$left < $right} {
                puts $target [format "      RECT %.4f %s %.4f %s ;" [expr {$left / double($micron)}] $y1 [expr {$right / double($micron)}] $y2]
            }
            continue
        }
        puts $target $line
    }
    close $source
    close $target
    file delete $views/$top.full.lef
    if {$cut < [llength $open_tracks]} {
        error "the abstract opened $cut of [llength $open_tracks] reserved M7 tracks"
    }
    puts "abstract: $cut reserved M7 tracks left open"
} elseif {[info exists plain_mode]} {
    # Plain constraints
    # The mode's constraints are read again once the tree and its parasitics are in, so that each port
    # budget is written with its reference register. Sign-off chooses that register in each corner's own
    # session, and at the fast corner its arrival differs by up to 15 ps from the slow choice, so each
    # corner gets a file of its own.
    read_spef $views/$top.spef
    set ::clock_tree_built 1
    read_sdc $constraints
    write_sdc -digits 4 $views/${top}_$view.sdc.tmp

    # The writer names the first corner's library on each driving cell, which no other corner has. The
    # cell alone is found at every corner.
    set source [open $views/${top}_$view.sdc.tmp]
    set text [read $source]
    close $source
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set target [open $views/${top}_$view.sdc w]
    puts -nonewline $target $text
    close $target
    file delete $views/${top}_$view.sdc.tmp
} else {
    # Timing model
    # The port budgets follow the tree, so the constraints are read again once the parasitics are in.
    read_spef $views/$top.spef
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    set model_name [expr {$model_mode eq "func_1200" ? "${top}_$view" : "${top}_${model_mode}_$view"}]
    write_timing_model -corner $view -library_name $model_name $views/$model_name.lib
}
