rtl/sync2.sv
rtl/clk_gate.sv
rtl/rst_sync.sv
rtl/cdc_gray_pointer.sv
rtl/cdc_pointer_sync.sv
rtl/frl_fifo.sv
tb/cells/kit_cells.sv
tests/frl_fifo_reset/tb_frl_fifo_reset.sv
