# Clock-domain crossings and structure allowances of rajang_pcon

# FIFO pointers and register links, each end cleared by its crossing reset

[[crossing]]
scheme = "synchroniser"
from = ["u_frl_fifo.u_wr_pointer.gray_q", "u_frl_fifo.u_rd_pointer.gray_q"]
reason = "Gray-coded write and read pointers of the FRL crossing, each through a two-flop synchronizer in the clock of the side that reads it. Each pointer reads 0 on the far side while its own end is in the crossing reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_dp_fifo.u_wr_pointer.gray_q", "u_dp_fifo.u_rd_pointer.gray_q"]
reason = "Gray-coded write and read pointers of the DP crossing, each through a two-flop synchronizer in the clock of the side that reads it. Each pointer reads 0 on the far side while its own end is in the crossing reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_frl_events.toggle_q", "u_regs.u_core_events.toggle_q", "u_regs.u_dp_events.toggle_q", "u_regs.u_frl_events.seen_q", "u_regs.u_core_events.seen_q", "u_regs.u_dp_events.seen_q"]
reason = "Event toggles into the register block and the seen copies returned to each source. A toggle flips once per event and waits until its seen copy has come back, and each level crosses through a two-flop synchronizer. Both read 0 on the far side while their own end is in the link's crossing reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.frl_locked_q", "u_regs.timing_match_q", "u_clk_rst.u_core_mux.u_b_enable", "u_clk_rst.u_dp_mux.u_b_enable"]
to = ["u_regs.u_level_sync.stage1_q"]
reason = "Status levels registered in their own clock (FRL lock, timing match, and the half-rate tap's gate enable of each clock mux, read as clk_is_half), through a two-flop synchronizer in cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_frl_xfer.req_q", "u_regs.u_frl_xfer.ack_q", "u_regs.u_frl_snapshot.req_q", "u_regs.u_frl_snapshot.ack_q", "u_regs.u_core_xfer.req_q", "u_regs.u_core_xfer.ack_q", "u_regs.u_alloc_xfer.req_q", "u_regs.u_alloc_xfer.ack_q", "u_regs.u_core_snapshot.req_q", "u_regs.u_core_snapshot.ack_q", "u_regs.u_dp_xfer.req_q", "u_regs.u_dp_xfer.ack_q", "u_regs.u_dp_snapshot.req_q", "u_regs.u_dp_snapshot.ack_q"]
reason = "Four-phase request and acknowledge of each configuration transfer and counter copy, each through a two-flop synchronizer on the far side. Both levels read 0 on the far side while their own end is in the link's crossing reset, which clears both ends together"

# Data held while a handshake settles

[[crossing]]
scheme = "qualified"
from = ["u_frl_fifo.g_entry*.word"]
reason = "FRL crossing entries, written in frl_clk and read in core_clk only at an index behind the synchronized write pointer, so an entry stays unchanged from the pointer's arrival until it has been read"

[[crossing]]
scheme = "qualified"
from = ["u_dp_fifo.g_entry*.word"]
reason = "DP crossing words, written in core_clk and loaded into the dp_clk head register only at an index behind the synchronized write pointer, so a word stays unchanged from the pointer's arrival until it has been loaded"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_frl_xfer.snapshot_q", "u_regs.u_core_xfer.snapshot_q", "u_regs.u_alloc_xfer.snapshot_q", "u_regs.u_dp_xfer.snapshot_q"]
reason = "Configuration snapshots, loaded in cfg_clk as the request rises and held until the acknowledge returns. The destination copies a snapshot when it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_frl_snapshot.hold_q", "u_regs.u_core_snapshot.hold_q", "u_regs.u_dp_snapshot.hold_q"]
reason = "Counter and measurement hold registers, loaded in their own clock as the acknowledge rises and held until the next request. The register block copies one when it sees the synchronized acknowledge"

# Reset pins

