# Mysid-GC: what both speed grades share, since they judge the same layout

[files]
synth = "build/mysid_gc/synth/synth.v"
def = "build/mysid_gc/release/final.def"
gds = "build/mysid_gc/release/final.gds"

# The release is a power recovery on release 2.1's routed layout, which make rebuilds in build/mysid_gc/final
# from the same code. Cells change master or, for hold buffers, go; nothing moves. Fill takes the gaps of
# removed buffers, and the nets whose pins moved are routed again on M2 to M7. The supply layers above stay
# exactly as they were.
[frozen]
start = "build/mysid_gc/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9", "V7", "V8"]
except = ["hold*"]
reason = "the recovery takes hold buffers out of their chains (Mysid-GC specification, Power recovery); the goals below hold every cell's place and bound the removals"

# Power from the sustained workload run of the testbench
[power]
workload = "test=workload"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains on the placed database; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "AXI4-Lite responses are always OKAY (Mysid-GC interface, AXI4-Lite registers)"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "only whole 32-bit registers are decoded, so the two low address bits are ignored (Mysid-GC interface, AXI4-Lite registers)"

[[allow]]
what = "unread_input"
names = ["axil_wdata[3]", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the only register that stores written data is CTRL, with bits 2 to 0 in byte 0; LOG_POP acts on any write (Mysid-GC interface, AXI4-Lite registers)"

[[allow]]
what = "unread_input"
names = ["idx_rsp_data[99]", "idx_rsp_data[100]", "idx_rsp_data[101]", "idx_rsp_data[102]", "idx_rsp_data[103]", "idx_rsp_data[104]", "idx_rsp_data[105]", "idx_rsp_data[106]", "idx_rsp_data[107]", "idx_rsp_data[108]", "idx_rsp_data[109]", "idx_rsp_data[110]", "idx_rsp_data[111]", "idx_rsp_data[112]", "idx_rsp_data[113]", "idx_rsp_data[114]", "idx_rsp_data[115]", "idx_rsp_data[116]", "idx_rsp_data[117]", "idx_rsp_data[118]", "idx_rsp_data[119]", "idx_rsp_data[120]", "idx_rsp_data[121]", "idx_rsp_data[122]", "idx_rsp_data[123]", "idx_rsp_data[124]", "idx_rsp_data[125]", "idx_rsp_data[126]", "idx_rsp_data[127]"]
reason = "the top 29 bits of an index response read zero and carry nothing (Mysid-GC interface, Index port)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets into their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "reset"
from = ["u_tap.u_trst_sync.second_stage"]
modes = ["func", "mbist"]
reason = "the synchronized TAP reset clears the SELECT and START levels at once and reaches clk only through their two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control"]
gated_by = ["u_tap.u_trst_sync.second_stage"]
reason = "MBIST select and start cross from tck to clk as held levels, cleared at once by the TAP reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_done", "u_mbist.mbist_fail"]
reason = "sticky done and fail bits cross back to tck and are stable when read"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/mysid_gc/power_sources.toml"

# Targets of the power recovery: no cell moves or is added, and at most one hold buffer of each of release
# 2.1's 2,014 hold chains goes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 2014

# Nets with new wires: those whose pins moved (7,252) and those that the router moved aside to make way (381),
# as the stage listed them in the record build of commit e281847
[[goal]]
figure = "nets_rerouted"
max = 7633
