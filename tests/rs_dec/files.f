rtl/clk_gate.sv
tb/cells/kit_cells.sv
rtl/gf256_pkg.sv
rtl/sram_1rw.sv
rtl/rs_syndrome.sv
rtl/rs_solver.sv
rtl/rs_search.sv
rtl/rs_readout.sv
rtl/rs_dec.sv
tb/ram/fakeram7_128x64.sv
tests/rs_dec/tb_rs_dec.sv
