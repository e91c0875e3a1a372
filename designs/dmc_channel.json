{
  "top": "dmc_channel",
  "files": [
    "rtl/dmc_sync2.v",
    "rtl/dmc_reset_sync.v",
    "rtl/dmc_reset_link.v",
    "rtl/dmc_clock_gate.v",
    "rtl/dmc_clock_mux.v",
    "rtl/dmc_sram_256x32.v",
    "rtl/dmc_sram_256x16.v",
    "rtl/ring_node.v",
    "rtl/channel/bank_ctrl.v",
    "rtl/channel/ch_ingress.v",
    "rtl/channel/ch_regs.v",
    "rtl/channel/cmd_queue.v",
    "rtl/channel/dfi_ctrl.v",
    "rtl/channel/dmc_channel.v",
    "rtl/channel/rd_return.v",
    "rtl/channel/rd_return_port.v",
    "rtl/channel/sched.v",
    "rtl/channel/secded_decode.v",
    "rtl/channel/secded_encode.v",
    "rtl/channel/wr_buf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ctl_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmc_channel_tb",
    "files": [
      "tb/common/dmc_ref_pkg.sv",
      "tb/common/ddr2_dfi_model.sv",
      "tb/channel/dmc_channel_tb.sv"
    ],
    "inc": [
      "tb/channel"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crit",
      "+test=b2b",
      "+test=dr01",
      "+test=dr07",
      "+test=owed",
      "+test=ecc",
      "+test=regs",
      "+test=random",
      "+test=refresh"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/common/dmc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dmc_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
