# Checks on the globally placed, scan-stitched design in one mode: constraints that cover every endpoint,
# legal macros and connected supplies. Any finding stops the run with an error.

set start_db $::env(BUILD)/scan.odb
set constraints $::env(CHECK_SDC)
source [file join [file dirname [info script]] setup.tcl]

set reports $::env(BUILD)/checks
file mkdir $reports
set mode [file rootname [file tail $constraints]]
set findings {}

# Constraints
check_setup -verbose > $reports/$mode.setup.txt
set file [open $reports/$mode.setup.txt]
# Library notes are no finding on the constraints. The layout tool's hook names their messages.
source [file join [file dirname [info script]] .. tools setup_notes.tcl]
set skipped [join [list {^\s*$} {*}$setup_notes] |]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] $skipped]
close $file

# Spare flops have their clock pin on their group's tie net until a fix uses them, so the timer lists them
# as unclocked. A list of unclocked pins is dropped only when every pin in it is such a spare flop's.
proc spare_clock_pin {name} {
    if {![regexp {^(spare_\d+)_flop_\d+/CLK$} $name -> group]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [[$driver getInst] getName] eq "${group}_tie_0"}
}
set kept {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $line -> count]} {
        set pins [lmap pin [lrange $lines [expr {$index + 1}] [expr {$index + $count}]] { string trim $pin }]
        if {[llength $pins] == $count && [llength [lmap pin $pins { expr {[spare_clock_pin $pin] ? [continue] : $pin} }]] == 0} {
            incr index $count
            continue
        }
    }
    lappend kept $line
}
set lines $kept
if {[llength $lines]} {
    lappend findings "check_setup: [lindex $lines 0] (see $reports/$mode.setup.txt)"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY MX R180}} {
        lappend findings "macro [$macro getName] is turned [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "macro [$macro getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
            lappend findings "macro [$macro getName] overlaps [$other getName]"
        }
    }
}

# Supplies
global_connect
foreach net {VDD VSS} {
    # The block has no supply pins, since the bumps feed it through power.sources. Cells are not yet on
    # their rows, so the grid is checked as at the floorplan.
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $reports/$net.grid.txt} message]} {
        lappend findings "check_power_grid $net: $message"
    }
}

if {[llength $findings]} {
    foreach finding $findings {
        puts "FINDING $finding"
    }
    error "[llength $findings] findings in mode $mode"
}
puts "checks passed in mode $mode"
