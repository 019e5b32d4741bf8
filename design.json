{
  "top": "sorata_fft",
  "files": [
    "rtl/sfft_pkg.sv",
    "rtl/sfft_addr_gen.sv",
    "rtl/sfft_ahb_regs.sv",
    "rtl/sfft_align.sv",
    "rtl/sfft_aon.sv",
    "rtl/sfft_bank_ram.sv",
    "rtl/sfft_butterfly.sv",
    "rtl/sfft_clamp.sv",
    "rtl/sfft_clock_gate.sv",
    "rtl/sfft_cmd_rx.sv",
    "rtl/sfft_cmult.sv",
    "rtl/sfft_datapath.sv",
    "rtl/sfft_float_pack.sv",
    "rtl/sfft_float_unpack.sv",
    "rtl/sfft_frame_addr.sv",
    "rtl/sfft_mbist.sv",
    "rtl/sfft_mbist_compare.sv",
    "rtl/sfft_normalize.sv",
    "rtl/sfft_power_seq.sv",
    "rtl/sfft_reset_sync.sv",
    "rtl/sfft_slot_ctrl.sv",
    "rtl/sfft_stream_gate.sv",
    "rtl/sfft_stream_in.sv",
    "rtl/sfft_stream_out.sv",
    "rtl/sfft_sw.sv",
    "rtl/sfft_sync.sv",
    "rtl/sfft_twiddle_fold.sv",
    "rtl/sfft_twiddle_ram.sv",
    "rtl/sfft_xbar.sv",
    "rtl/sorata_fft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 9.4354,
      "target_ns": 9.4354
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorata_fft_tb",
    "files": [
      "tb/sfft_tb_pkg.sv",
      "tb/sorata_fft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=profile2048",
      "+test=backpressure",
      "+test=twiddle",
      "+test=bist",
      "+test=bist_fault +stuck_cell",
      "+test=power",
      "+test=fault",
      "+test=resets",
      "+test=events"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sorata_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}