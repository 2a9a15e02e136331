# Sign-off of release 1.2.1, metal revision 1 of base 1.2: FLAGS and IRQ_ENABLE bit 11 from spare cells on
# metal alone. The limits are the specification's; make change_signoff builds what it reads.
include = ["signoff/rajang_pcon.limits.toml", "signoff/crossings.toml"]
design = "$change/design.json"
patience = 3

[vars]
change = "build/metal_clk_switched"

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

# The change's own views, built from its layout
[[rebuilt]]
committed = "eco/clk_switched/views/rajang_pcon.lef"
built = "$change/views/rajang_pcon.lef"

[[rebuilt]]
committed = "eco/clk_switched/views/rajang_pcon_*.lib"
built = "$change/views/rajang_pcon_*.lib"

# The base as rebuilt from release 1.2 (20309a5) and held to its committed sums. The change wires spare
# cells on M1 to M3; one net that loses its load leaves V3 and M4, so every layer from V4 up keeps the base's
# wiring and vias.
[frozen]
start = "$change/base/rajang_pcon.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_4_4_flop", "spare_4_4_scan_flop", "spare_5_4_flop", "spare_5_4_scan_flop"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change keeps the base's cells, places, pins and outline and the clock tree; the four spare flops that hold the flag, the enable and the edge detect of bit 11 move from their cluster's low tie onto the nearest ungated cfg_clk leaf and become its sinks, and the layers above the change's wiring keep their masks"
