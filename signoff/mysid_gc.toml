include = "signoff/mysid_gc.limits.toml"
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

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
