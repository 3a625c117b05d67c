# Functional constraints with one output left without a delay
source constraints/func.sdc
unset_output_delay -clock clk [get_ports rd_tready]
