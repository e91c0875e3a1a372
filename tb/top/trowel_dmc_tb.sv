// Self-checking testbench of trowel_dmc
`timescale 1ns/1ps

`define AXI_PORTS(n) \
    .axi``n``_awid(awid[n]), .axi``n``_awaddr(awaddr[n]), .axi``n``_awlen(awlen[n]), \
    .axi``n``_awsize(awsize[n]), .axi``n``_awburst(awburst[n]), .axi``n``_awqos(awqos[n]), \
    .axi``n``_awvalid(awvalid[n]), .axi``n``_awready(awready[n]), \
    .axi``n``_wdata(wdata[n]), .axi``n``_wstrb(wstrb[n]), .axi``n``_wlast(wlast[n]), \
    .axi``n``_wvalid(wvalid[n]), .axi``n``_wready(wready[n]), \
    .axi``n``_bid(bid[n]), .axi``n``_bresp(bresp[n]), .axi``n``_bvalid(bvalid[n]), .axi``n``_bready(bready[n]), \
    .axi``n``_arid(arid[n]), .axi``n``_araddr(araddr[n]), .axi``n``_arlen(arlen[n]), \
    .axi``n``_arsize(arsize[n]), .axi``n``_arburst(arburst[n]), .axi``n``_arqos(arqos[n]), \
    .axi``n``_arvalid(arvalid[n]), .axi``n``_arready(arready[n]), \
    .axi``n``_rid(rid[n]), .axi``n``_rdata(rdata[n]), .axi``n``_rresp(rresp[n]), \
    .axi``n``_rlast(rlast[n]), .axi``n``_rvalid(rvalid[n]), .axi``n``_rready(rready[n])

`define MASTER_PORTS(n) \
    .awid(awid[n]), .awaddr(awaddr[n]), .awlen(awlen[n]), .awsize(awsize[n]), .awburst(awburst[n]), \
    .awqos(awqos[n]), .awvalid(awvalid[n]), .awready(awready[n]), \
    .wdata(wdata[n]), .wstrb(wstrb[n]), .wlast(wlast[n]), .wvalid(wvalid[n]), .wready(wready[n]), \
    .bid(bid[n]), .bresp(bresp[n]), .bvalid(bvalid[n]), .bready(bready[n]), \
    .arid(arid[n]), .araddr(araddr[n]), .arlen(arlen[n]), .arsize(arsize[n]), .arburst(arburst[n]), \
    .arqos(arqos[n]), .arvalid(arvalid[n]), .arready(arready[n]), \
    .rid(rid[n]), .rdata(rdata[n]), .rresp(rresp[n]), .rlast(rlast[n]), .rvalid(rvalid[n]), .rready(rready[n])

`define DFI_PORTS(n) \
    .dfi``n``_address_p0(dfi_address_p0[n]), .dfi``n``_address_p1(dfi_address_p1[n]), \
    .dfi``n``_bank_p0(dfi_bank_p0[n]), .dfi``n``_bank_p1(dfi_bank_p1[n]), \
    .dfi``n``_ras_n_p0(dfi_ras_n_p0[n]), .dfi``n``_ras_n_p1(dfi_ras_n_p1[n]), \
    .dfi``n``_cas_n_p0(dfi_cas_n_p0[n]), .dfi``n``_cas_n_p1(dfi_cas_n_p1[n]), \
    .dfi``n``_we_n_p0(dfi_we_n_p0[n]), .dfi``n``_we_n_p1(dfi_we_n_p1[n]), \
    .dfi``n``_cs_n_p0(dfi_cs_n_p0[n]), .dfi``n``_cs_n_p1(dfi_cs_n_p1[n]), \
    .dfi``n``_cke_p0(dfi_cke_p0[n]), .dfi``n``_cke_p1(dfi_cke_p1[n]), \
    .dfi``n``_odt_p0(dfi_odt_p0[n]), .dfi``n``_odt_p1(dfi_odt_p1[n]), \
    .dfi``n``_wrdata_en_p0(dfi_wrdata_en_p0[n]), .dfi``n``_wrdata_en_p1(dfi_wrdata_en_p1[n]), \
    .dfi``n``_wrdata_p0(dfi_wrdata_p0[n]), .dfi``n``_wrdata_p1(dfi_wrdata_p1[n]), \
    .dfi``n``_wrdata_mask_p0(dfi_wrdata_mask_p0[n]), .dfi``n``_wrdata_mask_p1(dfi_wrdata_mask_p1[n]), \
    .dfi``n``_rddata_en_p0(dfi_rddata_en_p0[n]), .dfi``n``_rddata_en_p1(dfi_rddata_en_p1[n]), \
    .dfi``n``_rddata_w0(dfi_rddata_w0[n]), .dfi``n``_rddata_w1(dfi_rddata_w1[n]), \
    .dfi``n``_rddata_valid_w0(dfi_rddata_valid_w0[n]), .dfi``n``_rddata_valid_w1(dfi_rddata_valid_w1[n]), \
    .dfi``n``_init_start(dfi_init_start[n]), .dfi``n``_init_complete(dfi_init_complete[n])

