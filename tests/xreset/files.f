rtl/gf256_pkg.sv
rtl/cdc_gray_pointer.sv
rtl/cdc_pointer_sync.sv
rtl/clk_gate.sv
rtl/clk_gf_mux.sv
rtl/clk_rst.sv
rtl/clk_scan_mux.sv
rtl/deframer.sv
rtl/df_island.sv
rtl/df_parser.sv
rtl/df_sdp_ring.sv
rtl/df_staging_fifo.sv
rtl/df_timing.sv
rtl/df_video.sv
rtl/dp_fifo.sv
rtl/enc_gearbox.sv
rtl/enc_scrambler.sv
rtl/encoder.sv
rtl/frl_descrambler.sv
rtl/frl_deskew.sv
rtl/frl_entry_packer.sv
rtl/frl_fifo.sv
rtl/frl_framer.sv
rtl/frl_lane_buffer.sv
rtl/frl_lane_decode.sv
rtl/frl_rx.sv
rtl/lb_prefetch_queue.sv
rtl/line_buf.sv
rtl/packer.sv
rtl/pk_alloc.sv
rtl/pk_pacer.sv
rtl/pk_repacker.sv
rtl/pk_sdp_reader.sv
rtl/pk_sequencer.sv
rtl/rajang_pcon.sv
rtl/reg_cfg_xfer.sv
rtl/reg_event_sync.sv
rtl/reg_snapshot.sv
rtl/regs.sv
rtl/rev_tie.sv
rtl/rs_dec.sv
rtl/rs_readout.sv
rtl/rs_search.sv
rtl/rs_solver.sv
rtl/rs_syndrome.sv
rtl/rst_sync.sv
rtl/sram_1rw.sv
rtl/sync2.sv
tb/cells/kit_cells.sv
tb/cells/tie_cells.sv
tb/ram/fakeram7_128x64.sv
tb/ram/fakeram7_256x32.sv
tb/ram/fakeram_256x128.sv
tests/xreset/tb_xreset.sv
