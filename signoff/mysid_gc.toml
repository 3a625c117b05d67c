# 1.0625 GHz grade
include = ["signoff/mysid_gc.limits.toml", "signoff/power_sources.toml", "signoff/mysid_gc_block.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func_1062.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist_1062.sdc"]

# Ports that the specification's edge budgets leave out: clock phase, resets,
# scan and test access. The budget of the north notifications is the tightest
# that the SDC gives them.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# Power at 941 ps no higher than release 2.1's 99.05 mW (Mysid-GC specification, Power recovery)
[[goal]]
figure = "power_mw"
max = 99.05

# The 941 ps grade on the same layout keeps at least +8 ps of hold in every mode at every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.008
