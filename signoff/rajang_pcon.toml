# Sign-off configuration of rajang_pcon; the limits are the specification's
include = ["signoff/rajang_pcon.limits.toml", "signoff/crossings.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/rajang_pcon.v"
def = "build/final/rajang_pcon.def"
gds = "build/final/rajang_pcon.gds"

[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit ships an empty stub for this macro
[[macro]]
name = "fakeram7_128x64"
model = ["tb/ram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/ram/fakeram_256x128.sv"]
