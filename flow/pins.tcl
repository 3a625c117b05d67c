# Pin placement from the committed pin-order file

proc read_pin_order {path} {
    set edges {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] eq "edge"} {
            lassign $line - edge layer from to
            dict set edges $edge [dict create layer $layer from $from to $to ports {}]
            continue
        }
        if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> base msb lsb]} {
            set names {}
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        } else {
            set names [list $line]
        }
        set ports [dict get $edges $edge ports]
        dict set edges $edge ports [concat $ports $names]
    }
    close $file
    return $edges
}

proc place_pin_order {path} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $micron}]
    set height [expr {double([$die yMax]) / $micron}]
    set placed 0
    dict for {edge settings} [read_pin_order $path] {
        set ports [dict get $settings ports]
        set count [llength $ports]
        set length [expr {$edge in {west east} ? $height : $width}]
        set start [expr {[dict get $settings from] * $length}]
        set step [expr {([dict get $settings to] - [dict get $settings from]) * $length / $count}]
        set index 0
        foreach port $ports {
            if {[$block findBTerm $port] eq "NULL"} {
                error "pin order names $port, which the design lacks"
            }
            set along [expr {$start + ($index + 0.5) * $step}]
            switch $edge {
                west  { set location [list 0 $along] }
                east  { set location [list $width $along] }
                south { set location [list $along 0] }
                north { set location [list $along $height] }
            }
            place_pin -pin_name $port -layer [dict get $settings layer] -location $location -force_to_die_boundary
            incr index
            incr placed
        }
    }
    set unplaced [lmap term [$block getBTerms] {
        expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
    }]
    if {[llength $unplaced]} {
        error "the pin order leaves out [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
    }
    puts "placed $placed pins from $path"
}
