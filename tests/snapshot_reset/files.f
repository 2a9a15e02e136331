rtl/sync2.sv
rtl/rst_sync.sv
rtl/clk_gate.sv
rtl/reg_snapshot.sv
tb/cells/kit_cells.sv
tests/snapshot_reset/tb_snapshot_reset.sv
