{
  "top": "ftrk",
  "files": [
    "rtl/ftrk_pkg.sv",
    "rtl/ftrk.sv",
    "rtl/ftrk_clkgate.sv",
    "rtl/ftrk_fetch.sv",
    "rtl/ftrk_fetch_data.sv",
    "rtl/ftrk_fetch_feed.sv",
    "rtl/ftrk_fetch_fifo.sv",
    "rtl/ftrk_fetch_lane.sv",
    "rtl/ftrk_fetch_request.sv",
    "rtl/ftrk_fetch_round.sv",
    "rtl/ftrk_fetch_write.sv",
    "rtl/ftrk_harris.sv",
    "rtl/ftrk_harris_compress.sv",
    "rtl/ftrk_harris_product.sv",
    "rtl/ftrk_harris_select.sv",
    "rtl/ftrk_harris_square.sv",
    "rtl/ftrk_lane.sv",
    "rtl/ftrk_lane_accum.sv",
    "rtl/ftrk_lane_bus.sv",
    "rtl/ftrk_lane_ctrl.sv",
    "rtl/ftrk_lane_div.sv",
    "rtl/ftrk_lane_fifo.sv",
    "rtl/ftrk_lane_grad.sv",
    "rtl/ftrk_lane_mac.sv",
    "rtl/ftrk_lane_merge.sv",
    "rtl/ftrk_lane_solve.sv",
    "rtl/ftrk_lane_stream.sv",
    "rtl/ftrk_lane_warp.sv",
    "rtl/ftrk_ransac.sv",
    "rtl/ftrk_ransac_div.sv",
    "rtl/ftrk_ransac_mac.sv",
    "rtl/ftrk_ring.sv",
    "rtl/ftrk_rst_sync.sv",
    "rtl/ftrk_sram_1p256x64.sv",
    "rtl/ftrk_sram_1p64x64.sv",
    "rtl/ftrk_sram_2p512x16.sv",
    "rtl/ftrk_sram_2p512x32.sv",
    "rtl/ftrk_sync.sv",
    "rtl/ftrk_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftrk_tb",
    "files": [
      "tb/ftrk_tb.sv",
      "tb/ftrk_tb_camera.sv",
      "tb/ftrk_tb_frame_store.sv",
      "tb/ftrk_tb_results.sv",
      "tb/ftrk_tb_ring.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames512",
      "+test=degenerate",
      "+test=backpressure +seed=5",
      "+test=ring",
      "+test=extremes",
      "+test=lift",
      "+test=rise",
      "+test=relay",
      "+test=instep",
      "+test=repeat +latency=0 +seed=61"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftrk_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ftrk_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/ftrk.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
