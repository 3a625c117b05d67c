# Register revision 2 as an ECO on the release 1.1 database
# Counter events in the cycle of CTRL.CLEAR now restart their counter, and ID reads 0x4D47_4302. No flop, clock
# gate or chain changes, so every start cell keeps its place and only new gates and their wires are added.

set start_db $::env(BASE)/final/final.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] summary.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports
set edits [open $reports/eco_edits.txt w]
set ::clock_tree_built 1

# The global router starts from the routed database, so that it routes only the nets that the edits touch.
global_route -start_incremental

proc record {text} {
    puts $::edits $text
    puts "eco: $text"
}

# Queries
# Registers keep their RTL names with a suffix for their kind, such as count[0]$_DFF_P_. The database escapes
# the brackets.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$_" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] matches"
    }
    return [lindex $found 0]
}

proc instance {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "[$inst getName] is $master, not $pattern"
    }
}

# Edits
# A new gate takes its inputs from existing nets and drives a new net, its name with _y, since a netlist can't
# give a cell and a net one name. A gate in front of a register's D pin takes the old D net as an input.
set new_cells {}

proc add_gate {name master inputs} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name ($master)"
    }
    set text "add $name $master"
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        append text " $pin=[$net getName]"
    }
    set net [odb::dbNet_create $::block ${name}_y]
    [$inst findITerm Y] connect $net
    append text " Y=${name}_y"
    record $text
    lappend ::new_cells $inst
    return $net
}

proc feed_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    record "reconnect [$inst getName]/$pin from [$old getName] to [$net getName]"
}

# Clear strobe
# The start netlist holds s = clear | !rst_n as one net, from an AO21 whose B input is reset_final's QN, and
# counter 0's bit 0 takes a buffered ~s into an AND with its own QN. The restart needs clear & rst_n, given here
# inverted as restart_n = NAND(s, rst_n). Both nets already reach the counters, through the buffers of ~s and of
# the core reset, so the new gate sits among its loads and the reset's root gets no new branch.
set reset_n [pin_net [register u_clock_reset.reset_final] QN]
set low_bit [register {u_regs.g_counter[0].count[0]}]
set gate [driver [pin_net $low_bit D]]
expect_master $gate AND2*
if {[[pin_net $gate A] getName] ne [[pin_net $low_bit QN] getName]} {
    error "[$gate getName] does not take [$low_bit getName]/QN on A"
}
set clear_s [pin_net $gate B]
set inverted 1
set gate [driver $clear_s]
while {[regexp {^(BUF|INV)} [[$gate getMaster] getName] kind]} {
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set clear_s [pin_net $gate A]
    set gate [driver $clear_s]
}
expect_master $gate AO21*
if {$inverted || [[pin_net $gate B] getName] ne [$reset_n getName]} {
    error "[$clear_s getName] is not clear | !rst_n"
}
set reset_p {}
foreach iterm [$reset_n getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
        lappend reset_p [pin_net $inst Y]
    }
}
if {[llength $reset_p] != 1} {
    error "reset_final's QN drives [llength $reset_p] inverters, not one"
}
set reset_p [lindex $reset_p 0]
record "found clear | !rst_n as [$clear_s getName] from [$gate getName], rst_n as [$reset_p getName]"
set restart_n [add_gate eco_restart_n NAND2x1_ASAP7_75t_R [list A $clear_s B $reset_p]]

# Single counters
# Bit 0 loads the event instead of 0 when the clear acts. The old D is 0 whenever s is high, so an OR with
# event & clear & rst_n gives the new next state.
set events {
    0 u_ingest.page_taken 1 u_parser.record_good 2 u_liveness.record_live 3 u_liveness.record_dead
    4 u_parser.crc_error 5 u_parser.malformed 7 u_output.page_sent 8 u_update.update_ok
    9 u_update.update_failed 10 u_update.update_squashed 11 u_update.confirm_ignored
}
dict for {index event} $events {
    set flop [register "u_regs.g_counter\[$index\].count\[0\]"]
    set event_n [pin_net [register $event] QN]
    set restart [add_gate eco_restart_$index NOR2x1_ASAP7_75t_R [list A $event_n B $restart_n]]
    set next [add_gate eco_count_${index}_0 OR2x2_ASAP7_75t_R [list A [pin_net $flop D] B $restart]]
    feed_pin $flop D $next
}

