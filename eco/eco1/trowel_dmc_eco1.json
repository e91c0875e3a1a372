{
  "top": "trowel_dmc",
  "files": [
    "build/eco1/src/rtl/dmc_sync2.v",
    "build/eco1/src/rtl/dmc_reset_sync.v",
    "build/eco1/src/rtl/dmc_clock_gate.v",
    "build/eco1/src/rtl/dmc_clock_mux.v",
    "build/eco1/src/rtl/dmc_sram_256x32.v",
    "build/eco1/src/rtl/dmc_sram_256x16.v",
    "build/eco1/src/rtl/ring_node.v",
    "build/eco1/src/rtl/channel/bank_ctrl.v",
    "build/eco1/src/rtl/channel/ch_ingress.v",
    "build/eco1/src/rtl/channel/ch_regs.v",
    "build/eco1/src/rtl/channel/cmd_queue.v",
    "build/eco1/src/rtl/channel/dfi_ctrl.v",
    "build/eco1/src/rtl/channel/dmc_channel.v",
    "build/eco1/src/rtl/channel/rd_return.v",
    "build/eco1/src/rtl/channel/rd_return_port.v",
    "build/eco1/src/rtl/channel/sched.v",
    "build/eco1/src/rtl/channel/secded_decode.v",
    "build/eco1/src/rtl/channel/secded_encode.v",
    "build/eco1/src/rtl/channel/wr_buf.v",
    "build/eco1/src/rtl/top/axi_beat_step.v",
    "build/eco1/src/rtl/top/axi_decode.v",
    "build/eco1/src/rtl/top/axi_port.v",
    "build/eco1/src/rtl/top/axi_read.v",
    "build/eco1/src/rtl/top/axi_split.v",
    "build/eco1/src/rtl/top/axi_write.v",
    "build/eco1/src/rtl/top/cdc_count.v",
    "build/eco1/src/rtl/top/cdc_fifo.v",
    "build/eco1/src/rtl/top/req_dispatch.v",
    "build/eco1/src/rtl/top/rob.v",
    "build/eco1/src/rtl/top/top_counter.v",
    "build/eco1/src/rtl/top/top_regs.v",
    "build/eco1/src/rtl/top/trowel_dmc.v"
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
      "build/eco1/src/tb/common/dmc_ref_pkg.sv",
      "build/eco1/src/tb/common/ddr2_dfi_model.sv",
      "build/eco1/src/tb/top/dmc_axi_master.sv",
      "build/eco1/src/tb/top/dmc_ring_master.sv",
      "build/eco1/src/tb/top/trowel_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ctl_reset",
      "+test=fab_reset",
      "+test=ring_reset",
      "+test=decerr",
      "+test=span",
      "+test=bursts",
      "+test=crit",
      "+test=ring",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/tb/common/dmc_ref_pkg.sv",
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
