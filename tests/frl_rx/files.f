rtl/frl_lane_decode.sv
rtl/frl_lane_buffer.sv
rtl/frl_deskew.sv
rtl/frl_descrambler.sv
rtl/frl_framer.sv
rtl/frl_entry_packer.sv
rtl/frl_rx.sv
tests/frl_rx/tb_frl_rx.sv
