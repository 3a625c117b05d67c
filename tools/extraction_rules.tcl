# Extraction rules of the platform, sourced by the layout scripts after flow/setup.tcl

set extraction_rules $platform/rcx_patterns.rules
if {![file readable $extraction_rules]} {
    error "cannot read the extraction rules $extraction_rules"
}

# laypnr takes the rules once, for every extraction and for the wire estimates after it. Source this after
# setup.tcl, since a later set_wire_rc or set_layer_rc takes the estimates off the rules.
if {[llength [info commands set_extraction_rules_file]]} {
    set_extraction_rules_file $extraction_rules
    return
}

# OpenROAD needs the rules on each extraction and has no -for_timing. Its timer takes the extracted wires
# through a SPEF, so -for_timing becomes a write_spef and read_spef of a scratch file.
if {[llength [info commands extract_parasitics_with_rules]] == 0} {
    rename extract_parasitics extract_parasitics_with_rules
}
proc extract_parasitics {args} {
    set for_timing [expr {"-for_timing" in $args}]
    set args [lsearch -all -inline -not -exact $args -for_timing]
    if {"-ext_model_file" ni $args} {
        lappend args -ext_model_file $::extraction_rules
    }
    extract_parasitics_with_rules {*}$args
    if {$for_timing} {
        close [file tempfile spef .spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
}
