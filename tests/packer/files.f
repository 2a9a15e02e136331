rtl/clk_gate.sv
tb/cells/kit_cells.sv
rtl/pk_alloc.sv
rtl/pk_pacer.sv
rtl/pk_repacker.sv
rtl/pk_sdp_reader.sv
rtl/pk_sequencer.sv
rtl/packer.sv
tests/packer/tb_packer.sv
