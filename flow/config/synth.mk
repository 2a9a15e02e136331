# Synthesis

# Units kept as modules, so that every cell carries its unit's name
export SYNTH_KEEP_MODULES := frl_rx frl_fifo rs_dec deframer line_buf packer dp_fifo encoder regs clk_rst rev_tie

# Share of SLVT cells allowed by the specification
export SLVT_LIMIT_PCT := 32

# Inferred clock gates
# A gate costs about one register's clock-pin energy a cycle (ICGx1 against SDFHx1 at TT) and the area
# of three hold multiplexers, so a group of N bits that is enabled a share d of the cycles saves power
# while N (1 - d) > 1. Eight bits pay back up to d = 0.875 and keep the gates few for the tree builder.
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_BITS := 8
# At most 32 registers behind one gate, a group that the tree builder drives from one buffer
export CLOCK_GATE_MAX_BITS := 32
# Never gated: the clock and reset unit, the pacer loop (no room for a gate's enable in its one-cycle
# budget), every synchronizer and Gray pointer of the crossings, and the encoder's assembly entries. Those
# already stand behind a gate of the RTL each, and a second gate behind it made them the deepest branch
# of the dp_clk tree, to which the tree builder held every dp register (349 ps of insertion at SS).
export CLOCK_GATE_EXCEPT := u_clk_rst/* */u_pacer/* *_sync/* */u_sync/* */u_wr_pointer/* */u_rd_pointer/* \
                            u_encoder/g_assembly*
