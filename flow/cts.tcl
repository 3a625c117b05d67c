# Clock trees, timing repair with propagated clocks, hold repair and legalization

set start_db $::env(BUILD)/place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well before the flops. We take their
# clock pins off clk here and clock each from the register tree once that exists.
set srams [detach_sram_clocks $block]
puts "took [expr {[llength $srams] / 2}] SRAM clock pins off the tree"

# Trees
# One tree from clk, with clk_lite and the functional clock gates as branches, and a small one on tck. LVT
# buffers only, since the flops and clock gates are LVT too.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 20 -apply_ndr none

# SRAM clock pins on the register tree
attach_sram_clocks $block $srams BUFx4_ASAP7_75t_L

# Port budgets from the tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
timing_summary tree

# Scan chains along the tree
# Chains stitched by place step between branches of the tree, and each such hop needs hold buffers. The
# chains are stitched again now, branch by branch, with the same ports and lengths.
restitch_scan_chains 15 $::env(BUILD)/scan_chains.txt
estimate_parasitics -placement
timing_summary restitch

# Setup repair
repair_timing -setup -setup_margin 10
detailed_placement
timing_summary setup_repair
write_db $::env(BUILD)/cts_setup.odb

# Hold repair
# Both corners are loaded, so hold is repaired at the slow and the fast one together. The SRAM inputs carry
# their own 50 ps hold check in the macro's view at every corner.
estimate_parasitics -placement
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
timing_summary cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
