rtl/sync2.sv
rtl/rst_sync.sv
rtl/clk_gate.sv
rtl/reg_cfg_xfer.sv
rtl/reg_event_sync.sv
rtl/reg_snapshot.sv
rtl/regs.sv
rtl/rev_tie.sv
tb/cells/kit_cells.sv
tb/cells/tie_cells.sv
tests/regs/tb_regs.sv
