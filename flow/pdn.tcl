# Power grid: M1 and M2 rails, M5 and M6 mesh, M8 straps across, M9 straps upright under the bumps

set start_db $::env(BUILD)/floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($micron)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($micron)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($micron)}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Mesh
# M5 straps are centred between two reserved M7 tracks (0.112 um past a multiple of 0.192 um from the
# die's edge), and the via stacks above them take one column of cuts, so their M7 landing pads stay off the
# reserved tracks. The pitch is 28 reserved-track periods.
set reserved_period 0.192
set m5_pitch [expr {28 * $reserved_period}]
set m5_offset [expr {fmod(0.112 - $core_x, $reserved_period)}]
if {$m5_offset < 0} {
    set m5_offset [expr {$m5_offset + $reserved_period}]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$m5_pitch / 2 - 0.12}] -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {5.4 / 2 - 0.288}] -pitch 5.4 -offset 0.513

# Straps across
# Each M8 strap lies between two M6 straps, since a via stack cannot pass through an M6 strap on its way
# down to M5. One in every gap keeps the top rows, past the last bump row, within 5 um of a strap.
set m8_width 1.6
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {5.4 / 2 - $m8_width}] -pitch 5.4 \
    -offset [expr {0.513 + 5.4 / 4}]

# Straps under the bumps
# Bumps stand on a 50 um grid centred on the die, as many columns as keep a 20 um pad inside it. M9 straps
# run upright in VDD and VSS pairs at a tenth of the bump pitch, so every bump column sees the same straps and
# each pad covers four straps of its own rail. Straps of 1.4 um keep the 1.0 um that the rules ask between
# wide M9 wires; at 1.6 um they stood 0.9 um apart.
set bump_pitch 50.0
set bump_size 20.0
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set m9_pitch [expr {$bump_pitch / 10}]
set m9_offset [expr {fmod($first_column - $bump_size / 2 + 0.8 - $core_x, $m9_pitch)}]
if {$m9_offset < 0} {
    set m9_offset [expr {$m9_offset + $m9_pitch}]
}
add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing [expr {$m9_pitch / 2 - 1.4}] -pitch $m9_pitch -offset $m9_offset

# Connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks from M5 to M8 take at most six rows of cuts, so their M6 pads stay within the 640 nm that the
# deck allows across M6 (M6.W.2). Under the full 1.6 um of an M8 strap they broke it at every crossing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_columns 1 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# The SRAMs' supply pins run across them on M4; the M5 straps over them take them up.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -failed_via_report $::env(BUILD)/pdn_failed_vias.txt

write_db $::env(BUILD)/pdn.odb
write_def $::env(BUILD)/pdn.def
