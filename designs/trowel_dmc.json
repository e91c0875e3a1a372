{
  "top": "trowel_dmc",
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
    "rtl/channel/wr_buf.v",
    "rtl/top/axi_beat_step.v",
    "rtl/top/axi_decode.v",
    "rtl/top/axi_port.v",
    "rtl/top/axi_read.v",
    "rtl/top/axi_split.v",
    "rtl/top/axi_write.v",
    "rtl/top/cdc_count.v",
    "rtl/top/cdc_fifo.v",
    "rtl/top/req_dispatch.v",
    "rtl/top/rob.v",
    "rtl/top/top_counter.v",
    "rtl/top/top_regs.v",
    "rtl/top/trowel_dmc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ctl_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trowel_dmc_tb",
    "files": [
      "tb/common/dmc_ref_pkg.sv",
      "tb/common/ddr2_dfi_model.sv",
      "tb/top/dmc_axi_master.sv",
      "tb/top/dmc_ring_master.sv",
      "tb/top/trowel_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ctl_reset",
      "+test=fab_reset",
      "+test=ring_reset",
      "+test=short_reset",
      "+test=decerr",
      "+test=span",
      "+test=bursts",
      "+test=crit",
      "+test=ring",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/common/dmc_ref_pkg.sv",
  "macros": [
    "dmc_channel",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/trowel_dmc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_read_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
