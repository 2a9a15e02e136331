# Synthesis

# Units kept as modules, so that every cell carries its unit's name
export SYNTH_KEEP_MODULES := frl_rx frl_fifo rs_dec deframer line_buf packer dp_fifo encoder regs clk_rst

# Share of SLVT cells allowed by the specification
export SLVT_LIMIT_PCT := 32
