# Libraries, corners and settings shared by every step of the mysid_gc layout

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set top mysid_gc

set_thread_count 8

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Corners
# The SRAMs have one typical view, which serves every corner under the constraints' derates.
# A hand-off view loads one corner alone.
if {![info exists corners]} {
    set corners {slow fast typical}
}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach name [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                          OA_${flavour}_${tag}_nldm_211120.lib.gz SEQ_${flavour}_${tag}_nldm_220123.lib \
                          SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Design
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_verilog $netlist
    link_design $top
}

# Constraints
if {![info exists constraints]} {
    set constraints constraints/flow.sdc
}
puts "constraints begin: $constraints"
read_sdc $constraints
puts "constraints end: $constraints"

# Parasitics for estimates
# Clock wires run on M5 (19 ohm/um), not at the platform's mean of 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The technology gives M8 and M9 no resistance. We take 0.4 ohm a square, as the sign-off drop analysis does.
set_layer_rc -layer M8 -resistance 1e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1e-2 -capacitance 1e-10

# Cells kept out of repair and the clock tree
# The platform bars the smallest drives for routability. Flops stay LVT and keep their scan twins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*}

# Routing layers
# Signals use M2 to M7; M8 and M9 carry power only. The floorplan sets them once its tracks exist.
proc set_layout_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists start_db]} {
    set_layout_layers
}
