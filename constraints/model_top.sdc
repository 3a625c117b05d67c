# Wrapper of the block's timing model: the block's port budgets placed on the wrapper's ports, in the mode that
# model_mode names as the block's constraints do (func_1200, mbist_1062, shift and so on).
# Times in ps, loads in fF. block_latency(CLOCK,early|late) holds the clock arrival at the block's port registers.

# Period and budgets
# In shift every port counts against the tester's clock with the scan budget, as in the block.
if {$model_mode eq "shift"} {
    set clock_period 10000
    set scan_budget 2000
    foreach budget {west_budget east_budget index_budget notify_budget lite_budget} {
        set $budget $scan_budget
    }
} elseif {[regexp {^(func|mbist)_(1200|1062)$} $model_mode -> mode grade]} {
    source [file join [file dirname [info script]] grade_$grade.sdc]
    set scan_budget [expr {$clock_period / 2}]
} else {
    error "model_top.sdc: no mode $model_mode"
}

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]

# AXI4-Lite clock
# The model relates the AXI4-Lite pins to clk, since the divider lies inside it. The divided clock is
# therefore defined on the same port, and each port group is timed against its own clock only. In shift the
# divider's gate is open and these pins count against clk.
set lite_clock clk
if {$model_mode ne "shift"} {
    create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 2 -add -master_clock clk [get_ports clk]
    set_false_path -from [get_clocks clk] -to [get_clocks clk_lite]
    set_false_path -from [get_clocks clk_lite] -to [get_clocks clk]
    set lite_clock clk_lite
}

# Test clock
create_clock -name tck -period 10000 [get_ports tck]

set_propagated_clock [all_clocks]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
# The model's clock-to-output arcs come without the block's 5% derate, while its setup and hold arcs carry it.
# The top derates the block's delay arcs, and leaves its check arcs as they are.
set_timing_derate -cell_delay -early 0.95 [get_cells u_block]
set_timing_derate -cell_delay -late 1.05 [get_cells u_block]

# Mode
# The BIST select is a register inside the block, so func and mbist differ in no port setting.
set test_level [expr {$model_mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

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
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Budgets from the block's register clock
# A budget counts from the clock's arrival at the block's port registers: the late arrival for setup at an
# input and for hold at an output, the early one for the other two.
proc set_budget {direction clock budget ports} {
    set early [expr {$::block_latency($clock,early)}]
    set late [expr {$::block_latency($clock,late)}]
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
        set_input_delay -clock $clock -min $early $ports
    } else {
        set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
        set_output_delay -clock $clock -min [expr {-$late}] $ports
    }
}

set_budget in clk $west_budget $west_inputs
set_budget out clk $west_budget $west_outputs
set_budget in clk $east_budget $east_inputs
set_budget out clk $east_budget $east_outputs
set_budget in clk $index_budget $index_inputs
set_budget out clk $index_budget $index_outputs
set_budget in clk $notify_budget $notify_inputs
set_budget in clk $notify_budget [get_ports lite_phase]
set_budget in $lite_clock $lite_budget $lite_inputs
set_budget out $lite_clock $lite_budget $lite_outputs
set_budget in clk $scan_budget $core_scan_inputs
set_budget out clk $scan_budget $core_scan_outputs
set_budget in tck 2000 [get_ports {scan_in[15] tms tdi}]
set_budget out tck 2000 [get_ports {scan_out[15] tdo}]

# Asynchronous resets
# As in the block: the wire to each synchronizer is bounded and hold is left out.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 700 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
