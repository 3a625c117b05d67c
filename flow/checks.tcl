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
# Library notes (STA-1122) are no finding on the constraints.
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*$|STA-1122}]
close $file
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
