# Sign-off configuration of rajang_pcon; the limits are the specification's
include = ["signoff/rajang_pcon.limits.toml", "signoff/crossings.toml"]
# design.json with the released testbench patched for the rate-switch interrupt (make bench_design)
design = "build/interrupt_bench/design.json"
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

# Scan flops, chains and their port connections come from the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches eight chains after placement; the functional modes hold test_mode and scan_en at 0"

# Released views in views/, equal to the ones that make views builds
[[rebuilt]]
committed = "views/rajang_pcon.lef"
built = "build/views/rajang_pcon.lef"

[[rebuilt]]
committed = "views/rajang_pcon_*.lib"
built = "build/views/rajang_pcon_*.lib"
