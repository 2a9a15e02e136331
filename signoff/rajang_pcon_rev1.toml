# Sign-off of the metal-only change rev1 (metal revision 1) on the released base; the limits are the
# specification's. make metal_change CHANGE=rev1 builds what it reads.
include = ["signoff/rajang_pcon.limits.toml", "signoff/crossings.toml"]
design = "$change/design.json"
patience = 3

[vars]
change = "build/metal_rev1"

# The netlist that the change is compared with is the patched RTL's own synthesis
[files]
synth = "$change/synth/rajang_pcon.v"
def = "$change/final/rajang_pcon.def"
gds = "$change/final/rajang_pcon.gds"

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

# The change moves one net from the low tie of metal revision bit 0 to the high tie beside it. Its wires
# are routed again on the layers below; every other layer must keep the base's wiring and vias.
[frozen]
start = "$change/base/rajang_pcon.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change rewires the revision bit on M1 to M3 and their vias, so the base's cells, clock tree, pins and outline stay, and so does every layer above M3"
