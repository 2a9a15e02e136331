rtl/clk_gf_mux.sv
rtl/clk_scan_mux.sv
rtl/rst_sync.sv
rtl/clk_rst.sv
tb/cells/kit_cells.sv
tests/clk_mux/tb_clk_mux.sv
