{
  "top": "lrm_top",
  "files": [
    "rtl/lrm_pkg.sv",
    "rtl/lrm_anchor_queue.sv",
    "rtl/lrm_axi.sv",
    "rtl/lrm_axi_slice.sv",
    "rtl/lrm_bist.sv",
    "rtl/lrm_clock_gate.sv",
    "rtl/lrm_comparator.sv",
    "rtl/lrm_ctrl.sv",
    "rtl/lrm_delay_line.sv",
    "rtl/lrm_hash.sv",
    "rtl/lrm_hash_gearbox.sv",
    "rtl/lrm_hist.sv",
    "rtl/lrm_index.sv",
    "rtl/lrm_index_address.sv",
    "rtl/lrm_index_insert.sv",
    "rtl/lrm_index_lookup.sv",
    "rtl/lrm_index_order.sv",
    "rtl/lrm_index_queue.sv",
    "rtl/lrm_index_writeout.sv",
    "rtl/lrm_line_fetch.sv",
    "rtl/lrm_line_pool.sv",
    "rtl/lrm_recent_anchors.sv",
    "rtl/lrm_reset.sv",
    "rtl/lrm_resolve.sv",
    "rtl/lrm_resolve_tail.sv",
    "rtl/lrm_resolve_trim.sv",
    "rtl/lrm_resolve_words.sv",
    "rtl/lrm_span_merge.sv",
    "rtl/lrm_sram.sv",
    "rtl/lrm_top.sv",
    "rtl/lrm_verify.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lrm_tb",
    "files": [
      "tb/lrm_tb_pkg.sv",
      "tb/lrm_tb_handshake.sv",
      "tb/lrm_tb_stream.sv",
      "tb/lrm_tb_memory.sv",
      "tb/lrm_tb_tokens.sv",
      "tb/lrm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,repeat +seed=2",
      "+test=reset +seed=3",
      "+test=errors +seed=4",
      "+test=bist,token_hold,bist_restart +seed=5",
      "+test=bist_fault +ram_fault=u_verify.g_pool[2].u_pool_ram",
      "+test=review +case=review_far,review_bucket,review_offsets,review_sketch,review_high +seed=6",
      "+test=review +case=review_tags,review_replay,review_sets,review_pop,tag_order,track_pieces +seed=7",
      "+test=review_edit,repeat_rate,queue_arrival +seed=8",
      "+test=review_runs +seed=9",
      "+test=review +case=review_start,review_response,review_nested,review_repeat,review_staging,review_carry +seed=10",
      "+test=horizon_pop,ready_toggle +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lrm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lrm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
