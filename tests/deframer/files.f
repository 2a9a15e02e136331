rtl/clk_gate.sv
tb/cells/kit_cells.sv
rtl/sram_1rw.sv
rtl/df_parser.sv
rtl/df_video.sv
rtl/df_timing.sv
rtl/df_island.sv
rtl/df_staging_fifo.sv
rtl/df_sdp_ring.sv
rtl/deframer.sv
tb/ram/fakeram7_256x32.sv
tests/deframer/tb_deframer.sv
