# Functional constraints with the TAP's flops left without a clock
source constraints/func_1200.sdc
set_case_analysis 0 [get_ports tck]
