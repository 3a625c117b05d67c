include = ["signoff/mysid_gc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/mysid_gc/synth/synth.v"
def = "build/mysid_gc/final/final.def"
gds = "build/mysid_gc/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Ports that the specification's edge budgets leave out: clock phase, resets,
# scan and test access. The budget of the north notifications is the tightest
# that the SDC gives them.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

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
