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
