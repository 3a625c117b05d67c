# Functional constraints with one exception on a port the design lacks
source constraints/func_1200.sdc
set_false_path -from [get_ports no_such_port]
