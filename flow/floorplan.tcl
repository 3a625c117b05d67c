# Floorplan: outline, macros, rows and taps, pins, the reserved M7 tracks and the scan flops

set netlist $::env(NETLIST)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Outline
# The core is release 2.0's, fixed at RTL freeze: 224.64 x 172.80 um, which held the cells at their scan
# twins' area and the macros at 53%. It is set here rather than derived from the cell area, so that spare
# cells or a changed netlist cannot move a pin. The utilization is reported against it.
set core_width 224.64
set core_height 172.80
set margin 2.16
set grid 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($micron * $micron)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layout_layers

# Macros
# Each SRAM keeps its long side upright, with its M4 pins on one vertical edge: R0 puts them west, MY east.
# Pairs face each other across a channel for the read registers, BIST multiplexers and hold buffers.
proc find_macro {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc place_sram {pattern x y orientation} {
    set inst [find_macro $pattern]
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / $::grid) * $::grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set wide_sram 16.72
set tall_sram 84.0
set short_sram 42.0
set strip 18.0
set channel 20.0
set halo 2.0
set left $margin
set right [expr {$margin + $core_width}]
set bottom $margin
set top [expr {$margin + $core_height}]
set north_row [expr {floor(($top - $tall_sram) / $grid) * $grid}]
set north_short [expr {floor(($top - $short_sram) / $grid) * $grid}]

# Ingest halves, A north and B south, in the west behind the rd_ strip
set west_pair [expr {$left + $strip}]
set west_facing [expr {$west_pair + $wide_sram + $channel}]
place_sram *u_ingest*u_buf_a_lo* $west_pair $north_row MY
place_sram *u_ingest*u_buf_a_hi* $west_facing $north_row R0
place_sram *u_ingest*u_buf_b_lo* $west_pair $bottom MY
place_sram *u_ingest*u_buf_b_hi* $west_facing $bottom R0

# Descriptor FIFO, centre west, with its pins towards the parser
set fifo_x [expr {$west_facing + $wide_sram + $channel + 2 * $halo}]
place_sram *u_liveness*u_desc_fifo* $fifo_x [expr {$bottom + ($core_height - $short_sram) / 2}] R0

# Output halves, even north and odd south, in the east before the pg_ strip
set east_facing [expr {$right - $strip - $wide_sram}]
set east_pair [expr {$east_facing - $channel - $wide_sram}]
place_sram *u_output*u_buf_even_lo* $east_pair $north_row MY
place_sram *u_output*u_buf_even_hi* $east_facing $north_row R0
place_sram *u_output*u_buf_odd_lo* $east_pair $bottom MY
place_sram *u_output*u_buf_odd_hi* $east_facing $bottom R0

# Pending-update table, north centre under the index and notification pins
set centre [expr {($left + $right) / 2}]
place_sram *u_update*u_table_hash* [expr {$centre - $channel / 2 - $wide_sram}] $north_short MY
place_sram *u_update*u_table_info* [expr {$centre + $channel / 2}] $north_short R0

# Rows and taps
# Rows stop 2 um short of each macro, which leaves 16 um of rows in each channel. Taps stand at most 25 um
# apart and end every row piece, so every cell is within 30 um of one, beside the macros too.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

# Pins
place_pin_order pins/mysid_gc.pins

# Reserved M7 tracks
# Every third M7 track across the die belongs to the controller's buses, so each gets a routing obstruction.
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [expr {round(0.064 * $micron)}]
set offset [expr {round(0.016 * $micron)}]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x $offset} {$x + $half_width <= [[$block getDieArea] xMax]} {incr x [expr {3 * $pitch}]} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [[$block getDieArea] yMax]
    incr reserved
}
puts "reserved $reserved M7 tracks"

# Scan flops
swap_scan_flops

write_db $build/floorplan.odb
write_def $build/floorplan.def