module trowel_dmc_tb;
  import dmc_ref_pkg::*;

  // Contents of a burst that no write has reached, as the DDR2 model fills it
  class dram_fill extends dmc_initial_content;
    virtual function bit known(logic [31:0] addr, output logic [7:0] value);
      int key = (addr_bank(addr) << 20) | (addr_row(addr) << 7) | addr_column_burst(addr);
      int lane = int'(addr[3:0]);
      logic [31:0] word = {8'hD0 | 8'(lane / 4), 24'(key)} ^ 32'h5A00_0000;
      value = word[8 * (lane % 4) +: 8];
      return 1;
    endfunction
  endclass

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_QOS_THRESHOLD0 = 8'h04;
  localparam logic [7:0] REG_QOS_THRESHOLD1 = 8'h05;
  localparam logic [7:0] REG_DECERR_COUNT0 = 8'h10;
  localparam logic [7:0] REG_DECERR_COUNT1 = 8'h11;
  localparam logic [7:0] REG_SLVERR_COUNT0 = 8'h12;
  localparam logic [7:0] REG_SLVERR_COUNT1 = 8'h13;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_T_RCD = 8'h0A;
  localparam logic [7:0] REG_DRAIN_HIGH = 8'h18;
  localparam logic [7:0] REG_DRAIN_LOW = 8'h19;
  localparam logic [7:0] REG_WRITE_AGE_LIMIT = 8'h1A;
  localparam logic [7:0] REG_ECC_INJECT = 8'h1C;
  localparam logic [7:0] REG_READ_BURSTS = 8'h20;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h23;
  localparam logic [7:0] REG_ECC_UNCORRECTED = 8'h24;
  localparam logic [31:0] TOP_ID = 32'h544D_4430;
  localparam logic [31:0] CHANNEL_ID = 32'h4443_4831;

  // Worst critical read round trip, AR handshake to the last R handshake.
  // DRAM part: a refresh falls due just ahead of the read, so write to PRE
  // (13), tRPA (6), tRFC (36), tRCD (5), RL (5), PHY latency (8) and the
  // burst (4) give 77 DRAM clocks, 275 ns. The channel adds 6 ctl_clk
  // cycles (43 ns). The port, split, dispatch, both crossings and the
  // reorder buffer are not fixed by the interface; 20 ctl_clk and 12
  // fab_clk cycles (263 ns) are allowed for them. A read served behind the
  // 64 bursts that the other port can queue on one channel would take at
  // least 128 ctl_clk cycles (914 ns), well above the bound.
  localparam longint CRITICAL_BOUND_PS = 600000;

  // Clocks
  real ctl_period_ns = 7.1428;
  logic ctl_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", ctl_period_ns));
    #1.1;
    forever #(ctl_period_ns / 2.0) ctl_clk = ~ctl_clk;
  end

  initial begin
    #2.3;
    forever #5.0 fab_clk = ~fab_clk;
  end

  initial begin
    #3.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // Resets fall at 0.5 ns, so that asynchronous resets see an edge. A
  // netlist's reset synchronizers may start at 0 and then give the flops
  // behind them no edge, so scan_mode is held until 0.9 ns and the pins
  // clear every flop directly, before the first clock edge.
  logic ctl_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  localparam longint CHECKS_FROM_PS = 50000;

  initial begin
    #0.5;
    ctl_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.4;
    scan_mode = 1'b0;
  end

  // AXI
  logic [5:0] awid [2];
  logic [31:0] awaddr [2];
  logic [7:0] awlen [2];
  logic [2:0] awsize [2];
  logic [1:0] awburst [2];
  logic [3:0] awqos [2];
  logic awvalid [2];
  logic awready [2];
  logic [127:0] wdata [2];
  logic [15:0] wstrb [2];
  logic wlast [2];
  logic wvalid [2];
  logic wready [2];
  logic [5:0] bid [2];
  logic [1:0] bresp [2];
  logic bvalid [2];
  logic bready [2];
  logic [5:0] arid [2];
  logic [31:0] araddr [2];
  logic [7:0] arlen [2];
  logic [2:0] arsize [2];
  logic [1:0] arburst [2];
  logic [3:0] arqos [2];
  logic arvalid [2];
  logic arready [2];
  logic [5:0] rid [2];
  logic [127:0] rdata [2];
  logic [1:0] rresp [2];
  logic rlast [2];
  logic rvalid [2];
  logic rready [2];

  // DFI
  logic [13:0] dfi_address_p0 [4];
  logic [13:0] dfi_address_p1 [4];
  logic [2:0] dfi_bank_p0 [4];
  logic [2:0] dfi_bank_p1 [4];
  logic dfi_ras_n_p0 [4];
  logic dfi_ras_n_p1 [4];
  logic dfi_cas_n_p0 [4];
  logic dfi_cas_n_p1 [4];
  logic dfi_we_n_p0 [4];
  logic dfi_we_n_p1 [4];
  logic dfi_cs_n_p0 [4];
  logic dfi_cs_n_p1 [4];
  logic dfi_cke_p0 [4];
  logic dfi_cke_p1 [4];
  logic dfi_odt_p0 [4];
  logic dfi_odt_p1 [4];
  logic dfi_wrdata_en_p0 [4];
  logic dfi_wrdata_en_p1 [4];
  logic [31:0] dfi_wrdata_p0 [4];
  logic [31:0] dfi_wrdata_p1 [4];
  logic [3:0] dfi_wrdata_mask_p0 [4];
  logic [3:0] dfi_wrdata_mask_p1 [4];
  logic dfi_rddata_en_p0 [4];
  logic dfi_rddata_en_p1 [4];
  logic [31:0] dfi_rddata_w0 [4];
  logic [31:0] dfi_rddata_w1 [4];
  logic dfi_rddata_valid_w0 [4];
  logic dfi_rddata_valid_w1 [4];
  logic dfi_init_start [4];
  logic dfi_init_complete [4];

  // Ring and scan
  logic ring_master_clk;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [31:0] scan_out;

  trowel_dmc dut (
    .ctl_clk    (ctl_clk),
    .fab_clk    (fab_clk),
    .ring_clk   (ring_clk),
    .scan_clk   (scan_clk),
    .ctl_rst_n  (ctl_rst_n),
    .fab_rst_n  (fab_rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (1'b0),
    .scan_in    (32'h0),
    .scan_out   (scan_out),
    `AXI_PORTS(0),
    `AXI_PORTS(1),
    `DFI_PORTS(0),
    `DFI_PORTS(1),
    `DFI_PORTS(2),
    `DFI_PORTS(3),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // DDR2 devices and PHYs
  for (genvar c = 0; c < 4; c++) begin : gen_dram
    ddr2_dfi_model u_dram (
      .ctl_clk             (ctl_clk),
      .channel_index       (2'(c)),
      .dfi_address_p0      (dfi_address_p0[c]),
      .dfi_address_p1      (dfi_address_p1[c]),
      .dfi_bank_p0         (dfi_bank_p0[c]),
      .dfi_bank_p1         (dfi_bank_p1[c]),
      .dfi_ras_n_p0        (dfi_ras_n_p0[c]),
      .dfi_ras_n_p1        (dfi_ras_n_p1[c]),
      .dfi_cas_n_p0        (dfi_cas_n_p0[c]),
      .dfi_cas_n_p1        (dfi_cas_n_p1[c]),
      .dfi_we_n_p0         (dfi_we_n_p0[c]),
      .dfi_we_n_p1         (dfi_we_n_p1[c]),
      .dfi_cs_n_p0         (dfi_cs_n_p0[c]),
      .dfi_cs_n_p1         (dfi_cs_n_p1[c]),
      .dfi_cke_p0          (dfi_cke_p0[c]),
      .dfi_cke_p1          (dfi_cke_p1[c]),
      .dfi_odt_p0          (dfi_odt_p0[c]),
      .dfi_odt_p1          (dfi_odt_p1[c]),
      .dfi_wrdata_en_p0    (dfi_wrdata_en_p0[c]),
      .dfi_wrdata_en_p1    (dfi_wrdata_en_p1[c]),
      .dfi_wrdata_p0       (dfi_wrdata_p0[c]),
      .dfi_wrdata_p1       (dfi_wrdata_p1[c]),
      .dfi_wrdata_mask_p0  (dfi_wrdata_mask_p0[c]),
      .dfi_wrdata_mask_p1  (dfi_wrdata_mask_p1[c]),
      .dfi_rddata_en_p0    (dfi_rddata_en_p0[c]),
      .dfi_rddata_en_p1    (dfi_rddata_en_p1[c]),
      .dfi_init_start      (dfi_init_start[c]),
      .dfi_rddata_w0       (dfi_rddata_w0[c]),
      .dfi_rddata_w1       (dfi_rddata_w1[c]),
      .dfi_rddata_valid_w0 (dfi_rddata_valid_w0[c]),
      .dfi_rddata_valid_w1 (dfi_rddata_valid_w1[c]),
      .dfi_init_complete   (dfi_init_complete[c])
    );

    // WRITE commands as the model takes them
    int commands_seen = 0;

    always @(negedge ctl_clk) begin
      while (commands_seen < u_dram.history_size()) begin
        if (u_dram.history_kind(commands_seen) == 2)
          dfi_write_seen(c, u_dram.history_bank(commands_seen), u_dram.history_row(commands_seen),
                         u_dram.history_column(commands_seen));
        commands_seen++;
      end
    end
  end

  // Masters
  dmc_axi_master #(.PORT(0)) u_master0 (.clk(fab_clk), .rst_n(fab_rst_n), `MASTER_PORTS(0));
  dmc_axi_master #(.PORT(1)) u_master1 (.clk(fab_clk), .rst_n(fab_rst_n), `MASTER_PORTS(1));

  // In scan mode every clock root of the design carries scan_clk, and so does the master
  assign ring_master_clk = scan_mode ? scan_clk : ring_clk;

  dmc_ring_master u_ring (
    .clk       (ring_master_clk),
    .rst_n     (ring_rst_n),
    .out_valid (ring_in_valid),
    .out_data  (ring_in_data),
    .in_valid  (ring_out_valid),
    .in_data   (ring_out_data)
  );

  dmc_ref_model model;
  dram_fill fill;
  string test_name;
  int seed;
  longint deadline_ns = 600000;
  bit finished = 0;

  function automatic longint now();
    return longint'($realtime * 1000.0);
  endfunction

  // Finish
  function automatic int dram_errors();
    return gen_dram[0].u_dram.errors() + gen_dram[1].u_dram.errors() +
           gen_dram[2].u_dram.errors() + gen_dram[3].u_dram.errors();
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (dram_errors() != 0) model.fail($sformatf("%0d DDR2 model violations", dram_errors()));
    $display("run %s: %0d reads and %0d writes on port 0, %0d and %0d on port 1, %0d bytes compared, %0d unconstrained",
             test_name, model.reads_done[0], model.writes_done[0], model.reads_done[1], model.writes_done[1],
             model.bytes_checked, model.bytes_unchecked);
    if (model.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", model.error_count);
    $finish;
  endtask

  // Watchdog
  always @(posedge ring_clk) begin
    longint last;
    if (!finished && model != null) begin
      last = u_master0.last_progress;
      if (u_master1.last_progress > last) last = u_master1.last_progress;
      if (u_ring.last_progress > last) last = u_ring.last_progress;
      if ($realtime > real'(deadline_ns)) begin
        model.fail($sformatf("watchdog: run %s passed its deadline of %0d ns", test_name, deadline_ns));
        report_outstanding();
        finish_run();
      end else if (busy() && now() - last > 64'd300_000_000) begin
        model.fail("watchdog: no AXI or ring progress for 300 us with requests outstanding");
        report_outstanding();
        finish_run();
      end
      if (model.error_count >= model.max_errors) finish_run();
    end
  end

  // Ready and valid levels while the logic behind a port is in reset
  always @(posedge fab_clk) begin
    if (model != null && !finished && now() > CHECKS_FROM_PS) begin
      for (int p = 0; p < 2; p++) begin
        if (fab_rst_n !== 1'b1) begin
          if (arready[p] !== 1'b0 || awready[p] !== 1'b0 || wready[p] !== 1'b0 || rvalid[p] !== 1'b0 || bvalid[p] !== 1'b0)
            model.fail($sformatf("port %0d: ready or valid high while fab_rst_n is asserted", p));
        end else if (model.ctl_in_reset && now() > model.ctl_reset_time + model.reset_grace) begin
          if (arready[p] === 1'b1 || awready[p] === 1'b1)
            model.fail($sformatf("port %0d: arready or awready high while ctl_rst_n is asserted", p));
          if (wready[p] === 1'b1 && model.owed_reset_beats(p) == 0)
            model.fail($sformatf("port %0d: wready high during a ctl_clk reset with no W beat owed", p));
        end else if (now() > model.ctl_reset_time + model.reset_grace && !model.record_clear(p)) begin
          if (arready[p] === 1'b1 || awready[p] === 1'b1)
            model.fail($sformatf("port %0d: arready or awready high before the reset record is clear (%s)", p, model.record_text(p)));
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (model != null && !finished && now() > CHECKS_FROM_PS && ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0)
      model.fail("ring: ring_out_valid high while ring_rst_n is asserted");
  end

  // Stimulus helpers
  function automatic dmc_axi_txn make_read(int port, logic [5:0] id, logic [31:0] addr, int len,
                                           int size = 4, logic [1:0] burst = BURST_INCR, logic [3:0] qos = 4'd0);
    dmc_axi_txn txn = new(port, 1'b0, id, addr, 8'(len), 3'(size), burst, qos);
    return txn;
  endfunction

  function automatic dmc_axi_txn make_write(int port, logic [5:0] id, logic [31:0] addr, int len,
                                            int size = 4, logic [1:0] burst = BURST_INCR, logic [3:0] qos = 4'd0,
                                            int strobe_percent = 100);
    dmc_axi_txn txn = new(port, 1'b1, id, addr, 8'(len), 3'(size), burst, qos);
    txn.fill_random(strobe_percent);
    return txn;
  endfunction

  function automatic void issue(dmc_axi_txn txn);
    if (txn.port == 0) begin
      if (txn.write) u_master0.write(txn);
      else u_master0.read(txn);
    end else begin
      if (txn.write) u_master1.write(txn);
      else u_master1.read(txn);
    end
  endfunction

  function automatic longint r_beats(int port);
    return (port == 0) ? u_master0.r_beats : u_master1.r_beats;
  endfunction

  function automatic longint w_beats(int port);
    return (port == 0) ? u_master0.w_beats : u_master1.w_beats;
  endfunction

  function automatic int queued(int port);
    return ((port == 0) ? u_master0.pending() : u_master1.pending()) + model.outstanding(port);
  endfunction

  function automatic bit busy();
    return queued(0) + queued(1) > 0 || u_ring.busy;
  endfunction

  function automatic void set_delays(int port, int ready_percent, int gap_max);
    if (port == 0) begin
      u_master0.r_ready_percent = ready_percent;
      u_master0.b_ready_percent = ready_percent;
      u_master0.w_gap_max = gap_max;
    end else begin
      u_master1.r_ready_percent = ready_percent;
      u_master1.b_ready_percent = ready_percent;
      u_master1.w_gap_max = gap_max;
    end
  endfunction

  // Oldest request still open on each port, for the failure message
  function automatic void report_outstanding();
    for (int p = 0; p < 2; p++) begin
      if (model.reads[p].size() > 0)
        $display("  oldest open read: %s, %0d beats returned", model.reads[p][0].describe(), model.reads[p][0].beats_done);
      if (model.writes[p].size() > 0)
        $display("  oldest open write: %s, %0d W beats taken", model.writes[p][0].describe(), model.writes[p][0].w_taken);
      if (model.w_order[p].size() > 0)
        $display("  oldest write owing data: %s, accepted %b, %0d W beats taken", model.w_order[p][0].describe(),
                 model.w_order[p][0].accepted, model.w_order[p][0].w_taken);
    end
  endfunction

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_idle(int port_mask = 3, longint limit_us = 400);
    longint start = now();
    while (((port_mask & 1) && queued(0) > 0) || ((port_mask & 2) && queued(1) > 0)) begin
      @(posedge fab_clk);
      if (now() - start > limit_us * 1000000) begin
        model.fail($sformatf("requests still outstanding after %0d us (port 0: %0d, port 1: %0d)",
                             limit_us, queued(0), queued(1)));
        report_outstanding();
        finish_run();
      end
    end
  endtask

  task automatic wait_read(dmc_axi_txn txn, longint limit_us = 400);
    longint start = now();
    while (txn.done_time == NEVER && !txn.abandoned) begin
      @(posedge fab_clk);
      if (now() - start > limit_us * 1000000) begin
        model.fail({"no answer to ", txn.describe()});
        finish_run();
      end
    end
  endtask

  // Accesses of each node since its register domain's reset
  int node_accesses [5] = '{0, 0, 0, 0, 0};

  always @(negedge fab_rst_n) node_accesses[0] = 0;
  always @(negedge ctl_rst_n) for (int hop = 1; hop <= 4; hop++) node_accesses[hop] = 0;
  always @(negedge ring_rst_n) node_accesses = '{0, 0, 0, 0, 0};

  // Ring access helpers
  task automatic ring_read(int hop, logic [7:0] address, output logic [31:0] value, input bit expect_error = 0);
    logic [7:0] status;
    bit ok;
    u_ring.access(1'b0, hop, address, 32'h0, value, status, ok);
    if (ok && status[6] === 1'b1 && hop <= 4) node_accesses[hop]++;
    if (!ok) model.fail($sformatf("ring: read of hop %0d address 0x%02h lost", hop, address));
    else if (status[6] !== 1'b1) model.fail($sformatf("ring: read of hop %0d address 0x%02h came back not done", hop, address));
    else if (status[5] !== expect_error) model.fail($sformatf("ring: read of hop %0d address 0x%02h error bit %b", hop, address, status[5]));
  endtask

  task automatic ring_write(int hop, logic [7:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] unused;
    logic [7:0] status;
    bit ok;
    u_ring.access(1'b1, hop, address, value, unused, status, ok);
    if (ok && status[6] === 1'b1 && hop <= 4) node_accesses[hop]++;
    if (!ok) model.fail($sformatf("ring: write of hop %0d address 0x%02h lost", hop, address));
    else if (status[6] !== 1'b1) model.fail($sformatf("ring: write of hop %0d address 0x%02h came back not done", hop, address));
    else if (status[5] !== expect_error) model.fail($sformatf("ring: write of hop %0d address 0x%02h error bit %b", hop, address, status[5]));
    if (ok && unused !== value)
      model.fail($sformatf("ring: write of 0x%08h to hop %0d address 0x%02h came back with data 0x%08h", value, hop, address, unused));
    if (ok && hop == 0 && !expect_error && address == REG_QOS_THRESHOLD0) model.set_threshold(0, value[3:0]);
    if (ok && hop == 0 && !expect_error && address == REG_QOS_THRESHOLD1) model.set_threshold(1, value[3:0]);
  endtask

  task automatic ring_expect(int hop, logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ring_read(hop, address, value);
    if ((value & mask) !== (expected & mask))
      model.fail($sformatf("ring: hop %0d address 0x%02h reads 0x%08h, expected 0x%08h", hop, address, value & mask, expected & mask));
  endtask

  task automatic wait_initialized();
    longint start = now();
    while (!(gen_dram[0].u_dram.initialized() && gen_dram[1].u_dram.initialized() &&
             gen_dram[2].u_dram.initialized() && gen_dram[3].u_dram.initialized())) begin
      @(posedge ctl_clk);
      if (now() - start > 64'd400_000_000) begin
        model.fail("DDR2 initialization did not finish within 400 us");
        finish_run();
      end
    end
  endtask

  // Release the resets off the clock edges
  task automatic release_resets();
    #97.3;
    ctl_rst_n = 1'b1;
    #3.1;
    fab_rst_n = 1'b1;
    #5.9;
    ring_rst_n = 1'b1;
  endtask

  // Whole regions in 4 KB bursts
  task automatic fill_region(int port, logic [31:0] base, int bytes);
    for (int offset = 0; offset < bytes; offset += 4096) begin
      int len = ((bytes - offset) >= 4096) ? 255 : ((bytes - offset) / 16 - 1);
      issue(make_write(port, 6'(offset >> 12), base + 32'(offset), len));
    end
  endtask

  task automatic read_region(int port, logic [31:0] base, int bytes, logic [5:0] id = 6'h3F);
    for (int offset = 0; offset < bytes; offset += 4096) begin
      int len = ((bytes - offset) >= 4096) ? 255 : ((bytes - offset) / 16 - 1);
      issue(make_read(port, id, base + 32'(offset), len));
    end
  endtask

  // Sustained 4 KB streams on both ports
  localparam logic [31:0] STREAM_BASE0 = 32'h0010_0000;
  localparam logic [31:0] STREAM_BASE1 = 32'h0010_8000;
  localparam int STREAM_BLOCKS = 8;

  task automatic measure(bit writes, output longint mbps [2]);
    longint start_beats [2];
    longint stop_beats [2];
    longint start_time;
    longint stop_time;
    while (((writes ? w_beats(0) : r_beats(0)) < 256) || ((writes ? w_beats(1) : r_beats(1)) < 256)) @(posedge fab_clk);
    start_time = now();
    for (int p = 0; p < 2; p++) start_beats[p] = writes ? w_beats(p) : r_beats(p);
    while (((writes ? w_beats(0) : r_beats(0)) < 256 * (STREAM_BLOCKS - 1)) &&
           ((writes ? w_beats(1) : r_beats(1)) < 256 * (STREAM_BLOCKS - 1))) @(posedge fab_clk);
    stop_time = now();
    for (int p = 0; p < 2; p++) begin
      stop_beats[p] = writes ? w_beats(p) : r_beats(p);
      mbps[p] = (stop_beats[p] - start_beats[p]) * 16 * 1000000 / (stop_time - start_time);
    end
    $display("%s window %0d ns: port 0 %0d beats (%0d MB/s), port 1 %0d beats (%0d MB/s)",
             writes ? "write" : "read", (stop_time - start_time) / 1000,
             stop_beats[0] - start_beats[0], mbps[0], stop_beats[1] - start_beats[1], mbps[1]);
  endtask

  task automatic run_workload();
    longint read_mbps [2];
    longint write_mbps [2];
    longint lower;
    deadline_ns = 450000;

    // Reads
    for (int i = 0; i < STREAM_BLOCKS; i++) begin
      issue(make_read(0, 6'(i), STREAM_BASE0 + 32'(i * 4096), 255));
      issue(make_read(1, 6'(i + 8), STREAM_BASE1 + 32'(i * 4096), 255));
    end
    measure(0, read_mbps);
    wait_idle();
    lower = (read_mbps[0] < read_mbps[1]) ? read_mbps[0] : read_mbps[1];
    $display("FIGURE port_read_mbps %0d", lower);
    if (lower < 1568) model.fail($sformatf("read throughput %0d MB/s is below 1568 MB/s", lower));

    // Writes
    for (int i = 0; i < STREAM_BLOCKS; i++) begin
      issue(make_write(0, 6'(i), STREAM_BASE0 + 32'(i * 4096), 255));
      issue(make_write(1, 6'(i + 8), STREAM_BASE1 + 32'(i * 4096), 255));
    end
    measure(1, write_mbps);
    wait_idle();
    lower = (write_mbps[0] < write_mbps[1]) ? write_mbps[0] : write_mbps[1];
    $display("FIGURE port_write_mbps %0d", lower);
    if (lower < 1568) model.fail($sformatf("write throughput %0d MB/s is below 1568 MB/s", lower));

    // Read back
    issue(make_read(0, 6'h20, STREAM_BASE0, 255));
    issue(make_read(1, 6'h21, STREAM_BASE1 + 32'((STREAM_BLOCKS - 1) * 4096), 255));
    wait_idle();
  endtask

  // Out-of-range requests mixed with good ones under one ID
  localparam int DECERR_FLOOD = 32768;

  task automatic run_decerr();
    logic [31:0] bad [6] = '{32'h2000_0040, 32'h4000_0000, 32'h8000_1000, 32'hE000_0F00, 32'h6000_0080, 32'hA010_0000};
    int bad_count [2] = '{0, 0};
    deadline_ns = 700000;

    // DECERR_COUNT1 passes bit 15, mostly while the channels initialize
    set_delays(1, 100, 0);
    for (int i = 0; i < DECERR_FLOOD; i += 2) begin
      logic [31:0] addr = 32'hE000_0000 + 32'((i % 256) * 16);
      while (u_master1.pending() > 4) @(posedge fab_clk);
      issue(make_read(1, 6'h2B, addr, 0));
      issue(make_write(1, 6'h2B, addr + 32'h10, 0));
    end
    bad_count[1] = DECERR_FLOOD;
    wait_idle(2, 700);
    $display("decerr: %0d DECERR requests on port 1 answered by %0d ns", DECERR_FLOOD, now() / 1000);

    for (int p = 0; p < 2; p++) begin
      logic [5:0] id = (p == 0) ? 6'h15 : 6'h2A;
      logic [31:0] base = 32'h0000_0040 + 32'(p * 32'h0000_4000);
      set_delays(p, 70, 2);
      issue(make_write(p, id, base, 3));
      issue(make_write(p, id, bad[0] + 32'(p * 32'h0000_4000), 3));
      issue(make_read(p, id, base, 3));
      issue(make_read(p, id, bad[1], 7));
      issue(make_read(p, id, base, 0));
      issue(make_read(p, id, bad[2], 0));
      issue(make_read(p, id, bad[3], 15));
      issue(make_write(p, id, bad[4], 1));
      issue(make_write(p, id, base + 32'h100, 7));
      issue(make_read(p, id, base + 32'h100, 7));
      bad_count[p] += 5;
    end
    wait_idle();

    // The aliased address of the first bad write keeps its data
    issue(make_read(0, 6'h15, 32'h0000_0040, 3));
    issue(make_read(1, 6'h2A, 32'h0000_4040, 3));
    wait_idle();

    // Random mix, one ID per port
    for (int i = 0; i < 48; i++) begin
      for (int p = 0; p < 2; p++) begin
        logic [5:0] id = (p == 0) ? 6'h15 : 6'h2A;
        bit is_bad = ($urandom_range(99) < 35);
        logic [31:0] addr = 32'(p * 32'h0000_4000) + 32'($urandom_range(63) * 64);
        int len = $urandom_range(3);
        if (is_bad) begin
          addr = bad[$urandom_range(5)] | 32'($urandom_range(255) * 16);
          addr[11:0] = 12'($urandom_range(200) * 16);
          bad_count[p]++;
        end
        if ($urandom_range(1)) issue(make_write(p, id, addr, len));
        else issue(make_read(p, id, addr, len));
      end
    end
    wait_idle();

    ring_expect(0, REG_DECERR_COUNT0, 32'(bad_count[0]), 32'h0000_FFFF);
    ring_expect(0, REG_DECERR_COUNT1, 32'(bad_count[1]), 32'h0000_FFFF);
    ring_expect(0, REG_SLVERR_COUNT0, 32'h0, 32'h0000_FFFF);
  endtask

  // A write across two channels, so that both acknowledge together in some variant
  task automatic run_span();
    int variant = 0;
    int gaps [8] = '{0, 1, 2, 3, 4, 6, 9, 13};
    deadline_ns = 500000;
    for (int p = 0; p < 2; p++) set_delays(p, 100, 0);
    for (int k = 1; k <= 8; k++) begin
      for (int g = 0; g < 8; g++) begin
        for (int p = 0; p < 2; p++) begin
          dmc_axi_txn txn;
          logic [31:0] block = 32'h0050_0000 + 32'(p * 32'h0000_8000) + 32'(variant * 256);
          if (k == 8) begin
            txn = make_write(p, 6'(variant), block, 15, 4);
            txn.beat_gap = new[16];
            foreach (txn.beat_gap[i]) txn.beat_gap[i] = (i == 8) ? gaps[g] : 0;
          end else begin
            txn = make_write(p, 6'(variant), block + 32'h80 - 32'(16 * k), 15, 3);
            txn.beat_gap = new[16];
            foreach (txn.beat_gap[i]) txn.beat_gap[i] = (i == 2 * k) ? gaps[g] : 0;
          end
          issue(txn);
        end
        variant++;
      end
    end
    wait_idle();
    for (int p = 0; p < 2; p++) read_region(p, 32'h0050_0000 + 32'(p * 32'h0000_8000), variant * 256, 6'(p));
    wait_idle();
    if (model.writes_done[0] != variant || model.writes_done[1] != variant)
      model.fail($sformatf("span: %0d and %0d B responses for %0d writes per port", model.writes_done[0], model.writes_done[1], variant));

    // Whole blocks from both ports to channel 0 alone, faster than its staging drains
    for (int i = 0; i < 10; i++) begin
      for (int p = 0; p < 2; p++) issue(make_write(p, 6'(p), make_addr(0, 4 + p, 13'h0700 + i, 0), 7));
    end
    wait_idle();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 10; i++) issue(make_read(p, 6'(p), make_addr(0, 4 + p, 13'h0700 + i, 0), 7));
    end
    wait_idle();
  endtask

  // Narrow, WRAP, unaligned and boundary bursts
  task automatic burst_pair(int port, logic [31:0] addr, int len, int size, logic [1:0] burst, int strobe_percent = 80);
    dmc_axi_txn txn = make_write(port, 6'($urandom_range(63)), addr, len, size, burst, 4'd0, strobe_percent);
    issue(txn);
    issue(make_read(port, 6'($urandom_range(63)), addr, len, size, burst));
  endtask

  task automatic run_bursts();
    logic [31:0] base = 32'h0030_0000;
    deadline_ns = 500000;
    set_delays(0, 80, 1);
    set_delays(1, 80, 1);

    // Background for the FIXED write
    issue(make_write(0, 6'h01, base + 32'hA00, 3));
    wait_idle();

    // Narrow INCR, unaligned starts
    burst_pair(0, base + 32'h003, 15, 0, BURST_INCR);
    burst_pair(0, base + 32'h101, 31, 1, BURST_INCR);
    burst_pair(0, base + 32'h20E, 63, 2, BURST_INCR);
    burst_pair(0, base + 32'h37C, 20, 3, BURST_INCR);
    burst_pair(0, base + 32'h405, 5, 4, BURST_INCR);

    // WRAP of 2, 4, 8 and 16 beats
    burst_pair(0, base + 32'h5A0, 15, 4, BURST_WRAP);
    burst_pair(0, base + 32'h6D0, 7, 4, BURST_WRAP);
    burst_pair(0, base + 32'h730, 3, 4, BURST_WRAP);
    burst_pair(0, base + 32'h790, 1, 4, BURST_WRAP);
    burst_pair(0, base + 32'h83C, 15, 2, BURST_WRAP);
    burst_pair(0, base + 32'h8F8, 7, 3, BURST_WRAP);
    burst_pair(0, base + 32'h903, 3, 0, BURST_WRAP);
    burst_pair(0, base + 32'h9A6, 7, 1, BURST_WRAP);

    // INCR up to a 4 KB boundary
    burst_pair(0, base + 32'hF00, 15, 4, BURST_INCR);
    burst_pair(0, base + 32'hFF8, 0, 4, BURST_INCR);
    burst_pair(0, base + 32'h0001_0000, 255, 4, BURST_INCR);
    burst_pair(0, base + 32'h0001_1F81, 63, 1, BURST_INCR);

    // FIXED is refused and writes nothing
    issue(make_write(0, 6'h02, base + 32'hA00, 3, 4, BURST_FIXED));
    issue(make_read(0, 6'h03, base + 32'hA00, 3, 2, BURST_FIXED));
    wait_idle();

    // Read back with other shapes
    issue(make_read(0, 6'h04, base, 191));
    issue(make_read(0, 6'h05, base + 32'h5A0, 15, 3, BURST_WRAP));
    issue(make_read(0, 6'h06, base + 32'h800, 63, 2, BURST_INCR));
    issue(make_read(0, 6'h07, base + 32'hA00, 3));
    issue(make_read(0, 6'h08, base + 32'h0001_1F80, 7, 4, BURST_WRAP));

    // Random shapes on port 1
    for (int i = 0; i < 60; i++) begin
      int size = $urandom_range(4);
      logic [1:0] burst = ($urandom_range(2) == 0) ? BURST_WRAP : BURST_INCR;
      int len;
      logic [31:0] addr = 32'h0030_8000 + 32'($urandom_range(4095));
      if (burst == BURST_WRAP) begin
        int lens [4] = '{1, 3, 7, 15};
        len = lens[$urandom_range(3)];
        addr = addr & ~32'((1 << size) - 1);
      end else begin
        len = $urandom_range(40);
        while (!burst_legal(addr, 8'(len), 3'(size), burst)) len = len / 2;
      end
      burst_pair(1, addr, len, size, burst, 60 + $urandom_range(40));
    end
    wait_idle();
    ring_expect(0, REG_SLVERR_COUNT0, 32'd2, 32'h0000_FFFF);
    ring_expect(0, REG_SLVERR_COUNT1, 32'd0, 32'h0000_FFFF);
  endtask

  // Critical reads on port 0 against streams on port 1
  localparam int STREAM_READS = 0;
  localparam int STREAM_MIXED = 1;
  localparam int STREAM_CHANNEL0 = 2;
  bit stream_on = 0;
  int stream_kind = STREAM_READS;

  // Port 1 background: 4 KB reads, 4 KB reads and writes, or 128-byte reads
  // that all land on channel 0, so that its queue fills with ready reads
  task automatic port1_stream();
    int block = 0;
    while (stream_on) begin
      if (stream_kind == STREAM_CHANNEL0) begin
        if (u_master1.pending() < 2 && model.outstanding(1) < 24) begin
          issue(make_read(1, 6'h32, STREAM_BASE1 + 32'((block % 64) * 512), 7));
          block++;
        end
      end else if (u_master1.pending() < 2 && model.outstanding(1) < 4) begin
        if (stream_kind == STREAM_MIXED && block % 2 == 1) issue(make_write(1, 6'h30, STREAM_BASE1 + 32'((block % 8) * 4096), 255));
        else issue(make_read(1, 6'h31, STREAM_BASE1 + 32'((block % 8) * 4096), 255));
        block++;
      end
      @(posedge fab_clk);
    end
  endtask

  task automatic timed_reads(int count, logic [3:0] qos, int row_base, int channel, output longint worst,
                             output longint latencies [$]);
    worst = 0;
    latencies.delete();
    for (int i = 0; i < count; i++) begin
      logic [31:0] addr = make_addr((channel < 0) ? i % 4 : channel, (i / 4) % 8, row_base + i, $urandom_range(127));
      dmc_axi_txn txn = make_read(0, 6'(i), addr, 0, 4, BURST_INCR, qos);
      issue(txn);
      wait_read(txn);
      latencies.push_back(txn.done_time - txn.accept_time);
      if (txn.done_time - txn.accept_time > worst) worst = txn.done_time - txn.accept_time;
      wait_fab($urandom_range(40));
    end
  endtask

  function automatic longint median(longint values [$]);
    values.sort();
    return values[values.size() / 2];
  endfunction

  task automatic run_crit();
    longint worst_read;
    longint worst_mixed;
    longint worst_plain;
    longint samples [$];
    deadline_ns = 500000;
    set_delays(0, 100, 0);
    set_delays(1, 100, 0);

    // Against a 4 KB read stream over all channels
    stream_on = 1;
    stream_kind = STREAM_READS;
    fork
      port1_stream();
    join_none
    while (r_beats(1) < 512) @(posedge fab_clk);
    timed_reads(24, 4'd15, 13'h100, -1, worst_read, samples);
    $display("critical reads against a read stream: worst %0d ns, median %0d ns", worst_read / 1000, median(samples) / 1000);

    // Against reads and writes
    stream_kind = STREAM_MIXED;
    wait_fab(300);
    timed_reads(24, 4'd15, 13'h200, -1, worst_mixed, samples);
    $display("critical reads against reads and writes: worst %0d ns, median %0d ns", worst_mixed / 1000, median(samples) / 1000);
    if (worst_mixed > worst_read) worst_read = worst_mixed;

    // Against a full queue of ready reads on the same channel
    stream_kind = STREAM_CHANNEL0;
    wait_fab(400);
    timed_reads(16, 4'd15, 13'h300, 0, worst_mixed, samples);
    $display("critical reads against a full channel 0 queue: worst %0d ns, median %0d ns", worst_mixed / 1000, median(samples) / 1000);
    if (worst_mixed > worst_read) worst_read = worst_mixed;
    timed_reads(8, 4'd0, 13'h400, 0, worst_plain, samples);
    $display("best-effort reads against a full channel 0 queue: worst %0d ns, median %0d ns", worst_plain / 1000, median(samples) / 1000);
    stream_on = 0;
    wait_idle();

    $display("FIGURE top_crit_read_ns %0d", worst_read / 1000);
    $display("FIGURE top_besteffort_read_ns %0d", worst_plain / 1000);
    if (worst_read > CRITICAL_BOUND_PS)
      model.fail($sformatf("critical read round trip %0d ns exceeds the bound of %0d ns", worst_read / 1000, CRITICAL_BOUND_PS / 1000));
    if (model.critical_count[0] != 64) model.fail($sformatf("%0d of 64 port 0 reads were taken as critical", model.critical_count[0]));
  endtask

  // A single error at every position of a write-buffer row, twenty on each
  // channel (position 4 k + c on channel c): each burst must read back over
  // AXI as written, and each channel count twenty in ECC_CORRECTED and none
  // in ECC_UNCORRECTED
  task automatic ecc_positions();
    dmc_axi_txn written [80];
    int position;
    for (int round = 0; round < 20; round++) begin
      for (int hop = 1; hop <= 4; hop++) ring_write(hop, REG_ECC_INJECT, 32'h80 | (4 * round + hop - 1));
      for (int hop = 1; hop <= 4; hop++) begin
        position = 4 * round + hop - 1;
        written[position] = make_write(round & 1, 6'h08, make_addr(hop - 1, 3, 13'h0900, round), 0);
        issue(written[position]);
      end
      wait_idle();
      for (int hop = 1; hop <= 4; hop++) ring_expect(hop, REG_ECC_INJECT, 32'd0);
    end
    for (int hop = 1; hop <= 4; hop++) begin
      ring_expect(hop, REG_ECC_CORRECTED, 32'd20);
      ring_expect(hop, REG_ECC_UNCORRECTED, 32'd0);
    end
    foreach (written[i]) issue(make_read(i & 1, 6'h09, written[i].addr, 0));
    wait_idle();
    $display("ecc: single errors at positions 0 to 79 of the write-buffer row, 20 on each channel, read back");
  endtask

  // Registers over the ring, and criticality that follows the threshold
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] bursts_before [4];
    logic [31:0] bursts_after;
    logic [7:0] status;
    logic [31:0] unused;
    bit ok;
    longint worst;
    longint best_effort [$];
    longint critical [$];
    logic [7:0] settings [17] = '{8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12,
                                  8'h13, 8'h14, 8'h18, 8'h19, 8'h1A, 8'h1C};
    logic [31:0] reset_values [17] = '{5, 5, 5, 5, 13, 17, 3, 14, 3, 3, 36, 2184, 6, 96, 32, 1024, 0};
    dmc_axi_txn held_write;
    dmc_axi_txn critical_read;
    deadline_ns = 600000;

    // Identity and reset values
    ring_expect(0, REG_ID, TOP_ID);
    for (int hop = 1; hop <= 4; hop++) ring_expect(hop, REG_ID, CHANNEL_ID);
    ring_expect(0, REG_QOS_THRESHOLD0, 32'd8, 32'hF);
    ring_expect(0, REG_QOS_THRESHOLD1, 32'd8, 32'hF);
    ring_expect(0, REG_DECERR_COUNT0, 32'd0, 32'hFFFF);
    ring_expect(0, REG_SLVERR_COUNT1, 32'd0, 32'hFFFF);
    ring_expect(2, REG_T_RCD, 32'd5);
    ring_expect(3, REG_WRITE_AGE_LIMIT, 32'd1024);

    // Unknown addresses and frames that name no node
    ring_read(0, 8'h3F, value, 1'b1);
    ring_read(2, 8'h3F, value, 1'b1);
    u_ring.access(1'b0, 5, REG_ID, 32'h0, unused, status, ok);
    if (!ok || status[6] !== 1'b0 || status[2:0] !== 3'd0) model.fail($sformatf("ring: hop 5 frame came back as 0x%02h", status));
    u_ring.access(1'b0, 7, REG_ID, 32'h0, unused, status, ok);
    if (!ok || status[6] !== 1'b0 || status[2:0] !== 3'd2) model.fail($sformatf("ring: hop 7 frame came back as 0x%02h", status));

    // Thresholds keep bits 3:0 alone
    ring_write(0, REG_QOS_THRESHOLD0, 32'd5);
    ring_write(0, REG_QOS_THRESHOLD1, 32'hC3A5_5A9C);
    ring_expect(0, REG_QOS_THRESHOLD0, 32'd5);
    ring_expect(0, REG_QOS_THRESHOLD1, 32'd12);

    // Timing registers are refused unless the channel is halted
    wait_initialized();
    for (int hop = 1; hop <= 4; hop++) ring_expect(hop, REG_STATUS, 32'd1, 32'h1);
    ring_write(2, REG_T_RCD, 32'd6, 1'b1);
    ring_expect(2, REG_T_RCD, 32'd5);
    ring_write(2, REG_CONTROL, 32'd1);
    value = 0;
    for (int i = 0; i < 50 && value[1] !== 1'b1; i++) ring_read(2, REG_STATUS, value);
    if (value[1] !== 1'b1) model.fail("ring: channel 1 never reported halted and idle");
    ring_write(2, REG_T_RCD, 32'd6);
    ring_expect(2, REG_T_RCD, 32'd6);
    ring_write(2, REG_T_RCD, 32'd5);

    // Writable registers rewritten with their reset values
    foreach (settings[i]) ring_write(2, settings[i], reset_values[i]);
    foreach (settings[i]) ring_expect(2, settings[i], reset_values[i]);
    for (int address = 8'h20; address <= 8'h25; address++) begin
      ring_read(2, 8'(address), value);
      if ((address == 8'h23 || address == 8'h24) && value !== 32'd0)
        model.fail($sformatf("ring: ECC counter 0x%02h of hop 2 reads %0d with no error injected", address, value));
    end

    // Port 0 reads fill the halted channel's queue, so a port 1 write there
    // finds no ordinary entry, is never acknowledged and gets no B
    for (int i = 0; i < 10; i++) issue(make_read(0, 6'h05, make_addr(1, 6, 13'h0300 + i, 0), 7));
    wait_fab(100);
    held_write = make_write(1, 6'h06, make_addr(1, 7, 13'h0310, 3), 0);
    issue(held_write);
    wait_fab(300);
    if (held_write.done_time != NEVER) model.fail("ring: B for a write that the halted channel 1 had no entry for");
    ring_write(2, REG_CONTROL, 32'd0);
    value = 0;
    for (int i = 0; i < 50 && value[0] !== 1'b1; i++) ring_read(2, REG_STATUS, value);
    if (value[0] !== 1'b1) model.fail("ring: channel 1 did not come back from halt");

    // Critical read at the B
    while (held_write.done_time == NEVER) @(posedge fab_clk);
    critical_read = make_read(1, 6'h07, held_write.addr, 0, 4, BURST_INCR, 4'd15);
    issue(critical_read);
    wait_idle();

    // Read burst counters over one 4 KB read
    for (int hop = 1; hop <= 4; hop++) ring_read(hop, REG_READ_BURSTS, bursts_before[hop - 1]);
    issue(make_read(0, 6'h01, 32'h0060_0000, 255));
    wait_idle();
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, REG_READ_BURSTS, bursts_after);
      if (bursts_after - bursts_before[hop - 1] != 64)
        model.fail($sformatf("ring: READ_BURSTS of hop %0d rose by %0d over 64 bursts", hop, bursts_after - bursts_before[hop - 1]));
    end

    // Error counters
    issue(make_read(1, 6'h02, 32'h2000_0000, 0));
    issue(make_read(1, 6'h03, 32'h0060_0000, 0, 4, BURST_FIXED));
    wait_idle();
    ring_expect(0, REG_DECERR_COUNT1, 32'd1, 32'hFFFF);
    ring_expect(0, REG_SLVERR_COUNT1, 32'd1, 32'hFFFF);
    ring_expect(0, REG_DECERR_COUNT0, 32'd0, 32'hFFFF);

    // QoS 4 reads with the threshold above, then at 4
    set_delays(0, 100, 0);
    set_delays(1, 100, 0);
    stream_on = 1;
    stream_kind = STREAM_CHANNEL0;
    fork
      port1_stream();
    join_none
    ring_write(0, REG_QOS_THRESHOLD0, 32'd15);
    while (r_beats(1) < 512) @(posedge fab_clk);
    timed_reads(8, 4'd4, 13'h400, 0, worst, best_effort);
    ring_write(0, REG_QOS_THRESHOLD0, 32'd4);
    timed_reads(8, 4'd4, 13'h500, 0, worst, critical);
    stream_on = 0;
    wait_idle();
    $display("QoS 4 reads: median %0d ns at threshold 15, worst %0d ns at threshold 4",
             median(best_effort) / 1000, worst / 1000);
    if (worst >= median(best_effort))
      model.fail("ring: reads made critical by the threshold are not faster than before");
    if (model.critical_count[0] != 8) model.fail($sformatf("%0d of 8 QoS 4 reads were taken as critical", model.critical_count[0]));

    ecc_positions();
  endtask

  // Mid-traffic setup shared by the reset runs
  localparam logic [31:0] RESET_BASE0 = 32'h0040_0000;
  localparam logic [31:0] RESET_BASE1 = 32'h0040_8000;

  task automatic prefill();
    fill_region(0, RESET_BASE0, 8192);
    fill_region(1, RESET_BASE1, 8192);
    wait_idle();
  endtask

  dmc_axi_txn held;

  task automatic start_traffic(output dmc_axi_txn cut);
    set_delays(0, 40, 1);
    set_delays(1, 40, 1);
    for (int p = 0; p < 2; p++) begin
      logic [31:0] base = (p == 0) ? RESET_BASE0 : RESET_BASE1;
      issue(make_read(p, 6'h10, base, 255));
      issue(make_write(p, 6'h11, base + 32'h1000, 63));
      issue(make_read(p, 6'h12, base + 32'h1000, 127));
      issue(make_write(p, 6'h13, base + 32'h1400, 63));
    end
    cut = make_write(0, 6'h14, RESET_BASE0 + 32'h200, 7);
    cut.w_hold_at = 3;
    issue(cut);
    issue(make_read(0, 6'h15, RESET_BASE0 + 32'h800, 31));
    held = make_write(1, 6'h16, RESET_BASE1 + 32'h400, 15);
    held.w_hold_at = 5;
    issue(held);
  endtask

  function automatic bit mid_traffic(dmc_axi_txn cut);
    if (!cut.accepted || cut.w_taken != 3 || !held.accepted || held.w_taken != 5) return 0;
    if (model.reads[0].size() == 0 || model.reads[1].size() == 0) return 0;
    return model.reads[0][0].beats_done > 0 && model.reads[1][0].beats_done > 0;
  endfunction

  task automatic wait_mid_traffic(dmc_axi_txn cut);
    longint start = now();
    while (!mid_traffic(cut)) begin
      @(posedge fab_clk);
      if (now() - start > 64'd100_000_000) begin
        model.fail("reset run: traffic never reached the mid-transfer state");
        finish_run();
      end
    end
  endtask

  task automatic first_cycle_access(output dmc_axi_txn probe_read, output dmc_axi_txn probe_write);
    probe_read = make_read(0, 6'h20, RESET_BASE0 + 32'h200, 7);
    probe_write = make_write(1, 6'h21, RESET_BASE1 + 32'h1800, 7);
    issue(probe_read);
    issue(probe_write);
    issue(make_read(1, 6'h22, RESET_BASE1 + 32'h200, 3));
    issue(make_write(0, 6'h23, RESET_BASE0 + 32'h1800, 3));
  endtask

  task automatic check_first_cycle(dmc_axi_txn probe_read, dmc_axi_txn probe_write, longint released);
    if (probe_read.accept_time == NEVER || probe_write.accept_time == NEVER) begin
      model.fail("the access presented in the first cycle after the reset was never accepted");
    end
    if (probe_read.last_resp != RESP_OKAY || probe_write.last_resp != RESP_OKAY)
      model.fail("the access presented in the first cycle after the reset was not answered OKAY");
    $display("first access after the reset: AR taken %0d ns and AW %0d ns after the release",
             (probe_read.accept_time - released) / 1000, (probe_write.accept_time - released) / 1000);
  endtask

  task automatic run_ctl_reset();
    dmc_axi_txn cut;
    dmc_axi_txn probe_read;
    dmc_axi_txn probe_write;
    longint released;
    deadline_ns = 800000;

    prefill();
    ring_write(0, REG_QOS_THRESHOLD0, 32'd5);
    ring_write(2, REG_WRITE_AGE_LIMIT, 32'd900);
    start_traffic(cut);
    wait_mid_traffic(cut);

    // Reset in mid-traffic; the DDR2 models are told in the same time step
    #1.7;
    gen_dram[0].u_dram.controller_reset();
    gen_dram[1].u_dram.controller_reset();
    gen_dram[2].u_dram.controller_reset();
    gen_dram[3].u_dram.controller_reset();
    model.ctl_reset_assert(now());
    ctl_rst_n = 1'b0;
    $display("ctl_rst_n asserted at %0t with %0d and %0d requests outstanding", $realtime, model.outstanding(0), model.outstanding(1));
    #150.0;
    cut.w_hold_at = -1;
    held.w_hold_at = -1;
    #283.3;
    ctl_rst_n = 1'b1;
    released = now();
    model.ctl_reset_release(released);
    first_cycle_access(probe_read, probe_write);

    set_delays(0, 100, 0);
    set_delays(1, 100, 0);
    wait_idle(3, 500);
    check_first_cycle(probe_read, probe_write, released);
    if (cut.last_resp != RESP_SLVERR || held.last_resp != RESP_SLVERR)
      model.fail("a write cut by the ctl_clk reset was not answered SLVERR");

    // The datapath after the reset, and the registers of each domain
    fill_region(0, RESET_BASE0, 4096);
    fill_region(1, RESET_BASE1, 4096);
    wait_idle();
    read_region(0, RESET_BASE0, 4096);
    read_region(1, RESET_BASE1, 4096);
    wait_idle();
    ring_expect(0, REG_QOS_THRESHOLD0, 32'd5, 32'hF);
    ring_expect(2, REG_WRITE_AGE_LIMIT, 32'd1024);

    register_ctl_pulses();
  endtask

  task automatic run_fab_reset();
    dmc_axi_txn cut;
    dmc_axi_txn probe_read;
    dmc_axi_txn probe_write;
    longint released;
    longint beats_before;
    deadline_ns = 500000;

    prefill();
    ring_write(0, REG_QOS_THRESHOLD1, 32'd3);
    ring_write(1, REG_WRITE_AGE_LIMIT, 32'd900);

    for (int round = 0; round < 2; round++) begin
      start_traffic(cut);
      wait_mid_traffic(cut);
      #3.3;
      $display("fab_rst_n asserted at %0t with %0d and %0d requests outstanding", $realtime, model.outstanding(0), model.outstanding(1));
      model.fab_reset(now());
      fab_rst_n = 1'b0;
      #101.7;
      fab_rst_n = 1'b1;
      released = now();
      first_cycle_access(probe_read, probe_write);
      wait_idle();
      check_first_cycle(probe_read, probe_write, released);

      // Stale answers would show up here as responses to nothing
      wait_fab(400);
    end

    // Reads still in channel 0 at the reset, whose slots are given again at
    // once to reads queued behind them there. Their returns must be dropped.
    set_delays(0, 100, 0);
    beats_before = r_beats(0);
    for (int i = 0; i < 12; i++) issue(make_read(0, 6'h30, RESET_BASE0 + 32'(i * 512), 7));
    while (r_beats(0) < beats_before + 8) @(posedge fab_clk);
    fab_reset_pulse();
    for (int i = 0; i < 8; i++) issue(make_read(0, 6'h31, RESET_BASE0 + 32'h1000 + 32'(i * 512), 7));
    wait_idle();

    // The cut write changed nothing, and each domain kept its own registers
    read_region(0, RESET_BASE0, 8192);
    read_region(1, RESET_BASE1, 8192);
    wait_idle();
    ring_expect(0, REG_QOS_THRESHOLD1, 32'd8, 32'hF);
    ring_expect(1, REG_WRITE_AGE_LIMIT, 32'd900);

    // Two resets in a row while reads wait in a halted channel
    epoch_case(0);
    epoch_case(1);

    short_fab_pulses();
    register_fab_pulses();
  endtask

  task automatic fab_reset_pulse();
    #3.3;
    model.fab_reset(now());
    fab_rst_n = 1'b0;
    #101.7;
    fab_rst_n = 1'b1;
  endtask

  task automatic set_halt(bit halt);
    logic [31:0] value = 0;
    ring_write(1, REG_CONTROL, 32'(halt));
    for (int i = 0; i < 50 && value[halt ? 1 : 0] !== 1'b1; i++) ring_read(1, REG_STATUS, value);
    if (value[halt ? 1 : 0] !== 1'b1)
      model.fail(halt ? "epoch: channel 0 never reported halted and idle" : "epoch: channel 0 did not come back from halt");
  endtask

  // Reads queued in the halted channel 0 carry the epoch of the first reset
  // below. Two more resets follow before they return, and their returns
  // must be dropped although they use the slots that the next reads get.
  // With late requests, port 0 reads channels 1 and 0 and port 1 writes
  // channel 0 right after the last reset. These must be taken at once but
  // not answered while channel 0 owes the old returns.
  localparam int EPOCH_OLD_READS = 6;

  task automatic epoch_case(bit late_requests);
    logic [31:0] bursts_before;
    logic [31:0] bursts;
    longint beats_before;
    longint start;
    int row = late_requests ? 13'h0A00 : 13'h0900;
    dmc_axi_txn late [$];
    dmc_axi_txn late_write;
    set_delays(0, 100, 0);
    set_delays(1, 100, 0);

    // Slots restart at 0, then channel 0 holds the reads
    fab_reset_pulse();
    wait_fab(20);
    set_halt(1);
    ring_read(1, REG_READ_BURSTS, bursts_before);
    beats_before = r_beats(0);
    for (int i = 0; i < EPOCH_OLD_READS; i++) issue(make_read(0, 6'(8'h28 + i), make_addr(0, 3, row + i, 0), 7));
    start = now();
    while (model.reads[0].size() < EPOCH_OLD_READS && now() - start < 64'd10_000_000) @(posedge fab_clk);
    wait_fab(300);
    if (model.reads[0].size() != EPOCH_OLD_READS || r_beats(0) != beats_before)
      model.fail($sformatf("epoch: %0d reads taken and %0d R beats while channel 0 is halted",
                           model.reads[0].size(), r_beats(0) - beats_before));

    fab_reset_pulse();
    wait_fab(50);
    fab_reset_pulse();

    if (late_requests) begin
      wait_fab(2);
      late.push_back(make_read(0, 6'h38, make_addr(1, 3, row, 0), 7));
      late.push_back(make_read(0, 6'h39, make_addr(0, 3, row + 8, 0), 7));
      late.push_back(make_read(0, 6'h3A, make_addr(0, 3, row + 1, 0), 7));
      late_write = make_write(1, 6'h3B, make_addr(0, 3, row + 2, 0), 7);
      late.push_back(late_write);
      foreach (late[i]) issue(late[i]);
      wait_fab(300);
      foreach (late[i]) begin
        if (late[i].accept_time == NEVER) model.fail({"epoch: not taken while the old returns are owed: ", late[i].describe()});
        if (late[i].done_time != NEVER) model.fail({"epoch: answered before channel 0 returned the old reads: ", late[i].describe()});
      end
      if (r_beats(0) != beats_before) model.fail("epoch: R beats on port 0 while channel 0 is halted");
    end

    // Old returns come back and are dropped
    set_halt(0);
    start = now();
    bursts = bursts_before;
    while (bursts - bursts_before < 32'(8 * EPOCH_OLD_READS) && now() - start < 64'd40_000_000)
      ring_read(1, REG_READ_BURSTS, bursts);
    if (bursts - bursts_before < 32'(8 * EPOCH_OLD_READS))
      model.fail($sformatf("epoch: channel 0 read %0d bursts after the halt, expected at least %0d",
                           bursts - bursts_before, 8 * EPOCH_OLD_READS));
    if (late_requests) wait_idle(3, 60);

    // Reads of other channels and of channel 0, and writes, after the drain
    issue(make_read(0, 6'h30, make_addr(1, 3, row + 1, 0), 7));
    issue(make_read(0, 6'h31, make_addr(0, 3, row + 16, 0), 7));
    issue(make_read(0, 6'h32, make_addr(2, 3, row + 1, 0), 15));
    issue(make_write(0, 6'h33, make_addr(0, 3, row + 3, 0), 7));
    issue(make_write(0, 6'h34, make_addr(3, 3, row + 3, 0), 7));
    issue(make_write(1, 6'h35, make_addr(1, 3, row + 4, 0), 7));
    wait_idle(3, 60);
    issue(make_read(0, 6'h36, make_addr(0, 3, row + 2, 0), 7));
    issue(make_read(0, 6'h36, make_addr(0, 3, row + 3, 0), 7));
    issue(make_read(0, 6'h36, make_addr(3, 3, row + 3, 0), 7));
    issue(make_read(0, 6'h36, make_addr(1, 3, row + 4, 0), 7));
    wait_idle(3, 60);

    // Stale answers would show up here as responses to nothing
    wait_fab(400);
  endtask

  // Short reset pulses. While dfi_watch is set, every WRITE on the DFI
  // must belong to a write of these cases accepted after the last
  // ctl_rst_n pulse and its 50 ns window.
  bit dfi_watch = 0;
  string pulse_case = "";
  int pulse_errors = 0;
  int pulse_reports = 0;
  dmc_axi_txn pulse_writes [$];
  longint last_ctl_assert = -1;
  int dfi_write_count [int];
  realtime fab_edge_time = 0.0;
  realtime ctl_edge_time = 0.0;

  always @(posedge fab_clk) fab_edge_time = $realtime;
  always @(posedge ctl_clk) ctl_edge_time = $realtime;

  function automatic int burst_index(int channel, int bank, int row, int column_burst);
    return (channel << 24) | (bank << 20) | (row << 7) | column_burst;
  endfunction

  function automatic int beat_index(dmc_axi_txn txn, int beat);
    logic [31:0] addr = txn.addr_of(beat);
    return burst_index(addr_channel(addr), addr_bank(addr), addr_row(addr), addr_column_burst(addr));
  endfunction

  function automatic void dfi_write_seen(int channel, int bank, int row, int column_burst);
    int index = burst_index(channel, bank, row, column_burst);
    bit named = 0;
    if (!dfi_watch) return;
    if (dfi_write_count.exists(index)) dfi_write_count[index]++;
    else dfi_write_count[index] = 1;
    foreach (pulse_writes[i]) begin
      if (pulse_writes[i].accepted && !pulse_writes[i].reset_hit && pulse_writes[i].accept_time > last_ctl_assert) begin
        for (int beat = 0; beat < pulse_writes[i].beats(); beat++) begin
          if (beat_index(pulse_writes[i], beat) == index) named = 1;
        end
      end
    end
    if (!named && pulse_reports < 2)
      model.fail($sformatf("%s: WRITE on channel %0d's DFI at byte address 0x%08h, which no write of these cases accepted after the last ctl_rst_n pulse names",
                           pulse_case, channel, make_addr(channel, bank, row, column_burst)));
    if (!named) pulse_reports++;
  endfunction

  // Failure count of each case
  function automatic void open_pulse_case(string name);
    close_pulse_case();
    pulse_case = name;
    pulse_errors = model.error_count;
    pulse_reports = 0;
  endfunction

  function automatic void close_pulse_case();
    if (pulse_case != "" && (model.error_count > pulse_errors || pulse_reports > 0))
      model.fail($sformatf("%s: %0d failures and %0d unnamed WRITEs after this pulse", pulse_case,
                           model.error_count - pulse_errors, pulse_reports));
    pulse_case = "";
  endfunction

  function automatic logic [127:0] dram_burst(int channel, int bank, int row, int column_burst);
    case (channel)
      0: return gen_dram[0].u_dram.peek_burst(bank, row, column_burst);
      1: return gen_dram[1].u_dram.peek_burst(bank, row, column_burst);
      2: return gen_dram[2].u_dram.peek_burst(bank, row, column_burst);
      default: return gen_dram[3].u_dram.peek_burst(bank, row, column_burst);
    endcase
  endfunction

  function automatic void pulse_issue(dmc_axi_txn txn);
    if (txn.write) pulse_writes.push_back(txn);
    issue(txn);
  endfunction

  // Bursts of an OKAY write on the DFI and in the DRAM
  task automatic check_landed(dmc_axi_txn txn);
    logic [127:0] stored;
    if (!txn.write || txn.last_resp != RESP_OKAY || txn.done_time == NEVER) return;
    for (int beat = 0; beat < txn.beats(); beat++) begin
      logic [31:0] addr = txn.addr_of(beat);
      stored = dram_burst(addr_channel(addr), addr_bank(addr), addr_row(addr), addr_column_burst(addr));
      if (!dfi_write_count.exists(beat_index(txn, beat))) begin
        model.fail($sformatf("%s: burst 0x%08h of an OKAY write never reached the DFI (%s)", pulse_case, addr & ~32'hF,
                             txn.describe()));
        return;
      end
      if (stored !== txn.data[beat]) begin
        model.fail($sformatf("%s: DRAM burst 0x%08h holds 0x%032h, its write (%s) gave 0x%032h", pulse_case, addr & ~32'hF,
                             stored, txn.describe(), txn.data[beat]));
        return;
      end
    end
  endtask

  // Answered writes may still wait in the write buffers, and the model
  // stores a WRITE's data WL and four clocks after the command.
  task automatic wait_landed(dmc_axi_txn writes [$]);
    longint start = now();
    bit all_in;
    do begin
      all_in = 1;
      foreach (writes[i]) begin
        if (writes[i].write && writes[i].last_resp == RESP_OKAY && writes[i].done_time != NEVER) begin
          for (int beat = 0; beat < writes[i].beats(); beat++) begin
            if (!dfi_write_count.exists(beat_index(writes[i], beat))) all_in = 0;
          end
        end
      end
      if (!all_in) wait_fab(20);
    end while (!all_in && now() - start < 64'd20_000_000);
    wait_fab(10);
    foreach (writes[i]) check_landed(writes[i]);
  endtask

  localparam int EDGE_FAB = 0;
  localparam int EDGE_CTL = 1;
  localparam int EDGE_RING = 2;
  realtime ring_edge_time = 0.0;

  always @(posedge ring_clk) ring_edge_time = $realtime;

  task automatic wait_edge(int reference, real offset_ns, output string phases);
    if (reference == EDGE_FAB) @(posedge fab_clk);
    else if (reference == EDGE_CTL) @(posedge ctl_clk);
    else @(posedge ring_clk);
    #(offset_ns);
    phases = $sformatf("%0.2f ns after a fab_clk edge, %0.2f ns after a ctl_clk edge, %0.2f ns after a ring_clk edge",
                       $realtime - fab_edge_time, $realtime - ctl_edge_time, $realtime - ring_edge_time);
  endtask

  task automatic pulse_ctl(int reference, real width_ns, real offset_ns, output string phases);
    wait_edge(reference, offset_ns, phases);
    gen_dram[0].u_dram.controller_reset();
    gen_dram[1].u_dram.controller_reset();
    gen_dram[2].u_dram.controller_reset();
    gen_dram[3].u_dram.controller_reset();
    model.ctl_reset_assert(now());
    last_ctl_assert = now();
    ctl_rst_n = 1'b0;
    #(width_ns);
    ctl_rst_n = 1'b1;
    model.ctl_reset_release(now());
  endtask

  task automatic pulse_fab(int reference, real width_ns, real offset_ns, output string phases);
    wait_edge(reference, offset_ns, phases);
    model.fab_reset(now());
    fab_rst_n = 1'b0;
    #(width_ns);
    fab_rst_n = 1'b1;
  endtask

  // Requests after a pulse, to fresh blocks
  int pulse_row = 13'h0258;

  task automatic pulse_requests(int len, output dmc_axi_txn sent [$]);
    logic [31:0] base = make_addr(0, pulse_row % 8, pulse_row, 0);
    pulse_row++;
    sent.delete();
    sent.push_back(make_write(0, 6'h01, base, len));
    sent.push_back(make_write(1, 6'h02, base + 32'h100, len));
    sent.push_back(make_read(0, 6'h03, base + 32'h1000, 15));
    sent.push_back(make_read(1, 6'h04, base + 32'h1100, 15));
    foreach (sent[i]) pulse_issue(sent[i]);
  endtask

  // Read-back on the other port
  task automatic pulse_read_back(dmc_axi_txn sent [$]);
    foreach (sent[i]) begin
      if (sent[i].write && sent[i].last_resp == RESP_OKAY) issue(make_read(1 - sent[i].port, 6'h05, sent[i].addr, int'(sent[i].len)));
    end
    wait_idle(3, 100);
  endtask

  task automatic expect_okay(dmc_axi_txn sent [$]);
    foreach (sent[i]) begin
      if (sent[i].done_time == NEVER || sent[i].last_resp != RESP_OKAY)
        model.fail($sformatf("%s: %s answered %s", pulse_case, sent[i].describe(),
                             sent[i].done_time == NEVER ? "never" : resp_name(sent[i].last_resp)));
    end
  endtask

  // Traffic ahead of a pulse: idle, or busy_cycles after the handshakes
  task automatic pulse_lead_in(int busy_cycles, int len = 15);
    logic [31:0] base = make_addr(2, pulse_row % 8, pulse_row, 32);
    dmc_axi_txn write0;
    dmc_axi_txn read1;
    pulse_row++;
    if (busy_cycles < 0) begin
      pulse_issue(make_write(0, 6'h06, base, 0));
      pulse_issue(make_write(1, 6'h07, base + 32'h80, 0));
      issue(make_read(0, 6'h08, base + 32'h800, 0));
      issue(make_read(1, 6'h09, base + 32'h880, 0));
      wait_idle(3, 100);
      return;
    end
    write0 = make_write(0, 6'h06, base, len);
    read1 = make_read(1, 6'h07, base + 32'h1000, 15);
    pulse_issue(write0);
    issue(read1);
    while (!write0.accepted || !read1.accepted) @(posedge fab_clk);
    wait_fab(busy_cycles);
  endtask

  // ctl_rst_n pulse groups. A stale crossing entry shows only once the
  // channels take requests after their initialization, so only the last
  // pulse of a group is checked by the requests sent after it.
  localparam int CTL_PULSE_GROUPS = 5;

  task automatic short_ctl_pulses();
    int first_busy [CTL_PULSE_GROUPS] = '{-1, 3, -1, 5, -1};
    real first_width [CTL_PULSE_GROUPS] = '{7.1428, 14.2856, 10.0, 7.6, 15.3};
    real first_phase [CTL_PULSE_GROUPS] = '{0.6, 0.6, 0.9, 1.1, 4.1};
    int second_busy [CTL_PULSE_GROUPS] = '{-3, -3, -2, -3, 4};
    real second_width [CTL_PULSE_GROUPS] = '{0.0, 0.0, 7.1428, 0.0, 7.1428};
    real second_phase [CTL_PULSE_GROUPS] = '{0.0, 0.0, 3.1, 0.0, 5.6};
    dmc_axi_txn sent [$];
    string phases;
    int pulses = 0;
    int first_group = 0;
    void'($value$plusargs("first_group=%d", first_group));
    deadline_ns = now() / 1000 + CTL_PULSE_GROUPS * 280000;
    set_delays(0, 100, 0);
    set_delays(1, 100, 0);
    wait_idle();
    wait_fab(500);
    dfi_write_count.delete();
    pulse_writes.delete();
    dfi_watch = 1;
    for (int group = first_group; group < CTL_PULSE_GROUPS; group++) begin
      for (int step = 0; step < 2; step++) begin
        int busy = (step == 0) ? first_busy[group] : second_busy[group];
        real width = (step == 0) ? first_width[group] : second_width[group];
        real phase = (step == 0) ? first_phase[group] : second_phase[group];
        string what;
        if (busy == -3) break;
        what = (busy >= 0) ? $sformatf("%0d fab_clk cycles into a write and a read", busy) :
               (step == 0) ? "ports idle" : "requests waiting in the crossings";
        if (busy >= 0) pulse_lead_in(busy, (step == 0) ? 15 : 7);
        else if (step == 0) pulse_lead_in(-1);
        pulse_ctl(EDGE_FAB, width, phase, phases);
        open_pulse_case($sformatf("ctl pulse %0d (group %0d, %0.2f ns, %s, %s)", pulses, group, width, phases, what));
        $display("%s at %0t", pulse_case, $realtime);
        pulses++;
        pulse_writes = pulse_writes.find(txn) with (!txn.accepted);
        #(50.0);
        pulse_requests((step == 0 && second_busy[group] != -3) ? 7 : 15, sent);
        if (step == 0 && second_busy[group] != -3) wait_fab(200);
      end
      wait_idle(3, 500);
      expect_okay(sent);
      wait_landed(sent);
      pulse_read_back(sent);
    end
    close_pulse_case();
    dfi_watch = 0;
    $display("ctl pulses: %0d pulses in %0d groups", pulses, CTL_PULSE_GROUPS);
  endtask

  task automatic run_short_reset();
    wait_initialized();
    short_ctl_pulses();
  endtask

  // fab_rst_n pulses, idle and in traffic
  localparam int FAB_PULSES = 10;

  task automatic short_fab_pulses();
    real widths [5] = '{10.0, 20.0, 4.3, 12.1, 23.7};
    dmc_axi_txn sent [$];
    dmc_axi_txn earlier [$];
    string phases;
    deadline_ns = now() / 1000 + FAB_PULSES * 30000;
    set_delays(0, 100, 0);
    set_delays(1, 100, 0);
    wait_idle();
    wait_fab(500);
    dfi_write_count.delete();
    pulse_writes.delete();
    last_ctl_assert = -1;
    dfi_watch = 1;
    for (int k = 0; k < FAB_PULSES; k++) begin
      int busy = (k % 3 == 2) ? 3 + (k / 3) % 4 : -1;
      real width = widths[k % 5];
      real offset = 0.29 + 0.7 * real'((3 * k) % 10);
      pulse_lead_in(busy);
      pulse_fab(EDGE_CTL, width, offset, phases);
      open_pulse_case($sformatf("fab pulse %0d (%0.2f ns, %s, %s)", k, width, phases,
                                busy < 0 ? "ports idle" : $sformatf("%0d fab_clk cycles into a write and a read", busy)));
      pulse_requests(15, sent);
      wait_idle(3, 100);
      expect_okay(sent);
      wait_landed(sent);
      pulse_read_back(sent);
      foreach (earlier[i]) begin
        if (earlier[i].write && earlier[i].last_resp == RESP_OKAY) issue(make_read(0, 6'h0A, earlier[i].addr, int'(earlier[i].len)));
      end
      wait_idle(3, 100);
      earlier = sent;
    end
    close_pulse_case();
    dfi_watch = 0;
    $display("fab pulses: %0d pulses", FAB_PULSES);
  endtask

  // Register domains after short resets. The last access before a pulse
  // is a write, and the count of accesses since the domain's reset is odd
  // for some pulses and even for others.
  task automatic expect_reset_register(string what, int hop, logic [7:0] address, logic [31:0] reset_value);
    logic [31:0] value;
    ring_read(hop, address, value);
    if (value !== reset_value)
      model.fail($sformatf("%s: hop %0d register 0x%02h reads 0x%08h, reset value 0x%08h", what, hop, address, value, reset_value));
  endtask

  localparam int FAB_REGISTER_PULSES = 12;

  task automatic register_fab_pulses();
    real widths [6] = '{10.0, 20.0, 50.0, 7.1, 100.0, 30.0};
    string what;
    string phases;
    int accesses;
    deadline_ns = now() / 1000 + FAB_REGISTER_PULSES * 40000;
    ring_write(1, REG_DRAIN_HIGH, 32'd77);
    for (int k = 0; k < FAB_REGISTER_PULSES; k++) begin
      bit odd = k % 2 == 0;
      real width = widths[k % 6];
      real offset = 1.3 + 47.0 * real'((5 * k) % 12) / 12.0;
      ring_write(0, REG_QOS_THRESHOLD0, 32'd3);
      if ((node_accesses[0] % 2 == 1) != odd) ring_write(0, REG_QOS_THRESHOLD1, 32'd5);
      accesses = node_accesses[0];
      pulse_fab(EDGE_RING, width, offset, phases);
      what = $sformatf("register pulse %0d (fab_rst_n %0.1f ns, %s, %0d accesses since the reset)", k, width, phases, accesses);
      repeat (20) @(posedge ring_clk);
      expect_reset_register(what, 0, REG_QOS_THRESHOLD0, 32'd8);
      expect_reset_register(what, 0, REG_QOS_THRESHOLD1, 32'd8);
    end
    ring_expect(1, REG_DRAIN_HIGH, 32'd77);
    ring_write(1, REG_DRAIN_HIGH, 32'd96);
    $display("register pulses of fab_rst_n: %0d pulses", FAB_REGISTER_PULSES);
  endtask

  // Channel registers after ctl_rst_n pulses
  localparam int CTL_REGISTER_PULSES = 8;

  task automatic register_ctl_pulses();
    logic [7:0] written [5] = '{REG_DRAIN_HIGH, REG_DRAIN_LOW, REG_WRITE_AGE_LIMIT, REG_CONTROL, REG_ECC_INJECT};
    logic [31:0] values [5] = '{32'd40, 32'd20, 32'd500, 32'd1, 32'h0000_8583};
    logic [31:0] resets [5] = '{32'd96, 32'd32, 32'd1024, 32'd0, 32'd0};
    real widths [4] = '{42.857, 7.1428, 14.2856, 100.0};
    int touched [5][5];
    string what;
    string phases;
    logic [31:0] value;
    dmc_axi_txn checks [$];
    deadline_ns = now() / 1000 + CTL_REGISTER_PULSES * 40000 + 300000;
    ring_write(0, REG_QOS_THRESHOLD1, 32'd6);
    for (int k = 0; k < CTL_REGISTER_PULSES; k++) begin
      real width = widths[k % 4];
      real offset = 2.1 + 46.0 * real'((3 * k) % 8) / 8.0;
      int last = k % 5;
      for (int hop = 1; hop <= 4; hop++) begin
        bit odd = (k + hop) % 2 == 0;
        int count = ((node_accesses[hop] % 2 == 0) == odd) ? 1 : 2;
        if (k % 3 == hop % 3) count += 2;
        for (int i = 0; i < 5; i++) touched[hop][i] = 0;
        for (int j = 0; j < count - 1; j++) begin
          ring_write(hop, written[(last + 1 + j) % 5], values[(last + 1 + j) % 5]);
          touched[hop][(last + 1 + j) % 5] = 1;
        end
        ring_write(hop, written[last], values[last]);
        touched[hop][last] = 1;
      end
      what = $sformatf("%0d, %0d, %0d and %0d accesses since the reset", node_accesses[1], node_accesses[2], node_accesses[3],
                       node_accesses[4]);
      pulse_ctl(EDGE_RING, width, offset, phases);
      what = $sformatf("register pulse %0d (ctl_rst_n %0.2f ns, %s, %s)", k, width, phases, what);
      repeat (20) @(posedge ring_clk);
      for (int hop = 1; hop <= 4; hop++) begin
        for (int i = 0; i < 5; i++) if (touched[hop][i]) expect_reset_register(what, hop, written[i], resets[i]);
      end
    end
    ring_expect(0, REG_QOS_THRESHOLD1, 32'd6, 32'hF);

    // No halt or injected error after the last reset
    wait_initialized();
    for (int c = 0; c < 4; c++) begin
      checks.push_back(make_write(c % 2, 6'h0B, make_addr(c, 5, 13'h0777, 3), 7));
      issue(checks[c]);
    end
    wait_idle(3, 100);
    foreach (checks[i]) issue(make_read(1 - checks[i].port, 6'h0C, checks[i].addr, 7));
    wait_idle(3, 100);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, REG_STATUS, value);
      if (value[1] !== 1'b0) model.fail($sformatf("register pulses: hop %0d reports halted after its reset", hop));
      ring_expect(hop, REG_ECC_CORRECTED, 32'd0);
      ring_expect(hop, REG_ECC_UNCORRECTED, 32'd0);
    end
    $display("register pulses of ctl_rst_n: %0d pulses", CTL_REGISTER_PULSES);
  endtask

  longint ring_released;

  task automatic ring_reset_pulse(int delay_cycles);
    repeat (delay_cycles) @(posedge ring_clk);
    #7.9;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #11.3;
    ring_rst_n = 1'b1;
    ring_released = now();
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    logic [31:0] counter_before;
    logic [31:0] unused;
    logic [7:0] status;
    bit ok;
    dmc_axi_txn probe_read;
    dmc_axi_txn probe_write;
    deadline_ns = 500000;

    ring_write(0, REG_QOS_THRESHOLD0, 32'd6);
    ring_write(2, REG_WRITE_AGE_LIMIT, 32'd777);
    ring_write(4, REG_DRAIN_HIGH, 32'd80);
    issue(make_read(0, 6'h01, 32'h2000_0100, 0));
    prefill();
    ring_expect(0, REG_DECERR_COUNT0, 32'd1, 32'hFFFF);
    ring_read(3, REG_READ_BURSTS, counter_before);

    // Frames lost to a reset while being sent and while on their way back
    for (int round = 0; round < 2; round++) begin
      dmc_axi_txn cut;
      start_traffic(cut);
      cut.w_hold_at = -1;
      held.w_hold_at = -1;
      wait_fab(50);
      fork
        u_ring.access(1'b0, 3, REG_READ_BURSTS, 32'h0, unused, status, ok);
        ring_reset_pulse(round == 0 ? 3 : 9);
      join
      if (ok) model.fail("ring: a frame cut by ring_rst_n still came back");
      first_cycle_access(probe_read, probe_write);
      ring_expect(0, REG_ID, TOP_ID);
      wait_idle();
      check_first_cycle(probe_read, probe_write, ring_released);
    end

    ring_expect(0, REG_QOS_THRESHOLD0, 32'd6, 32'hF);
    ring_expect(2, REG_WRITE_AGE_LIMIT, 32'd777);
    ring_expect(4, REG_DRAIN_HIGH, 32'd80);
    ring_expect(0, REG_DECERR_COUNT0, 32'd1, 32'hFFFF);
    ring_read(3, REG_READ_BURSTS, value);
    if (value - counter_before < 32'd64) model.fail($sformatf("ring: READ_BURSTS of hop 3 rose by only %0d", value - counter_before));

    scan_mode_phase();
  endtask

  // In scan mode scan_clk reaches every clock root and each reset acts
  // without its synchronizer. A frame sent in the first cycle after
  // ring_rst_n rises must pass the ring, and the top's registers on the
  // fab_clk root must answer. ctl_rst_n stays asserted throughout.
  task automatic scan_mode_phase();
    logic [31:0] unused;
    logic [7:0] status;
    bit ok;
    wait_idle();
    gen_dram[0].u_dram.controller_reset();
    gen_dram[1].u_dram.controller_reset();
    gen_dram[2].u_dram.controller_reset();
    gen_dram[3].u_dram.controller_reset();
    model.ctl_reset_assert(now());
    model.fab_reset(now());
    ctl_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.3;
    scan_mode = 1'b1;
    fork
      forever #20.0 scan_clk = ~scan_clk;
    join_none
    repeat (4) @(posedge scan_clk);
    #9.1;
    u_ring.settle_cycles = 0;
    u_ring.timeout_cycles = 100;
    fab_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_ring.access(1'b0, 5, REG_ID, 32'h0, unused, status, ok);
    if (!ok || status[6] !== 1'b0 || status[2:0] !== 3'd0)
      model.fail($sformatf("scan: a frame sent at the ring reset release came back as 0x%02h (ok %b)", status, ok));
    ring_expect(0, REG_ID, TOP_ID);
    ring_expect(0, REG_QOS_THRESHOLD0, 32'd8);
  endtask

  // Random mixed traffic on both ports
  task automatic run_random();
    logic [31:0] pages [4] = '{32'h0000_0000, 32'h0001_0000, 32'h0000_2000, 32'h0005_6000};
    int count = 140;
    deadline_ns = 600000;
    void'($value$plusargs("count=%d", count));
    for (int p = 0; p < 2; p++) set_delays(p, 70, 3);
    u_master1.w_waits_for_aw = 0;

    for (int i = 0; i < count; i++) begin
      for (int p = 0; p < 2; p++) begin
        dmc_axi_txn txn;
        int choice = $urandom_range(99);
        int size = ($urandom_range(9) < 5) ? 4 : $urandom_range(3);
        logic [1:0] burst = (choice < 76) ? BURST_INCR : (choice < 96) ? BURST_WRAP : BURST_FIXED;
        logic [31:0] addr = pages[$urandom_range(3)] + 32'($urandom_range(4095));
        int len;
        int pick = $urandom_range(99);
        len = (pick < 70) ? $urandom_range(7) : (pick < 95) ? $urandom_range(31) : $urandom_range(63);
        if (burst == BURST_WRAP) begin
          int lens [4] = '{1, 3, 7, 15};
          len = lens[$urandom_range(3)];
          addr = addr & ~32'((1 << size) - 1);
        end else begin
          while (!burst_legal(addr, 8'(len), 3'(size), BURST_INCR)) len = len / 2;
        end
        if ($urandom_range(99) < 3 && burst != BURST_FIXED) addr[31:29] = 3'($urandom_range(6) + 1);
        if ($urandom_range(1)) txn = make_write(p, 6'($urandom_range(63)), addr, len, size, burst, 4'($urandom_range(15)), 85);
        else txn = make_read(p, 6'($urandom_range(63)), addr, len, size, burst, 4'($urandom_range(15)));
        txn.valid_delay = $urandom_range(4);
        issue(txn);
      end
    end
    wait_idle(3, 500);

    // Final contents
    for (int i = 0; i < 4; i++) begin
      issue(make_read(0, 6'h3E, pages[i], 255));
      issue(make_read(1, 6'h3F, pages[i], 255));
    end
    wait_idle();

    stalled_w_phase();
  endtask

  // R beats of one port, gathered while a directed read is the only one open there
  bit capture_on [2] = '{0, 0};
  logic [127:0] captured [2][$];

  always @(posedge fab_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (capture_on[p] && rvalid[p] === 1'b1 && rready[p] === 1'b1) captured[p].push_back(rdata[p]);
    end
  end

  task automatic captured_read(dmc_axi_txn txn, longint limit_us, output logic [127:0] beats [$]);
    captured[txn.port].delete();
    capture_on[txn.port] = 1;
    issue(txn);
    wait_read(txn, limit_us);
    capture_on[txn.port] = 0;
    beats = captured[txn.port];
  endtask

  function automatic void expect_beats(string what, logic [127:0] beats [$], dmc_axi_txn source);
    if (beats.size() != source.beats()) begin
      model.fail($sformatf("%s: %0d R beats, expected %0d", what, beats.size(), source.beats()));
      return;
    end
    foreach (beats[i]) begin
      if (beats[i] !== source.data[i]) begin
        model.fail($sformatf("%s: beat %0d is 0x%032h, expected 0x%032h", what, i, beats[i], source.data[i]));
        return;
      end
    end
  endfunction

  // Port 1 pauses in the W beats of a write to channel 0, which must not be
  // dispatched, while port 0 writes to every channel and reads that burst
  localparam int STALL_FAB_CYCLES = 2000;
  localparam int STALL_ANSWER_FAB_CYCLES = 1000;

  task automatic stalled_w_phase();
    logic [31:0] target = make_addr(0, 2, 13'h0123, 0);
    dmc_axi_txn old_write;
    dmc_axi_txn stalled;
    dmc_axi_txn critical_read;
    dmc_axi_txn readback;
    dmc_axi_txn port0_writes [$];
    logic [31:0] port0_addrs [$];
    logic [127:0] beats [$];
    longint paused_at;
    longint start;
    set_delays(0, 100, 0);
    set_delays(1, 100, 0);

    // Old contents of the burst
    old_write = make_write(0, 6'h01, target, 7);
    issue(old_write);
    wait_idle();

    // Port 1 gives 3 of 8 W beats and pauses
    stalled = make_write(1, 6'h02, target, 7);
    stalled.w_hold_at = 3;
    issue(stalled);
    start = now();
    while (!(stalled.accepted && stalled.w_taken == 3)) begin
      @(posedge fab_clk);
      if (now() - start > 64'd5_000_000) begin
        model.fail("wstall: port 1 write never reached 3 W beats");
        finish_run();
      end
    end
    paused_at = now();
    $display("wstall: port 1 write accepted, 3 of 8 W beats taken, paused at %0d ns", paused_at / 1000);

    // Port 0 writes to channel 0, one page with the paused burst, and to the other channels
    port0_addrs = '{make_addr(0, 2, 13'h0123, 8), make_addr(0, 2, 13'h0123, 16), make_addr(0, 5, 13'h0040, 0),
                    make_addr(0, 2, 13'h0200, 0), make_addr(1, 2, 13'h0123, 0), make_addr(2, 2, 13'h0123, 0),
                    make_addr(3, 2, 13'h0123, 0)};
    foreach (port0_addrs[i]) port0_writes.push_back(make_write(0, 6'(8'h10 + i), port0_addrs[i], 7));
    port0_writes.push_back(make_write(0, 6'h18, make_addr(0, 6, 13'h0077, 0), 31));
    start = now();
    foreach (port0_writes[i]) issue(port0_writes[i]);
    while (queued(0) > 0) begin
      @(posedge fab_clk);
      if (now() - start > 64'(STALL_ANSWER_FAB_CYCLES) * 10000) begin
        model.fail($sformatf("wstall: port 0 writes not answered %0d fab_clk cycles into port 1's W pause",
                             STALL_ANSWER_FAB_CYCLES));
        report_outstanding();
        finish_run();
      end
    end
    $display("wstall: %0d port 0 writes answered in %0d fab_clk cycles", port0_writes.size(), (now() - start) / 10000);
    foreach (port0_writes[i]) begin
      if (port0_writes[i].last_resp != RESP_OKAY) model.fail({"wstall: not OKAY: ", port0_writes[i].describe()});
    end

    // Critical read of the paused burst gives the old data
    critical_read = make_read(0, 6'h20, target, 7, 4, BURST_INCR, 4'd15);
    captured_read(critical_read, 10, beats);
    expect_beats("wstall: critical read of the paused burst", beats, old_write);
    if (!critical_read.critical) model.fail("wstall: the QoS 15 read was not taken as critical");
    $display("wstall: critical read of the paused burst answered in %0d ns", (critical_read.done_time - critical_read.accept_time) / 1000);

    // Port 0 reads its writes back
    foreach (port0_writes[i]) issue(make_read(0, 6'(8'h28 + i), port0_writes[i].addr, int'(port0_writes[i].len)));
    wait_idle(1, 20);

    // Port 1 still paused, then resumes
    while (now() - paused_at < 64'(STALL_FAB_CYCLES) * 10000) @(posedge fab_clk);
    if (stalled.w_taken != 3 || stalled.done_time != NEVER)
      model.fail($sformatf("wstall: port 1 write moved during its pause (%0d W beats, B %s)", stalled.w_taken,
                           stalled.done_time == NEVER ? "not given" : "given"));
    $display("wstall: port 1 resumes %0d fab_clk cycles after its pause", (now() - paused_at) / 10000);
    stalled.w_hold_at = -1;
    wait_idle(3, 20);
    if (stalled.done_time == NEVER || stalled.last_resp != RESP_OKAY) model.fail("wstall: port 1 write not answered OKAY");
    readback = make_read(1, 6'h21, target, 7);
    captured_read(readback, 10, beats);
    expect_beats("wstall: port 1 read-back of its resumed write", beats, stalled);
  endtask

  // Check that the fill the bench assumes is the DDR2 model's own
  task automatic check_fill();
    logic [31:0] addr = make_addr(2, 7, 13'h1ABC, 99);
    logic [127:0] model_burst = gen_dram[2].u_dram.peek_burst(7, 13'h1ABC, 99);
    for (int k = 0; k < 16; k++) begin
      logic [7:0] value;
      void'(fill.known(addr + 32'(k), value));
      if (value !== model_burst[8*k +: 8]) begin
        model.fail("the bench's picture of unwritten DRAM differs from the DDR2 model");
        break;
      end
    end
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    fill = new();
    model.memory.initial_content = fill;
    void'($value$plusargs("max_errors=%d", model.max_errors));
    u_master0.attach(model);
    u_master1.attach(model);
    u_ring.attach(model);
    $display("run %s, seed %0d, ctl_clk period %0.4f ns", test_name, seed, ctl_period_ns);

    release_resets();
    check_fill();
    case (test_name)
      "workload": run_workload();
      "decerr": run_decerr();
      "span": run_span();
      "bursts": run_bursts();
      "crit": run_crit();
      "ring": run_ring();
      "ctl_reset": run_ctl_reset();
      "fab_reset": run_fab_reset();
      "ring_reset": run_ring_reset();
      "short_reset": run_short_reset();
      "random": run_random();
      default: model.fail({"unknown test ", test_name});
    endcase
    wait_idle();
    finish_run();
  end

endmodule
