{
  "top": "wfst_cluster",
  "files": [
    "rtl/wfst_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/mem/sram_128x64.sv",
    "rtl/mem/sram_128x64_1r1w.sv",
    "rtl/mem/sram_256x128.sv",
    "rtl/mem/sram_256x32.sv",
    "rtl/mem/sram_256x64.sv",
    "rtl/mem/sram_port.sv",
    "rtl/mem/sram_test_compare.sv",
    "rtl/lane/lane_arc_cache.sv",
    "rtl/lane/lane_arc_fetch.sv",
    "rtl/lane/lane_arc_unit.sv",
    "rtl/lane/lane_beam.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/lane_frontier.sv",
    "rtl/lane/lane_io.sv",
    "rtl/lane/lane_mem.sv",
    "rtl/lane/lane_score_load.sv",
    "rtl/lane/lane_skid.sv",
    "rtl/lane/lane_spill.sv",
    "rtl/lane/lane_token_table.sv",
    "rtl/lane/wfst_lane.sv",
    "rtl/top/arbiter_rr2.sv",
    "rtl/top/cluster_axi_rd.sv",
    "rtl/top/cluster_axi_wr.sv",
    "rtl/top/cluster_regs.sv",
    "rtl/top/cluster_sched.sv",
    "rtl/top/cluster_score.sv",
    "rtl/top/cluster_tap.sv",
    "rtl/top/cluster_test.sv",
    "rtl/top/config_register.sv",
    "rtl/top/merge_register.sv",
    "rtl/top/merge_slice.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/wfst_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wfst_tb",
    "files": [
      "tb/wfst_model.sv",
      "tb/wfst_stim.sv",
      "tb/wfst_axi_memory.sv",
      "tb/wfst_score_source.sv",
      "tb/wfst_clocks.sv",
      "tb/wfst_reg_driver.sv",
      "tb/wfst_tap_driver.sv",
      "tb/wfst_bench.sv",
      "tb/wfst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=2",
      "+test=traffic +seed=3 +errors=1",
      "+test=error_lines",
      "+test=scores",
      "+test=registers",
      "+test=tap",
      "+test=bist_faults +stuck_macros=g_lane[0].u_lane.u_mem.u_tag,g_lane[2].u_lane.u_mem.g_cache[1],g_lane[3].u_lane.u_mem.u_ctx,g_lane[5].u_lane.u_mem.g_score[0],g_lane[6].u_lane.u_mem.g_side[1].g_token[3]",
      "+test=resets",
      "+test=reset_transfers",
      "+test=hazards",
      "+test=spill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "wfst_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wfst_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}
