rtl/sync2.sv
rtl/reg_reset_link.sv
rtl/reg_cfg_xfer.sv
rtl/reg_event_sync.sv
rtl/reg_snapshot.sv
rtl/regs.sv
tests/regs/tb_regs.sv