# Framing errors
# Counter 6 counts framing_error | response_error and adds 2 when both come. It restarts at 1 for exactly one of
# them (bit 0) and at 2 for both (bit 1). Its clock gate takes ~framing_error and ~response_error on B and A of an
# AND3, and its bit 1 logic has ~(framing_error & response_error) from an OR2 of the same two nets.
set gate [driver [pin_net [instance {u_regs.g_counter[6].u_counter_gate.u_icg}] ENA]]
expect_master $gate INV*
set gate [driver [pin_net $gate A]]
expect_master $gate AND3*
set response_n [pin_net $gate A]
set framing_n [pin_net $gate B]
if {[$framing_n getName] ne [[pin_net [register u_ingest.framing_error] QN] getName]} {
    error "[$gate getName]/B is not ~framing_error"
}
set both_n {}
foreach iterm [$framing_n getITerms] {
    set inst [$iterm getInst]
    if {[string match OR2* [[$inst getMaster] getName]] && [[pin_net $inst A] getName] eq [$response_n getName]} {
        lappend both_n [pin_net $inst Y]
    }
}
if {[llength $both_n] != 1} {
    error "no single OR2 of ~response_error and ~framing_error"
}
set both_n [lindex $both_n 0]
record "found ~response_error as [$response_n getName], ~framing_error as [$framing_n getName],\
 ~(both) as [$both_n getName]"

set flop [register {u_regs.g_counter[6].count[0]}]
set one_n [add_gate eco_framing_one_n XNOR2xp5_ASAP7_75t_R [list A $framing_n B $response_n]]
set restart [add_gate eco_restart_6 NOR2x1_ASAP7_75t_R [list A $one_n B $restart_n]]
set next [add_gate eco_count_6_0 OR2x2_ASAP7_75t_R [list A [pin_net $flop D] B $restart]]
feed_pin $flop D $next

set flop [register {u_regs.g_counter[6].count[1]}]
set restart [add_gate eco_restart_6_both NOR2x1_ASAP7_75t_R [list A $both_n B $restart_n]]
set next [add_gate eco_count_6_1 OR2x2_ASAP7_75t_R [list A [pin_net $flop D] B $restart]]
feed_pin $flop D $next

# ID
# read_index == 0 is the AND of every read_index QN. The start netlist has QN 2 to 7 and QN 8 to 9 as two AND
# nets of the read decode; the AND3 of QN 2, QN 3 and the AND4 of QN 4 to 7 gives the first.
set index_n {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    lappend index_n [pin_net [register "u_regs.read_index\[$bit\]"] QN]
}
proc and_of {pattern nets} {
    # the net of a gate of kind pattern whose inputs are exactly these nets
    set names [lsort [lmap net $nets {$net getName}]]
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set inputs {}
        set output {}
        foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
            if {[$term isOutputSignal]} {
                set output [$term getNet]
            } else {
                lappend inputs [[$term getNet] getName]
            }
        }
        if {[lsort $inputs] eq $names} {
            return $output
        }
    }
    error "no $pattern of [join $names {, }]"
}
set upper_n [and_of AND4* [lrange $index_n 4 7]]
set middle_n [and_of AND3* [list [lindex $index_n 2] [lindex $index_n 3] $upper_n]]
set top_n [and_of AND2* [lrange $index_n 8 9]]
record "found read_index\[7:2\] == 0 as [$middle_n getName], read_index\[9:8\] == 0 as [$top_n getName]"

set hold_0 [register {u_regs.read_hold[0]}]
set hold_1 [register {u_regs.read_hold[1]}]
set is_id [add_gate eco_read_id AND4x1_ASAP7_75t_R \
    [list A [lindex $index_n 0] B [lindex $index_n 1] C $middle_n D $top_n]]
