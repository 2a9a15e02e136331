rtl/sync2.sv
rtl/rst_sync.sv
rtl/reg_event_sync.sv
tb/cells/kit_cells.sv
tests/event_sync/tb_event_sync.sv
