{
  "top": "cerredo_dprx",
  "files": [
    "rtl/dprx_pkg.sv",
    "rtl/cerredo_dprx.sv",
    "rtl/dprx_8b10b_decode.sv",
    "rtl/dprx_8b10b_encode.sv",
    "rtl/dprx_apb.sv",
    "rtl/dprx_clock_gate.sv",
    "rtl/dprx_clock_or.sv",
    "rtl/dprx_clock_select.sv",
    "rtl/dprx_clocks.sv",
    "rtl/dprx_comparator.sv",
    "rtl/dprx_compare_record.sv",
    "rtl/dprx_counters.sv",
    "rtl/dprx_deskew.sv",
    "rtl/dprx_frame_timing.sv",
    "rtl/dprx_gf_constant_multiplier.sv",
    "rtl/dprx_gf_multiplier.sv",
    "rtl/dprx_gf_square.sv",
    "rtl/dprx_lane_frontend.sv",
    "rtl/dprx_link_regs.sv",
    "rtl/dprx_link_reset.sv",
    "rtl/dprx_map_engine.sv",
    "rtl/dprx_map_ram.sv",
    "rtl/dprx_prbs.sv",
    "rtl/dprx_rate_mux.sv",
    "rtl/dprx_regenerator.sv",
    "rtl/dprx_reset_sync.sv",
    "rtl/dprx_rs_chien.sv",
    "rtl/dprx_rs_decoder.sv",
    "rtl/dprx_rs_encoder.sv",
    "rtl/dprx_rs_solver.sv",
    "rtl/dprx_rs_syndromes.sv",
    "rtl/dprx_status.sv",
    "rtl/dprx_symbol_decode.sv",
    "rtl/dprx_sync.sv",
    "rtl/dprx_sync_clear.sv",
    "rtl/dprx_table_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_uhbr",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_hbr",
      "period_ns": 1.2345,
      "target_ns": 1.2345
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cerredo_dprx_tb",
    "files": [
      "tb/cerredo_dprx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_hbr",
      "+test=rate_switch",
      "+test=link_reset,apb_reset",
      "+test=codewords,codewords_hbr",
      "+test=skew",
      "+test=lanes,lane_gating,alignment_loss,frame_timing",
      "+test=maps,link_down",
      "+test=lock_end_counts",
      "+test=lanes_hold,failing_codewords,failing_verdicts,bit_error_rate",
      "+test=false_lock,false_lock_lanes,false_lock_near,false_lock_block,false_lock_sync",
      "+test=reset_trigger"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dprx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cerredo_dprx/config.mk",
    "sdc": [
      "constraints/uhbr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checked_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