set not_id [add_gate eco_read_id_n INVx1_ASAP7_75t_R [list A $is_id]]
set next [add_gate eco_read_0 AND2x2_ASAP7_75t_R [list A [pin_net $hold_0 D] B $not_id]]
feed_pin $hold_0 D $next
set next [add_gate eco_read_1 OR2x2_ASAP7_75t_R [list A [pin_net $hold_1 D] B $is_id]]
feed_pin $hold_1 D $next

# Placement
# Each new cell goes into a run of filler and decap cells of exactly its width, nearest the pins that it drives,
# so no start cell moves and no gap is left. The cells that made room are removed and listed.
set fill_pattern {^(FILLER|DECAP)}
set rows {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set fill [regexp $fill_pattern [[$inst getMaster] getName]]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst $fill]
}
dict for {y entries} $rows {
    dict set rows $y [lsort -integer -index 0 $entries]
}

proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    dict for {row entries} $::rows {
        set dy [expr {abs($row + $height / 2 - $y)}]
        if {$dy > 40 * $::dbu} continue
        set count [llength $entries]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $entries $first] start end cell fill
            if {!$fill} continue
            set last $first
            while {$end - $start < $width && $last + 1 < $count} {
                lassign [lindex $entries [expr {$last + 1}]] next_start next_end next_cell next_fill
                if {!$next_fill || $next_start != $end} break
                set end $next_end
                incr last
            }
            if {$end - $start != $width} continue
            set cost [expr {abs($start + $width / 2 - $x) + $dy}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row $first $last]
            }
        }
    }
    if {$best eq {}} {
        error "no run of fill cells of [$inst getName]'s width near ($x, $y)"
    }
    lassign $best cost row first last
    set entries [dict get $::rows $row]
    set removed {}
    set orient [[lindex [lindex $entries $first] 2] getOrient]
    set start [lindex [lindex $entries $first] 0]
    foreach entry [lrange $entries $first $last] {
        set cell [lindex $entry 2]
        lappend removed "[$cell getName] ([[$cell getMaster] getName])"
        lappend ::removed_fill [$cell getName]
        odb::dbInst_destroy $cell
    }
    $inst setOrient $orient
    $inst setLocation $start $row
    $inst setPlacementStatus PLACED
    dict set ::rows $row [lreplace $entries $first $last [list $start [expr {$start + $width}] $inst 0]]
    record [format "place %s at (%.3f, %.3f) %s, %.1f um from its loads, in place of %s" [$inst getName] \
        [expr {double($start) / $::dbu}] [expr {double($row) / $::dbu}] $orient [expr {double($cost) / $::dbu}] \
        [join $removed ", "]]
}

# Loads are placed before their drivers, so each cell goes to the middle of the pins that it drives.
set removed_fill {}
foreach inst [lreverse $new_cells] {
    set xs {}
    set ys {}
    foreach iterm [[pin_net $inst Y] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$load isPlaced]} continue
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$xs eq {}} {
        error "[$inst getName] has no placed load"
    }
    place_near $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
record "removed [llength $removed_fill] fill cells: [join $removed_fill { }]"
global_connect
check_placement -verbose

# Routing
# The router keeps the wires of the existing nets and only adds the branches to the new pins. Taking those
# wires away too reroutes whole nets, up to M7.
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
record "routing [dict size $touched] nets: [join [lsort [dict keys $touched]] { }]"
global_route -end_incremental -congestion_report_file $reports/congestion_revision2.rpt
detailed_route -output_drc $reports/revision2_drc.rpt -verbose 1
check_antennas
global_connect
close $edits

write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/eco.def

# Timing of the new paths, on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_sdc $constraints
set_propagated_clock [all_clocks]
timing_summary revision2
set through [lmap inst $new_cells {$inst getName}]
foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -corner $corner -path_delay $side -through [get_pins -of_objects [get_cells $through]] \
            -group_path_count 5 -format end > $reports/revision2_${corner}_${side}.txt
        report_checks -corner $corner -path_delay $side -through [get_pins -of_objects [get_cells $through]] \
            >> $reports/revision2_${corner}_${side}.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
