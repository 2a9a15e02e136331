# Power grid: M1 rails, M5 and M6 mesh, M7 and M8 straps that carry the block's supply pins on M8

export PDN_M5_WIDTH := 0.12
export PDN_M5_PITCH := 5.4
export PDN_M6_WIDTH := 0.288
export PDN_M6_PITCH := 5.4
export PDN_M7_WIDTH := 0.544
export PDN_M7_PITCH := 21.6
export PDN_M8_WIDTH := 1.6
export PDN_M8_PITCH := 21.6

# Via pitches that keep the cut spacing rules between stacked straps
export PDN_M6_M7_CUT_PITCH := 0.078
export PDN_M7_M8_CUT_PITCH := 0.114

# M2 past the outer V1 cuts of the rails' vias, in um; the deck counts an end cap only beyond 5 nm
export PDN_V1_M2_END_CAP := 0.007

# Straps across each macro's M4 supply pins
export PDN_MACRO_M5_WIDTH := 0.12
export PDN_MACRO_M5_PITCH := 2.16
# Kept inside the rows' keep-out, so that the core straps reach the rails next to each macro
export PDN_MACRO_HALO := 1.08
