include = "signoff/bipred_search.limits.toml"
design = "design.json"

[files]
synth = "build/synth/1_synth.v"
odb = "build/final/6_final.odb"
gds = "build/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
