# Static drop with the bumps as the only sources, at the estimated workload power

# The placed database, or the one that IR_DB names (the final layout)
set start_db [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$::env(BUILD)/place.odb"}]
source [file join [file dirname [info script]] setup.tcl]

set reports $::env(BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# Power estimate
# No activity file exists yet, so each SRAM takes its full-access figure and the logic shares 40 mW by
# cell area. Taps and filler draw nothing.
set logic_power 0.040
set sram_power {fakeram_256x128 0.0040 fakeram_256x64 0.0025}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power [dict get $sram_power [$master getName]]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} {
        set power 0.0
    } else {
        set power [expr {$logic_power * [$master getWidth] * [$master getHeight] / $logic_area}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner typical
    set total [expr {$total + $power}]
}
puts [format "power estimate %.1f mW" [expr {$total * 1000}]]

# Drop per rail
set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typical
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typical -vsrc $::env(BUILD)/$net.vsrc \
        -voltage_file $reports/$net.voltage.csv -error_file $reports/$net.ir_errors.txt
}
