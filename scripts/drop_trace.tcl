# Worst static drop of each rail at 1.25 times the workload power, and each instance's share of it
# Usage: TRACE_DEF=... SIGNOFF_OUT=... TRACE_SOURCES=... TRACE_LIMITS=... TRACE_OUT=... [TRACE_REFERENCE=...] \
#   openroad -exit scripts/drop_trace.tcl

set platform $::env(PLATFORM_DIR)
set run $::env(SIGNOFF_OUT)
set out $::env(TRACE_OUT)
set sources $::env(TRACE_SOURCES)
set scale [expr {[info exists ::env(TRACE_SCALE)] ? $::env(TRACE_SCALE) : 1.25}]
set radius [expr {[info exists ::env(TRACE_RADIUS)] ? $::env(TRACE_RADIUS) : 25.0}]
set reference [expr {[info exists ::env(TRACE_REFERENCE)] ? $::env(TRACE_REFERENCE) : ""}]
set supply 0.7
file mkdir $out

# Shares table by instance: master, x, y, distance, microamperes, ohms, millivolts
proc read_shares {path} {
    set rows [dict create]
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            close $file
            error "drop_trace: unreadable line in $path: $line"
        }
        dict set rows [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
    if {[dict size $rows] == 0} {
        error "drop_trace: no shares in $path"
    }
    return $rows
}

# Cells at the typical corner, SRAMs and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
                      OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
                      SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}

# The SRAM views are the run's own. Their read port is combinational, so the run's activity holds on the
# read data, where the kit's register-style port would have the timer derive it.
foreach sram {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$sram.lef
}
set views [glob -nocomplain $run/power/macro*.lib]
if {[llength $views] != 2} {
    error "drop_trace: $run/power holds [llength $views] SRAM views, not 2"
}
foreach view $views {
    read_liberty $view
}
read_def $::env(TRACE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]

# Bump feed points, and the reference's tables, before the long steps
foreach net {VDD VSS} {
    if {![file readable $sources/$net.vsrc] || [file size $sources/$net.vsrc] == 0} {
        error "drop_trace: no feed points in $sources/$net.vsrc"
    }
}
if {$reference ne ""} {
    foreach net {VDD VSS} {
        foreach table {node shares.tsv grid.txt} {
            if {![file readable $reference/$net.$table]} {
                error "drop_trace: the reference has no $reference/$net.$table"
            }
        }
        set reference_shares($net) [read_shares $reference/$net.shares.tsv]
    }
}

# Workload power
# Activity and parasitics are those of the layout's own sign-off run at the typical corner. The run's activity
# covers every connected pin of its own layout, so one pin without it means the run is of another layout.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
set pins 0
set missing 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        incr missing
    }
}
puts [format "trace: %d of %d connected pins without the run's activity" $missing $pins]
if {$pins == 0 || $missing > 0} {
    error "drop_trace: the activity of $run does not fit this layout"
}

# Each SRAM also draws the figure that the limits state for its master ([power.macro_mw]), which the sign-off
# drop analysis adds to the Liberty power.
set stated [dict create]
set file [open $::env(TRACE_LIMITS)]
set table ""
foreach line [split [read $file] \n] {
    if {[regexp {^\s*\[([^]]*)\]} $line -> table]} continue
    if {$table eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set stated $master [expr {$milliwatts * 1e-3}]
    }
}
close $file

set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![dict exists $stated [$master getName]]} {
        error "drop_trace: $::env(TRACE_LIMITS) states no power for [$master getName]"
    }
    dict set masters [string map {\\ {}} [$inst getName]] [$master getName]
}

set spef $run/parasitics/TT.spef
set file [open $spef]
while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $file
if {![info exists divider]} {
    error "drop_trace: no divider in $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set power [dict create]
set timer [dict create]
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict set timer $name $watts
    set master [dict get $masters $name]
    if {[dict exists $stated $master]} {
        set watts [expr {$watts + [dict get $stated $master]}]
    }
    dict set power $name [expr {$watts * $scale}]
    set total [expr {$total + $watts * $scale}]
}
puts [format "trace: %.2f mW at %.2f times the workload power" [expr {$total * 1e3}] $scale]

# Grid resistance
# The technology LEF gives no layer any resistance. Each metal takes the kit's wire resistance per micron at
# its minimum width (1.27 ohm a square on M1), each cut the kit's via resistance, and M8, M9 and V9, which the
# kit leaves out, take M7's and V8's figures.
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name kohms]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$kohms * 1e3 * [$layer getWidth] / $microns}]
    } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> name kohms]} {
        [$tech findLayer $name] setResistance [expr {$kohms * 1e3}]
    }
}
close $file
foreach {name like} {M8 M7 M9 M7 V9 V8} {
    [$tech findLayer $name] setResistance [[$tech findLayer $like] getResistance]
}
set ohms {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in {V0 Pad}} continue
    if {[$layer getResistance] <= 0} {
        error "drop_trace: layer [$layer getName] has no resistance"
    }
    lappend ohms [$layer getName] [format %.3f [$layer getResistance]]
}
puts "trace: ohms $ohms"

