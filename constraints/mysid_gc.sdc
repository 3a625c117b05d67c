# Mysid-GC constraints shared by every mode and grade; the mode file sets the mode and its case values, and
# the grade file the core clock period and the port budgets.
# Times in ps, loads in fF.

# Shift budgets
# In shift every port counts against the tester's clock with the scan budget, and the crossings are bounded by
# its period. In the functional modes a core scan port has half the core period.
if {$mode eq "shift"} {
    set scan_budget 2000
    foreach budget {west_budget east_budget index_budget notify_budget lite_budget} {
        set $budget $scan_budget
    }
} else {
    set scan_budget [expr {$clock_period / 2}]
}
set crossing_bound $clock_period

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]

# AXI4-Lite clock
# The divider's clock gate passes every second core pulse, so clk_lite is defined at the gate's output as a
# divide-by-2 of clk. It exists only where the gate divides: in shift the gate is open and its registers see clk.
if {$mode ne "shift"} {
    create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 2 \
        [get_pins -of_objects [get_cells -hierarchical *u_lite_gate*u_icg] -filter "direction == output"]
}

# Test clock
create_clock -name tck -period 10000 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
# The SRAM macros have a typical view only. At every corner they are derated about as far as the kit's own
# flops spread from TT: clock to output 0.73 times early and 1.47 times late, setup 1.47 times and hold 1.3
# times.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.73 $srams
set_timing_derate -cell_delay -late 1.47 $srams
set_timing_derate -cell_check -early 1.3 $srams
set_timing_derate -cell_check -late 1.47 $srams

# Mode
# The layout's own constraints leave the test controls free, so that shift and BIST paths get repaired too.
if {$mode ne "flow"} {
    set_case_analysis $scan_enable [get_ports scan_en]
    set_case_analysis $test_enable [get_ports test_mode]
}

# BIST select
# The select register is the case-analysis point of the modes. Mapped, it is a QN cell that stores the
# select itself, so its QN pin carries the inverse; before mapping, synthesis calls it a register with Q.
if {$mode in {func mbist}} {
    set bist_select_flop [get_cells -hierarchical *u_mbist*bist_select* -filter "ref_name =~ *DF* || ref_name == register"]
    foreach pin [get_pins -of_objects $bist_select_flop -filter "direction == output"] {
        set level [expr {[string match *QN [get_full_name $pin]] ? !$bist_select : $bist_select}]
        # func holds the functional paths (select 0), mbist the BIST paths (select 1)
        set_case_analysis $level $pin
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port groups
set west_inputs [get_ports {rd_tdata[*] rd_tvalid rd_tlast rd_tuser[*]}]
set west_outputs [get_ports rd_tready]
set east_inputs [get_ports pg_tready]
set east_outputs [get_ports {pg_tdata[*] pg_tvalid pg_tlast pg_tuser[*]}]
set index_inputs [get_ports {idx_req_ready idx_rsp_data[*] idx_rsp_valid}]
set index_outputs [get_ports {idx_req_data[*] idx_req_valid idx_rsp_ready}]
set notify_inputs [get_ports {ovw_valid ovw_hash[*] pgm_valid pgm_tag[*] pgm_page[*]}]
set lite_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set lite_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]

source /opt/signoff/sdc.tcl

# Functional ports on the core clock
# In shift the AXI4-Lite ports count against clk, since the divider's gate is open.
set core [at_mean_arrival clk]
set lite [expr {$mode eq "shift" ? $core : [at_mean_arrival clk_lite]}]
set_input_delay {*}$core -max $west_budget $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $west_budget $west_outputs
set_output_delay {*}$core -min 0 $west_outputs
set_input_delay {*}$core -max $east_budget $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $east_budget $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set_input_delay {*}$core -max $index_budget $index_inputs
set_input_delay {*}$core -min 0 $index_inputs
set_output_delay {*}$core -max $index_budget $index_outputs
set_output_delay {*}$core -min 0 $index_outputs
set_input_delay {*}$core -max $notify_budget $notify_inputs
set_input_delay {*}$core -min 0 $notify_inputs

# Divider phase from the controller's clock generator
set_input_delay {*}$core -max $notify_budget [get_ports lite_phase]
set_input_delay {*}$core -min 0 [get_ports lite_phase]

# AXI4-Lite on the divided clock
set_input_delay {*}$lite -max $lite_budget $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max $lite_budget $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# Scan ports
# Chains 0 to 14 shift on clk and chain 15 on tck.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
# The tck ports, like the others, count from the tree's mean arrival.
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$test -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[15]}]

# Test access port
# tdo is launched on the falling edge of tck and sampled by the tester on the next rising edge.
set_input_delay {*}$test -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 2000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Asynchronous resets
# rst_n and trst_n are asserted asynchronously into their reset synchronizers. We bound the wire from the
# port and leave out hold, which a synchronizer does not need. The zero input delays only tie each port to
# its clock, so that no input goes without one.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 700 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Test clock crossings
# MBIST start, done and fail cross between tck and the core clocks as held levels through synchronizers.
# The bound of one core period keeps the bits of a word together; hold does not apply.
set core_clocks [get_clocks [expr {$mode eq "shift" ? "clk" : "clk clk_lite"}]]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
set_max_delay $crossing_bound -ignore_clock_latency -from $core_clocks -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks tck]