[[crossing]]
scheme = "reset"
from = ["frl_rst_n", "core_rst_n", "dp_rst_n", "cfg_rst_n"]
to = ["u_clk_rst.u_frl_rst.u_stage*", "u_clk_rst.u_core_rst.u_stage*", "u_clk_rst.u_dp_rst.u_stage*", "u_clk_rst.u_cfg_rst.u_stage*", "u_clk_rst.u_frl_fifo_wr_rst.u_stage*", "u_clk_rst.u_frl_fifo_rd_rst.u_stage*", "u_clk_rst.u_dp_fifo_wr_rst.u_stage*", "u_clk_rst.u_dp_fifo_rd_rst.u_stage*", "u_clk_rst.u_frl_link_cfg_rst.u_stage*", "u_clk_rst.u_frl_link_dest_rst.u_stage*", "u_clk_rst.u_core_link_cfg_rst.u_stage*", "u_clk_rst.u_core_link_dest_rst.u_stage*", "u_clk_rst.u_dp_link_cfg_rst.u_stage*", "u_clk_rst.u_dp_link_dest_rst.u_stage*"]
modes = ["full", "half"]
reason = "Reset pin into its domain's reset synchronizer, and with the pin of the far domain through an AND cell into the crossing reset synchronizers of every crossing and register link it touches, one in each end's clock. Each synchronizer sets both stages at once and releases its end two of its own clock edges after the later pin rises"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst.u_frl_fifo_wr_rst.u_stage2", "u_clk_rst.u_frl_fifo_rd_rst.u_stage2", "u_clk_rst.u_dp_fifo_wr_rst.u_stage2", "u_clk_rst.u_dp_fifo_rd_rst.u_stage2"]
to = ["u_frl_fifo.u_wr_pointer_sync.u_sync.stage1_q*", "u_frl_fifo.u_rd_pointer_sync.u_sync.stage1_q*", "u_dp_fifo.u_wr_pointer_sync.u_sync.stage1_q*", "u_dp_fifo.u_rd_pointer_sync.u_sync.stage1_q*"]
reason = "Crossing reset of one end of a FIFO crossing. Towards the far end it reaches only the far end's pointer synchronizer first stages, through the AND gates that make this end's Gray pointer read 0 from the moment it asserts, even while this end's clock is stopped. On its own end it is the synchronous reset of the flops it clears (pointers, pointer synchronizers, the FRL read side's slot count and beat valid, the DP read side's head valid, the write side's discard or blocked flag and overflow event), and no flop that it does not clear takes it as data"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst.u_frl_link_cfg_rst.u_stage2", "u_clk_rst.u_frl_link_dest_rst.u_stage2", "u_clk_rst.u_core_link_cfg_rst.u_stage2", "u_clk_rst.u_core_link_dest_rst.u_stage2", "u_clk_rst.u_dp_link_cfg_rst.u_stage2", "u_clk_rst.u_dp_link_dest_rst.u_stage2"]
to = ["u_regs.u_*_xfer.u_req_sync.stage1_q*", "u_regs.u_*_xfer.u_ack_sync.stage1_q*", "u_regs.u_*_snapshot.u_req_sync.stage1_q*", "u_regs.u_*_snapshot.u_ack_sync.stage1_q*", "u_regs.u_*_events.u_toggle_sync.stage1_q*", "u_regs.u_*_events.u_seen_sync.stage1_q*", "u_regs.u_level_sync.stage1_q*"]
reason = "Crossing reset of one end of a register link. Towards the far end it reaches only the far end's synchronizer first stages, through the AND gates that make this end's request, acknowledge, event toggle, seen copy and status level (FRL lock, timing match) read 0 from the moment it asserts, even while this end's clock is stopped. On its own end it is the synchronous reset of the flops it clears (request, acknowledge, toggle, sent mark, seen copy, event pulse and their synchronizers), and no flop that it does not clear takes it as data: an event stays pending until the seen copy of its toggle has matched on two edges in a row"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dp_rst_n"]
to = ["u_clk_rst.u_core_mux.u_*", "u_clk_rst.u_dp_mux.u_*"]
modes = ["full", "half"]
reason = "Reset pin into the flops of its glitch-free clock mux, which it clears and sets asynchronously so that the full-rate tap holds the token and runs during reset. With the select at full rate the flops already hold their reset values, so the release changes nothing. A release with the select at half rate starts an ordinary hand-over of the token"

# Glitch-free clock muxes

[[crossing]]
scheme = "synchroniser"
from = ["core_clk_sel", "dp_clk_sel"]
to = ["u_clk_rst.u_core_mux.u_*_sel1", "u_clk_rst.u_dp_mux.u_*_sel1"]
reason = "Clock select into each side of its glitch-free mux, through a two-flop synchronizer in that side's tap"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_core_mux.u_a_pass", "u_clk_rst.u_core_mux.u_b_pass", "u_clk_rst.u_dp_mux.u_a_pass", "u_clk_rst.u_dp_mux.u_b_pass"]
to = ["u_clk_rst.u_core_mux.u_*_pass_seen1", "u_clk_rst.u_dp_mux.u_*_pass_seen1"]
reason = "Token of each glitch-free mux: each side's pass bit, which toggles once a hand-over, through a two-flop synchronizer in the other side's tap"

# Structure

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "No writable register has a field above bit 15 (ALLOC_APPLIED, the only register with fields there, is read-only), so writes ignore the upper half of the write data"