# Instance voltages of one solve, by name: terminal x and y in microns, and volts
proc read_voltages {path} {
    set voltages [dict create]
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            close $file
            error "drop_trace: unreadable line in $path: $line"
        }
        lassign $fields name terminal layer x y volts
        dict set voltages [string map {\\ {}} $name] [list $x $y $volts]
    }
    close $file
    if {[dict size $voltages] == 0} {
        error "drop_trace: no voltages in $path"
    }
    return $voltages
}

# The solver adds the timer's own power of each cell to the power that it is given, so each cell is given the
# difference.
proc set_powers {block power timer} {
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set watts [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
        if {[dict exists $timer $name]} {
            set watts [expr {$watts - [dict get $timer $name]}]
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}

# Supply boxes of the net that reach into a square around a point, in database units
proc grid_window {block net x y half} {
    set microns [$block getDbUnitsPerMicron]
    set left [expr {round(($x - $half) * $microns)}]
    set right [expr {round(($x + $half) * $microns)}]
    set bottom [expr {round(($y - $half) * $microns)}]
    set top [expr {round(($y + $half) * $microns)}]
    set boxes {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $boxes]
}

proc share_line {name before after} {
    lassign $before master_before - - - current_before ohms_before share_before
    lassign $after master_after - - distance current_after ohms_after share_after
    foreach value {current_before ohms_before share_before current_after ohms_after share_after distance} {
        if {[set $value] eq ""} { set $value 0.0 }
    }
    set master [expr {$master_before eq $master_after ? $master_after : "$master_before -> $master_after"}]
    return [format "%-36s %-44s %6.1f %8.2f %8.2f %8.1f %8.1f %7.3f %7.3f %+7.3f" $name $master $distance \
                $current_before $current_after $ohms_before $ohms_after $share_before $share_after \
                [expr {$share_after - $share_before}]]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $out/summary.txt w]
foreach net {VDD VSS} {
    # Drop at the workload power
    set_powers $block $power $timer
    analyze_power_grid -net $net -vsrc $sources/$net.vsrc -voltage_file $out/$net.voltage.csv
    set voltages [read_voltages $out/$net.voltage.csv]
    set worst ""
    set worst_drop -1.0
    set worst_watts 0.0
    dict for {name place} $voltages {
        set volts [lindex $place 2]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set watts [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
        # Of the terminals on one node, the one that draws most names it.
        if {$drop > $worst_drop + 1e-7 || (abs($drop - $worst_drop) <= 1e-7 && $watts > $worst_watts)} {
            set worst $name
            set worst_drop $drop
            set worst_watts $watts
        }
    }

    # The node traced is the reference's, which this layout must have too
    set node $worst
    if {$reference ne ""} {
        if {![file readable $reference/$net.node]} {
            error "drop_trace: the reference names no node on $net ($reference/$net.node)"
        }
        set file [open $reference/$net.node]
        set named [string trim [read $file]]
        close $file
        if {![dict exists $voltages $named]} {
            error "drop_trace: the reference's node $named on $net is not in this layout"
        }
        set node $named
    }
    if {$worst eq "" || ![dict exists $voltages $node]} {
        error "drop_trace: no worst node found on $net"
    }
    set file [open $out/$net.node w]
    puts $file $node
    close $file
    lassign [dict get $voltages $worst] worst_x worst_y
    lassign [dict get $voltages $node] node_x node_y node_volts
    set node_drop [expr {$net eq "VDD" ? $supply - $node_volts : $node_volts}]
    set line [format "%s worst %s at (%.3f, %.3f): %.2f mV, %.2f%%" $net $worst $worst_x $worst_y \
                  [expr {$worst_drop * 1e3}] [expr {$worst_drop / $supply * 100}]]
    puts "trace: $line"
    puts $summary $line

    # Transfer resistance from the node to every terminal
    # One unit of power at the node alone gives each terminal's drop per ampere there, which by reciprocity
    # is that terminal's own current's drop at the node per ampere. Each instance's share of the node's drop
    # is then its current times that resistance, and the shares must add up to the node's drop.
    set unit 1e-2
    set_powers $block [dict create $node $unit] $timer
    analyze_power_grid -net $net -vsrc $sources/$net.vsrc -voltage_file $out/$net.unit.csv
    set transfer [read_voltages $out/$net.unit.csv]
    set shares [open $out/$net.shares.tsv w]
    puts $shares "instance\tmaster\tx_um\ty_um\tdistance_um\tcurrent_ua\ttransfer_ohm\tshare_mv"
    set sum 0.0
    dict for {name place} $transfer {
        lassign $place x y volts
        set ohms [expr {($net eq "VDD" ? $supply - $volts : $volts) / ($unit / $supply)}]
        set amps [expr {([dict exists $power $name] ? [dict get $power $name] : 0.0) / $supply}]
        set share [expr {$amps * $ohms}]
        set sum [expr {$sum + $share}]
        set master [expr {[dict exists $masters $name] ? [dict get $masters $name] : ""}]
        puts $shares [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.4f\t%.3f\t%.4e" $name $master $x $y \
                          [expr {hypot($x - $node_x, $y - $node_y)}] [expr {$amps * 1e6}] $ohms [expr {$share * 1e3}]]
    }
    close $shares
    set line [format "%s node %s at (%.3f, %.3f): %.3f mV, shares add up to %.3f mV" $net $node $node_x $node_y \
                  [expr {$node_drop * 1e3}] [expr {$sum * 1e3}]]
    puts "trace: $line"
    puts $summary $line
    if {$node_drop <= 0 || abs($sum - $node_drop) > 0.01 * $node_drop} {
        error "drop_trace: the shares at $node do not add up to its drop"
    }

    # Supply boxes within the radius of the node
    set grid [grid_window $block $net $node_x $node_y $radius]
    set file [open $out/$net.grid.txt w]
    puts $file [join $grid \n]
    close $file
    if {$reference eq ""} continue

    # Against the reference: each instance's share before and after, split into what its current and what its
    # path to the node changed
    set before $reference_shares($net)
    set after [read_shares $out/$net.shares.tsv]
    set file [open $reference/$net.grid.txt]
    set reference_grid [split [string trim [read $file]] \n]
    close $file
    set by_current 0.0
    set by_path 0.0
    set changes {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        set current_before [expr {$old eq {} ? 0.0 : [lindex $old 4]}]
        set ohms_before [expr {$old eq {} ? 0.0 : [lindex $old 5]}]
        set current_after [expr {$new eq {} ? 0.0 : [lindex $new 4]}]
        set ohms_after [expr {$new eq {} ? $ohms_before : [lindex $new 5]}]
        if {$old eq {}} { set ohms_before $ohms_after }
        set by_current [expr {$by_current + ($current_after - $current_before) * $ohms_before * 1e-3}]
        set by_path [expr {$by_path + $current_after * ($ohms_after - $ohms_before) * 1e-3}]
        set change [expr {($new eq {} ? 0.0 : [lindex $new 6]) - ($old eq {} ? 0.0 : [lindex $old 6])}]
        set distance [expr {$new eq {} ? [lindex $old 3] : [lindex $new 3]}]
        lappend changes [list $name $change $distance $old $new]
    }
    set header [format "%-36s %-44s %6s %17s %17s %15s\n%-36s %-44s %6s %8s %8s %8s %8s %7s %7s %7s" \
                    "" "" distance "current (uA)" "path (ohm)" "share (mV)" instance master um before after before \
                    after before after change]
    set file [open $out/$net.compare.txt w]
    puts $file [format "%s node %s: %.3f mV against the reference's %.3f mV" $net $node [expr {$node_drop * 1e3}] \
                    [expr {[tcl::mathop::+ {*}[lmap row [dict values $before] {lindex $row 6}]]}]]
    puts $file [format "change from currents %+.3f mV, from paths to the node %+.3f mV" $by_current $by_path]
    puts $file [format "supply boxes within %.0f um: %d, %s" $radius [llength $grid] \
                    [expr {$grid eq $reference_grid ? "the same as the reference's" : "NOT the same as the reference's"}]]
    puts $file "\nlargest changes of share (before, after)\n$header"
    foreach row [lrange [lsort -real -decreasing -index 1 [lmap row $changes {lreplace $row 1 1 [expr {abs([lindex $row 1])}]}]] 0 24] {
        lassign $row name - - old new
        puts $file [share_line $name $old $new]
    }
    puts $file [format "\ninstances within %.0f um of the node, by change of share\n%s" $radius $header]
    foreach row [lsort -real -decreasing -index 1 $changes] {
        lassign $row name change distance old new
        if {$distance <= $radius && ($change != 0 || ($old ne {} && [lindex $old 4] > 0))} {
            puts $file [share_line $name $old $new]
        }
    }
    close $file
    puts "trace: $net compared with $reference in $out/$net.compare.txt"
}
close $summary
