rtl/clk_gate.sv
tb/cells/kit_cells.sv
rtl/enc_scrambler.sv
rtl/enc_gearbox.sv
rtl/encoder.sv
tests/encoder/tb_encoder.sv
