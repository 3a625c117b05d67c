# 1.2 GHz grade
include = ["signoff/mysid_gc_1200.limits.toml", "signoff/power_sources.toml", "signoff/mysid_gc_block.toml"]
design = "design_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist_1200.sdc"]

# Ports that the specification's edge budgets leave out: clock phase, resets,
# scan and test access. The budget of the north notifications is the tightest
# that the SDC gives them.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.293]
output_ns = [0.0, 0.293]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# Power at 833 ps no higher than release 2.1's 111.73 mW (Mysid-GC specification, Power recovery)
[[goal]]
figure = "power_mw"
max = 111.73

# The power recovery keeps at 833 ps a setup slack of at least +25 ps and hold of at least +8 ps in every mode
# at every corner (Mysid-GC specification, Power recovery)
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.008
