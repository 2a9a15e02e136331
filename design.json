{
  "top": "rajang_pcon",
  "files": [
    "rtl/gf256_pkg.sv",
    "rtl/cdc_gray_pointer.sv",
    "rtl/cdc_pointer_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_gf_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/clk_scan_mux.sv",
    "rtl/deframer.sv",
    "rtl/df_island.sv",
    "rtl/df_parser.sv",
    "rtl/df_sdp_ring.sv",
    "rtl/df_staging_fifo.sv",
    "rtl/df_timing.sv",
    "rtl/df_video.sv",
    "rtl/dp_fifo.sv",
    "rtl/enc_gearbox.sv",
    "rtl/enc_scrambler.sv",
    "rtl/encoder.sv",
    "rtl/frl_descrambler.sv",
    "rtl/frl_deskew.sv",
    "rtl/frl_entry_packer.sv",
    "rtl/frl_fifo.sv",
    "rtl/frl_framer.sv",
    "rtl/frl_lane_buffer.sv",
    "rtl/frl_lane_decode.sv",
    "rtl/frl_rx.sv",
    "rtl/lb_prefetch_queue.sv",
    "rtl/line_buf.sv",
    "rtl/packer.sv",
    "rtl/pk_alloc.sv",
    "rtl/pk_pacer.sv",
    "rtl/pk_repacker.sv",
    "rtl/pk_sdp_reader.sv",
    "rtl/pk_sequencer.sv",
    "rtl/rajang_pcon.sv",
    "rtl/reg_cfg_xfer.sv",
    "rtl/reg_event_sync.sv",
    "rtl/reg_snapshot.sv",
    "rtl/regs.sv",
    "rtl/rev_tie.sv",
    "rtl/rs_dec.sv",
    "rtl/rs_readout.sv",
    "rtl/rs_search.sv",
    "rtl/rs_solver.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_1rw.sv",
    "rtl/sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk_full",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "core_clk_half",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "dp_clk_full",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "dp_clk_half",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "frl_clk",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_rajang_pcon",
    "files": [
      "tb/tb_dp_monitor.sv",
      "tb/tb_rajang_pcon.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/small",
      "tests/cases/islands",
      "tests/cases/workload",
      "tests/cases/rs_errors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=rs_errors",
      "+test=resets,reset_bounce",
      "+test=rate_switch",
      "+test=islands",
      "+test=alloc",
      "+test=cases",
      "+test=lane_lead",
      "+test=overload",
      "+test=underflow",
      "+test=mtp_counter"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/common.mk",
    "sdc": [
      "constraints/full.sdc"
    ]
  },
  "goal": {
    "figure": "frl_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
