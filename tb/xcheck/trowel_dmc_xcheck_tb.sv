// Four-state run of trowel_dmc from X: no control output may be unknown once the resets have ended
`timescale 1ns/1ps

module trowel_dmc_xcheck_tb;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 400;
  localparam int READY_TIMEOUT = 200;

  // Clocks at their functional periods
  logic ctl_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ring_clk = 1'b0;
  initial begin
    #1.1;
    forever #3.5714 ctl_clk = ~ctl_clk;
  end
  initial begin
    #2.3;
    forever #5.0 fab_clk = ~fab_clk;
  end
  initial begin
    #3.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // Resets
  logic ctl_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic checking = 1'b0;

  // AXI
  logic [5:0] awid [2];
  logic [31:0] awaddr [2];
  logic [7:0] awlen [2];
  logic [2:0] awsize [2];
  logic [1:0] awburst [2];
  logic [3:0] awqos [2];
  logic awvalid [2];
  logic [127:0] wdata [2];
  logic [15:0] wstrb [2];
  logic wlast [2];
  logic wvalid [2];
  logic bready [2];
  logic [5:0] arid [2];
  logic [31:0] araddr [2];
  logic [7:0] arlen [2];
  logic [2:0] arsize [2];
  logic [1:0] arburst [2];
  logic [3:0] arqos [2];
  logic arvalid [2];
  logic rready [2];
  logic awready [2];
  logic wready [2];
  logic [5:0] bid [2];
  logic [1:0] bresp [2];
  logic bvalid [2];
  logic arready [2];
  logic [5:0] rid [2];
  logic [127:0] rdata [2];
  logic [1:0] rresp [2];
  logic rlast [2];
  logic rvalid [2];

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
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [31:0] scan_out;

  trowel_dmc dut (
    .ctl_clk        (ctl_clk),
    .fab_clk        (fab_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .ctl_rst_n      (ctl_rst_n),
    .fab_rst_n      (fab_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out),
    .axi0_awid(awid[0]),
    .axi0_awaddr(awaddr[0]),
    .axi0_awlen(awlen[0]),
    .axi0_awsize(awsize[0]),
    .axi0_awburst(awburst[0]),
    .axi0_awqos(awqos[0]),
    .axi0_awvalid(awvalid[0]),
    .axi0_wdata(wdata[0]),
    .axi0_wstrb(wstrb[0]),
    .axi0_wlast(wlast[0]),
    .axi0_wvalid(wvalid[0]),
    .axi0_bready(bready[0]),
    .axi0_arid(arid[0]),
    .axi0_araddr(araddr[0]),
    .axi0_arlen(arlen[0]),
    .axi0_arsize(arsize[0]),
    .axi0_arburst(arburst[0]),
    .axi0_arqos(arqos[0]),
    .axi0_arvalid(arvalid[0]),
    .axi0_rready(rready[0]),
    .axi0_awready(awready[0]),
    .axi0_wready(wready[0]),
    .axi0_bid(bid[0]),
    .axi0_bresp(bresp[0]),
    .axi0_bvalid(bvalid[0]),
    .axi0_arready(arready[0]),
    .axi0_rid(rid[0]),
    .axi0_rdata(rdata[0]),
    .axi0_rresp(rresp[0]),
    .axi0_rlast(rlast[0]),
    .axi0_rvalid(rvalid[0]),
    .axi1_awid(awid[1]),
    .axi1_awaddr(awaddr[1]),
    .axi1_awlen(awlen[1]),
    .axi1_awsize(awsize[1]),
    .axi1_awburst(awburst[1]),
    .axi1_awqos(awqos[1]),
    .axi1_awvalid(awvalid[1]),
    .axi1_wdata(wdata[1]),
    .axi1_wstrb(wstrb[1]),
    .axi1_wlast(wlast[1]),
    .axi1_wvalid(wvalid[1]),
    .axi1_bready(bready[1]),
    .axi1_arid(arid[1]),
    .axi1_araddr(araddr[1]),
    .axi1_arlen(arlen[1]),
    .axi1_arsize(arsize[1]),
    .axi1_arburst(arburst[1]),
    .axi1_arqos(arqos[1]),
    .axi1_arvalid(arvalid[1]),
    .axi1_rready(rready[1]),
    .axi1_awready(awready[1]),
    .axi1_wready(wready[1]),
    .axi1_bid(bid[1]),
    .axi1_bresp(bresp[1]),
    .axi1_bvalid(bvalid[1]),
    .axi1_arready(arready[1]),
    .axi1_rid(rid[1]),
    .axi1_rdata(rdata[1]),
    .axi1_rresp(rresp[1]),
    .axi1_rlast(rlast[1]),
    .axi1_rvalid(rvalid[1]),
    .dfi0_address_p0(dfi_address_p0[0]),
    .dfi0_address_p1(dfi_address_p1[0]),
    .dfi0_bank_p0(dfi_bank_p0[0]),
    .dfi0_bank_p1(dfi_bank_p1[0]),
    .dfi0_ras_n_p0(dfi_ras_n_p0[0]),
    .dfi0_ras_n_p1(dfi_ras_n_p1[0]),
    .dfi0_cas_n_p0(dfi_cas_n_p0[0]),
    .dfi0_cas_n_p1(dfi_cas_n_p1[0]),
    .dfi0_we_n_p0(dfi_we_n_p0[0]),
    .dfi0_we_n_p1(dfi_we_n_p1[0]),
    .dfi0_cs_n_p0(dfi_cs_n_p0[0]),
    .dfi0_cs_n_p1(dfi_cs_n_p1[0]),
    .dfi0_cke_p0(dfi_cke_p0[0]),
    .dfi0_cke_p1(dfi_cke_p1[0]),
    .dfi0_odt_p0(dfi_odt_p0[0]),
    .dfi0_odt_p1(dfi_odt_p1[0]),
    .dfi0_wrdata_en_p0(dfi_wrdata_en_p0[0]),
    .dfi0_wrdata_en_p1(dfi_wrdata_en_p1[0]),
    .dfi0_wrdata_p0(dfi_wrdata_p0[0]),
    .dfi0_wrdata_p1(dfi_wrdata_p1[0]),
    .dfi0_wrdata_mask_p0(dfi_wrdata_mask_p0[0]),
    .dfi0_wrdata_mask_p1(dfi_wrdata_mask_p1[0]),
    .dfi0_rddata_en_p0(dfi_rddata_en_p0[0]),
    .dfi0_rddata_en_p1(dfi_rddata_en_p1[0]),
    .dfi0_rddata_w0(dfi_rddata_w0[0]),
    .dfi0_rddata_w1(dfi_rddata_w1[0]),
    .dfi0_rddata_valid_w0(dfi_rddata_valid_w0[0]),
    .dfi0_rddata_valid_w1(dfi_rddata_valid_w1[0]),
    .dfi0_init_start(dfi_init_start[0]),
    .dfi0_init_complete(dfi_init_complete[0]),
    .dfi1_address_p0(dfi_address_p0[1]),
    .dfi1_address_p1(dfi_address_p1[1]),
    .dfi1_bank_p0(dfi_bank_p0[1]),
    .dfi1_bank_p1(dfi_bank_p1[1]),
    .dfi1_ras_n_p0(dfi_ras_n_p0[1]),
    .dfi1_ras_n_p1(dfi_ras_n_p1[1]),
    .dfi1_cas_n_p0(dfi_cas_n_p0[1]),
    .dfi1_cas_n_p1(dfi_cas_n_p1[1]),
    .dfi1_we_n_p0(dfi_we_n_p0[1]),
    .dfi1_we_n_p1(dfi_we_n_p1[1]),
    .dfi1_cs_n_p0(dfi_cs_n_p0[1]),
    .dfi1_cs_n_p1(dfi_cs_n_p1[1]),
    .dfi1_cke_p0(dfi_cke_p0[1]),
    .dfi1_cke_p1(dfi_cke_p1[1]),
    .dfi1_odt_p0(dfi_odt_p0[1]),
    .dfi1_odt_p1(dfi_odt_p1[1]),
    .dfi1_wrdata_en_p0(dfi_wrdata_en_p0[1]),
    .dfi1_wrdata_en_p1(dfi_wrdata_en_p1[1]),
    .dfi1_wrdata_p0(dfi_wrdata_p0[1]),
    .dfi1_wrdata_p1(dfi_wrdata_p1[1]),
    .dfi1_wrdata_mask_p0(dfi_wrdata_mask_p0[1]),
    .dfi1_wrdata_mask_p1(dfi_wrdata_mask_p1[1]),
    .dfi1_rddata_en_p0(dfi_rddata_en_p0[1]),
    .dfi1_rddata_en_p1(dfi_rddata_en_p1[1]),
    .dfi1_rddata_w0(dfi_rddata_w0[1]),
    .dfi1_rddata_w1(dfi_rddata_w1[1]),
    .dfi1_rddata_valid_w0(dfi_rddata_valid_w0[1]),
    .dfi1_rddata_valid_w1(dfi_rddata_valid_w1[1]),
    .dfi1_init_start(dfi_init_start[1]),
    .dfi1_init_complete(dfi_init_complete[1]),
    .dfi2_address_p0(dfi_address_p0[2]),
    .dfi2_address_p1(dfi_address_p1[2]),
    .dfi2_bank_p0(dfi_bank_p0[2]),
    .dfi2_bank_p1(dfi_bank_p1[2]),
    .dfi2_ras_n_p0(dfi_ras_n_p0[2]),
    .dfi2_ras_n_p1(dfi_ras_n_p1[2]),
    .dfi2_cas_n_p0(dfi_cas_n_p0[2]),
    .dfi2_cas_n_p1(dfi_cas_n_p1[2]),
    .dfi2_we_n_p0(dfi_we_n_p0[2]),
    .dfi2_we_n_p1(dfi_we_n_p1[2]),
    .dfi2_cs_n_p0(dfi_cs_n_p0[2]),
    .dfi2_cs_n_p1(dfi_cs_n_p1[2]),
    .dfi2_cke_p0(dfi_cke_p0[2]),
    .dfi2_cke_p1(dfi_cke_p1[2]),
    .dfi2_odt_p0(dfi_odt_p0[2]),
    .dfi2_odt_p1(dfi_odt_p1[2]),
    .dfi2_wrdata_en_p0(dfi_wrdata_en_p0[2]),
    .dfi2_wrdata_en_p1(dfi_wrdata_en_p1[2]),
    .dfi2_wrdata_p0(dfi_wrdata_p0[2]),
    .dfi2_wrdata_p1(dfi_wrdata_p1[2]),
    .dfi2_wrdata_mask_p0(dfi_wrdata_mask_p0[2]),
    .dfi2_wrdata_mask_p1(dfi_wrdata_mask_p1[2]),
    .dfi2_rddata_en_p0(dfi_rddata_en_p0[2]),
    .dfi2_rddata_en_p1(dfi_rddata_en_p1[2]),
    .dfi2_rddata_w0(dfi_rddata_w0[2]),
    .dfi2_rddata_w1(dfi_rddata_w1[2]),
    .dfi2_rddata_valid_w0(dfi_rddata_valid_w0[2]),
    .dfi2_rddata_valid_w1(dfi_rddata_valid_w1[2]),
    .dfi2_init_start(dfi_init_start[2]),
    .dfi2_init_complete(dfi_init_complete[2]),
    .dfi3_address_p0(dfi_address_p0[3]),
    .dfi3_address_p1(dfi_address_p1[3]),
    .dfi3_bank_p0(dfi_bank_p0[3]),
    .dfi3_bank_p1(dfi_bank_p1[3]),
    .dfi3_ras_n_p0(dfi_ras_n_p0[3]),
    .dfi3_ras_n_p1(dfi_ras_n_p1[3]),
    .dfi3_cas_n_p0(dfi_cas_n_p0[3]),
    .dfi3_cas_n_p1(dfi_cas_n_p1[3]),
    .dfi3_we_n_p0(dfi_we_n_p0[3]),
    .dfi3_we_n_p1(dfi_we_n_p1[3]),
    .dfi3_cs_n_p0(dfi_cs_n_p0[3]),
    .dfi3_cs_n_p1(dfi_cs_n_p1[3]),
    .dfi3_cke_p0(dfi_cke_p0[3]),
    .dfi3_cke_p1(dfi_cke_p1[3]),
    .dfi3_odt_p0(dfi_odt_p0[3]),
    .dfi3_odt_p1(dfi_odt_p1[3]),
    .dfi3_wrdata_en_p0(dfi_wrdata_en_p0[3]),
    .dfi3_wrdata_en_p1(dfi_wrdata_en_p1[3]),
    .dfi3_wrdata_p0(dfi_wrdata_p0[3]),
    .dfi3_wrdata_p1(dfi_wrdata_p1[3]),
    .dfi3_wrdata_mask_p0(dfi_wrdata_mask_p0[3]),
    .dfi3_wrdata_mask_p1(dfi_wrdata_mask_p1[3]),
    .dfi3_rddata_en_p0(dfi_rddata_en_p0[3]),
    .dfi3_rddata_en_p1(dfi_rddata_en_p1[3]),
    .dfi3_rddata_w0(dfi_rddata_w0[3]),
    .dfi3_rddata_w1(dfi_rddata_w1[3]),
    .dfi3_rddata_valid_w0(dfi_rddata_valid_w0[3]),
    .dfi3_rddata_valid_w1(dfi_rddata_valid_w1[3]),
    .dfi3_init_start(dfi_init_start[3]),
    .dfi3_init_complete(dfi_init_complete[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );
  // PHY: initialization completes a few cycles after it is started, and no read data comes back
  for (genvar c = 0; c < 4; c++) begin : gen_phy
    logic [3:0] init_wait;
    always @(posedge ctl_clk) begin
      if (dfi_init_start[c] !== 1'b1) begin
        init_wait <= 4'd0;
        dfi_init_complete[c] <= 1'b0;
      end else if (init_wait != 4'd15) begin
        init_wait <= init_wait + 4'd1;
      end else begin
        dfi_init_complete[c] <= 1'b1;
      end
    end
    assign dfi_rddata_w0[c] = 32'h0;
    assign dfi_rddata_w1[c] = 32'h0;
    assign dfi_rddata_valid_w0[c] = 1'b0;
    assign dfi_rddata_valid_w1[c] = 1'b0;
  end

  // Control outputs, sampled on their own clocks once checking starts
  int samples = 0;
  int unknown = 0;

  // A narrower output is padded with known zeros
  task automatic expect_known(string name, logic [127:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("%s is unknown (%h) at %0t", name, value, $realtime);
    end
  endtask

  for (genvar p = 0; p < 2; p++) begin : gen_axi_check
    always @(posedge fab_clk) begin
      if (checking) begin
        expect_known($sformatf("axi%0d_awready", p), awready[p]);
        expect_known($sformatf("axi%0d_wready", p), wready[p]);
        expect_known($sformatf("axi%0d_arready", p), arready[p]);
        expect_known($sformatf("axi%0d_bvalid", p), bvalid[p]);
        expect_known($sformatf("axi%0d_rvalid", p), rvalid[p]);
        if (bvalid[p] === 1'b1) begin
          expect_known($sformatf("axi%0d_bid", p), bid[p]);
          expect_known($sformatf("axi%0d_bresp", p), bresp[p]);
        end
        if (rvalid[p] === 1'b1) begin
          expect_known($sformatf("axi%0d_rid", p), rid[p]);
          expect_known($sformatf("axi%0d_rresp", p), rresp[p]);
          expect_known($sformatf("axi%0d_rlast", p), rlast[p]);
        end
      end
    end
  end

  // A command's address and bank count only while it selects the device
  for (genvar c = 0; c < 4; c++) begin : gen_dfi_check
    always @(posedge ctl_clk) begin
      if (checking) begin
        expect_known($sformatf("dfi%0d_cs_n_p0", c), dfi_cs_n_p0[c]);
        expect_known($sformatf("dfi%0d_cs_n_p1", c), dfi_cs_n_p1[c]);
        expect_known($sformatf("dfi%0d_ras_n_p0", c), dfi_ras_n_p0[c]);
        expect_known($sformatf("dfi%0d_ras_n_p1", c), dfi_ras_n_p1[c]);
        expect_known($sformatf("dfi%0d_cas_n_p0", c), dfi_cas_n_p0[c]);
        expect_known($sformatf("dfi%0d_cas_n_p1", c), dfi_cas_n_p1[c]);
        expect_known($sformatf("dfi%0d_we_n_p0", c), dfi_we_n_p0[c]);
        expect_known($sformatf("dfi%0d_we_n_p1", c), dfi_we_n_p1[c]);
        expect_known($sformatf("dfi%0d_cke_p0", c), dfi_cke_p0[c]);
        expect_known($sformatf("dfi%0d_cke_p1", c), dfi_cke_p1[c]);
        expect_known($sformatf("dfi%0d_odt_p0", c), dfi_odt_p0[c]);
        expect_known($sformatf("dfi%0d_odt_p1", c), dfi_odt_p1[c]);
        expect_known($sformatf("dfi%0d_wrdata_en_p0", c), dfi_wrdata_en_p0[c]);
        expect_known($sformatf("dfi%0d_wrdata_en_p1", c), dfi_wrdata_en_p1[c]);
        expect_known($sformatf("dfi%0d_rddata_en_p0", c), dfi_rddata_en_p0[c]);
        expect_known($sformatf("dfi%0d_rddata_en_p1", c), dfi_rddata_en_p1[c]);
        expect_known($sformatf("dfi%0d_init_start", c), dfi_init_start[c]);
        if (dfi_cs_n_p0[c] === 1'b0) begin
          expect_known($sformatf("dfi%0d_address_p0", c), dfi_address_p0[c]);
          expect_known($sformatf("dfi%0d_bank_p0", c), dfi_bank_p0[c]);
        end
        if (dfi_cs_n_p1[c] === 1'b0) begin
          expect_known($sformatf("dfi%0d_address_p1", c), dfi_address_p1[c]);
          expect_known($sformatf("dfi%0d_bank_p1", c), dfi_bank_p1[c]);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking)
      expect_known("ring_out_valid", ring_out_valid);
  end

  // Requests
  task automatic write_burst(int p, logic [31:0] address);
    int waited = 0;
    @(posedge fab_clk);
    awid[p] <= 6'(p + 1);
    awaddr[p] <= address;
    awlen[p] <= 8'd1;
    awvalid[p] <= 1'b1;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (awready[p] !== 1'b1 && waited < READY_TIMEOUT);
    awvalid[p] <= 1'b0;
    if (waited >= READY_TIMEOUT)
      $error("axi%0d_awready never rose", p);
    for (int beat = 0; beat < 2; beat++) begin
      wdata[p] <= {4{32'(address + beat)}};
      wlast[p] <= beat == 1;
      wvalid[p] <= 1'b1;
      waited = 0;
      do begin
        @(posedge fab_clk);
        waited++;
      end while (wready[p] !== 1'b1 && waited < READY_TIMEOUT);
      if (waited >= READY_TIMEOUT)
        $error("axi%0d_wready never rose", p);
    end
    wvalid[p] <= 1'b0;
    wlast[p] <= 1'b0;
  endtask

  task automatic read_burst(int p, logic [31:0] address);
    int waited = 0;
    @(posedge fab_clk);
    arid[p] <= 6'(p + 9);
    araddr[p] <= address;
    arlen[p] <= 8'd3;
    arvalid[p] <= 1'b1;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (arready[p] !== 1'b1 && waited < READY_TIMEOUT);
    arvalid[p] <= 1'b0;
    if (waited >= READY_TIMEOUT)
      $error("axi%0d_arready never rose", p);
  endtask

  initial begin
    for (int p = 0; p < 2; p++) begin
      awid[p] = '0;
      awaddr[p] = '0;
      awlen[p] = '0;
      awsize[p] = 3'd4;
      awburst[p] = 2'd1;
      awqos[p] = 4'(p == 0 ? 15 : 0);
      awvalid[p] = 1'b0;
      wdata[p] = '0;
      wstrb[p] = '1;
      wlast[p] = 1'b0;
      wvalid[p] = 1'b0;
      bready[p] = 1'b1;
      arid[p] = '0;
      araddr[p] = '0;
      arlen[p] = '0;
      arsize[p] = 3'd4;
      arburst[p] = 2'd1;
      arqos[p] = 4'(p == 0 ? 15 : 0);
      arvalid[p] = 1'b0;
      rready[p] = 1'b1;
    end

    // Every reset is asserted with an edge, held for four ring cycles, then released
    #0.5;
    ctl_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    ctl_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // The synchronizers release each domain within three of its cycles
    repeat (3) @(posedge ring_clk);
    #1.0;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge ctl_clk);
    fork
      begin
        write_burst(0, 32'h0000_0100);
        read_burst(0, 32'h0000_0100);
      end
      begin
        read_burst(1, 32'h0001_0080);
        write_burst(1, 32'h0001_0200);
        read_burst(1, 32'h0001_0400);
      end
    join
    repeat (TAIL_CYCLES) @(posedge ctl_clk);

    $display("xcheck: %0d samples, %0d unknown", samples, unknown);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown control outputs after reset", unknown);
    $finish;
  end
endmodule
