# Mysid-GC: what both speed grades share, since they judge the same layout

[files]
synth = "build/mysid_gc/synth/synth.v"
def = "build/mysid_gc/release/final.def"
gds = "build/mysid_gc/release/final.gds"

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
from = ["u_tap.u_trst_sync.second_stage", "u_tap.tap_reset_stage", "u_tap.tap_rst_n"]
modes = ["func", "mbist"]
reason = "the synchronized TAP reset clears the SELECT and START levels at once, and the two plain stages behind it hold them low until the TAP registers have cleared; all three reach clk only through the levels' two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control"]
gated_by = ["u_tap.u_trst_sync.second_stage", "u_tap.tap_reset_stage", "u_tap.tap_rst_n"]
reason = "MBIST select and start cross from tck to clk as held levels, cleared at once by the TAP reset and held low by the two plain stages until the TAP registers have cleared; at every tck edge one gate input stays low (Mysid-GC specification, Test access port)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_done", "u_mbist.mbist_fail"]
reason = "sticky done and fail bits cross back to tck and are stable when read"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/mysid_gc/power_sources.toml"
