# Clock tree

# LVT buffers for every tree, so that the frl and dp trees, muxes included, stay within their insertion limit
export CTS_BUF_LIST := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF := BUFx12f_ASAP7_75t_L

# Skew bound of the tree builder in ps, routing reserve included; without it the builder spends skew on timing
export CTS_MAX_SKEW := 40

# Clock wires are estimated as M5, where the long clock wires go, not at the platform's mean of all layers
export CTS_WIRE_LAYER := M5

# Repair after the tree, in every mode at the slow and fast corners, in ps
export CTS_SETUP_MARGIN := 15
export HOLD_SLACK_MARGIN := 8

# Delay cells, barred elsewhere, serve hold repair alone: the SRAM inputs need about 50 ps of hold
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Tree levels above the nearest register leaf at which each macro's clock gate is hung: the gate
# takes about two buffers' delay, so that the macro is clocked with its neighbours
export MACRO_GATE_TAP_LEVELS := 2
