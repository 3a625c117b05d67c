# Functional constraints with one output left without a delay
source constraints/func_1200.sdc
unset_output_delay -clock clk [get_ports rd_tready]
