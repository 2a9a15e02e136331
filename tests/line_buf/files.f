rtl/clk_gate.sv
tb/cells/kit_cells.sv
rtl/sram_1rw.sv
rtl/lb_prefetch_queue.sv
rtl/line_buf.sv
tb/ram/fakeram_256x128.sv
tests/line_buf/tb_line_buf.sv
