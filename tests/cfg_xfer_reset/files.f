rtl/sync2.sv
rtl/rst_sync.sv
rtl/clk_gate.sv
rtl/reg_cfg_xfer.sv
tb/cells/kit_cells.sv
tests/cfg_xfer_reset/tb_cfg_xfer_reset.sv
