// TROWEL-DMC top: two AXI4 ports, crossings, dispatch, reorder buffers and
// the four channel partitions
module trowel_dmc (
  input  wire         ctl_clk,
  input  wire         fab_clk,
  input  wire         ring_clk,
  input  wire         scan_clk,
  input  wire         ctl_rst_n,
  input  wire         fab_rst_n,
  input  wire         ring_rst_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out,

  input  wire [5:0]    axi0_awid,
  input  wire [31:0]   axi0_awaddr,
  input  wire [7:0]    axi0_awlen,
  input  wire [2:0]    axi0_awsize,
  input  wire [1:0]    axi0_awburst,
  input  wire [3:0]    axi0_awqos,
  input  wire          axi0_awvalid,
  output wire          axi0_awready,
  input  wire [127:0]  axi0_wdata,
  input  wire [15:0]   axi0_wstrb,
  input  wire          axi0_wlast,
  input  wire          axi0_wvalid,
  output wire          axi0_wready,
  output wire [5:0]    axi0_bid,
  output wire [1:0]    axi0_bresp,
  output wire          axi0_bvalid,
  input  wire          axi0_bready,
  input  wire [5:0]    axi0_arid,
  input  wire [31:0]   axi0_araddr,
  input  wire [7:0]    axi0_arlen,
  input  wire [2:0]    axi0_arsize,
  input  wire [1:0]    axi0_arburst,
  input  wire [3:0]    axi0_arqos,
  input  wire          axi0_arvalid,
  output wire          axi0_arready,
  output wire [5:0]    axi0_rid,
  output wire [127:0]  axi0_rdata,
  output wire [1:0]    axi0_rresp,
  output wire          axi0_rlast,
  output wire          axi0_rvalid,
  input  wire          axi0_rready,

  input  wire [5:0]    axi1_awid,
  input  wire [31:0]   axi1_awaddr,
  input  wire [7:0]    axi1_awlen,
  input  wire [2:0]    axi1_awsize,
  input  wire [1:0]    axi1_awburst,
  input  wire [3:0]    axi1_awqos,
  input  wire          axi1_awvalid,
  output wire          axi1_awready,
  input  wire [127:0]  axi1_wdata,
  input  wire [15:0]   axi1_wstrb,
  input  wire          axi1_wlast,
  input  wire          axi1_wvalid,
  output wire          axi1_wready,
  output wire [5:0]    axi1_bid,
  output wire [1:0]    axi1_bresp,
  output wire          axi1_bvalid,
  input  wire          axi1_bready,
  input  wire [5:0]    axi1_arid,
  input  wire [31:0]   axi1_araddr,
  input  wire [7:0]    axi1_arlen,
  input  wire [2:0]    axi1_arsize,
  input  wire [1:0]    axi1_arburst,
  input  wire [3:0]    axi1_arqos,
  input  wire          axi1_arvalid,
  output wire          axi1_arready,
  output wire [5:0]    axi1_rid,
  output wire [127:0]  axi1_rdata,
  output wire [1:0]    axi1_rresp,
  output wire          axi1_rlast,
  output wire          axi1_rvalid,
  input  wire          axi1_rready,

  output wire [13:0]   dfi0_address_p0,
  output wire [13:0]   dfi0_address_p1,
  output wire [2:0]    dfi0_bank_p0,
  output wire [2:0]    dfi0_bank_p1,
  output wire          dfi0_ras_n_p0,
  output wire          dfi0_ras_n_p1,
  output wire          dfi0_cas_n_p0,
  output wire          dfi0_cas_n_p1,
  output wire          dfi0_we_n_p0,
  output wire          dfi0_we_n_p1,
  output wire          dfi0_cs_n_p0,
  output wire          dfi0_cs_n_p1,
  output wire          dfi0_cke_p0,
  output wire          dfi0_cke_p1,
  output wire          dfi0_odt_p0,
  output wire          dfi0_odt_p1,
  output wire          dfi0_wrdata_en_p0,
  output wire          dfi0_wrdata_en_p1,
  output wire [31:0]   dfi0_wrdata_p0,
  output wire [31:0]   dfi0_wrdata_p1,
  output wire [3:0]    dfi0_wrdata_mask_p0,
  output wire [3:0]    dfi0_wrdata_mask_p1,
  output wire          dfi0_rddata_en_p0,
  output wire          dfi0_rddata_en_p1,
  input  wire [31:0]   dfi0_rddata_w0,
  input  wire [31:0]   dfi0_rddata_w1,
  input  wire          dfi0_rddata_valid_w0,
  input  wire          dfi0_rddata_valid_w1,
  output wire          dfi0_init_start,
  input  wire          dfi0_init_complete,

  output wire [13:0]   dfi1_address_p0,
  output wire [13:0]   dfi1_address_p1,
  output wire [2:0]    dfi1_bank_p0,
  output wire [2:0]    dfi1_bank_p1,
  output wire          dfi1_ras_n_p0,
  output wire          dfi1_ras_n_p1,
  output wire          dfi1_cas_n_p0,
  output wire          dfi1_cas_n_p1,
  output wire          dfi1_we_n_p0,
  output wire          dfi1_we_n_p1,
  output wire          dfi1_cs_n_p0,
  output wire          dfi1_cs_n_p1,
  output wire          dfi1_cke_p0,
  output wire          dfi1_cke_p1,
  output wire          dfi1_odt_p0,
  output wire          dfi1_odt_p1,
  output wire          dfi1_wrdata_en_p0,
  output wire          dfi1_wrdata_en_p1,
  output wire [31:0]   dfi1_wrdata_p0,
  output wire [31:0]   dfi1_wrdata_p1,
  output wire [3:0]    dfi1_wrdata_mask_p0,
  output wire [3:0]    dfi1_wrdata_mask_p1,
  output wire          dfi1_rddata_en_p0,
  output wire          dfi1_rddata_en_p1,
  input  wire [31:0]   dfi1_rddata_w0,
  input  wire [31:0]   dfi1_rddata_w1,
  input  wire          dfi1_rddata_valid_w0,
  input  wire          dfi1_rddata_valid_w1,
  output wire          dfi1_init_start,
  input  wire          dfi1_init_complete,

  output wire [13:0]   dfi2_address_p0,
  output wire [13:0]   dfi2_address_p1,
  output wire [2:0]    dfi2_bank_p0,
  output wire [2:0]    dfi2_bank_p1,
  output wire          dfi2_ras_n_p0,
  output wire          dfi2_ras_n_p1,
  output wire          dfi2_cas_n_p0,
  output wire          dfi2_cas_n_p1,
  output wire          dfi2_we_n_p0,
  output wire          dfi2_we_n_p1,
  output wire          dfi2_cs_n_p0,
  output wire          dfi2_cs_n_p1,
  output wire          dfi2_cke_p0,
  output wire          dfi2_cke_p1,
  output wire          dfi2_odt_p0,
  output wire          dfi2_odt_p1,
  output wire          dfi2_wrdata_en_p0,
  output wire          dfi2_wrdata_en_p1,
  output wire [31:0]   dfi2_wrdata_p0,
  output wire [31:0]   dfi2_wrdata_p1,
  output wire [3:0]    dfi2_wrdata_mask_p0,
  output wire [3:0]    dfi2_wrdata_mask_p1,
  output wire          dfi2_rddata_en_p0,
  output wire          dfi2_rddata_en_p1,
  input  wire [31:0]   dfi2_rddata_w0,
  input  wire [31:0]   dfi2_rddata_w1,
  input  wire          dfi2_rddata_valid_w0,
  input  wire          dfi2_rddata_valid_w1,
  output wire          dfi2_init_start,
  input  wire          dfi2_init_complete,

  output wire [13:0]   dfi3_address_p0,
  output wire [13:0]   dfi3_address_p1,
  output wire [2:0]    dfi3_bank_p0,
  output wire [2:0]    dfi3_bank_p1,
  output wire          dfi3_ras_n_p0,
  output wire          dfi3_ras_n_p1,
  output wire          dfi3_cas_n_p0,
  output wire          dfi3_cas_n_p1,
  output wire          dfi3_we_n_p0,
  output wire          dfi3_we_n_p1,
  output wire          dfi3_cs_n_p0,
  output wire          dfi3_cs_n_p1,
  output wire          dfi3_cke_p0,
  output wire          dfi3_cke_p1,
  output wire          dfi3_odt_p0,
  output wire          dfi3_odt_p1,
  output wire          dfi3_wrdata_en_p0,
  output wire          dfi3_wrdata_en_p1,
  output wire [31:0]   dfi3_wrdata_p0,
  output wire [31:0]   dfi3_wrdata_p1,
  output wire [3:0]    dfi3_wrdata_mask_p0,
  output wire [3:0]    dfi3_wrdata_mask_p1,
  output wire          dfi3_rddata_en_p0,
  output wire          dfi3_rddata_en_p1,
  input  wire [31:0]   dfi3_rddata_w0,
  input  wire [31:0]   dfi3_rddata_w1,
  input  wire          dfi3_rddata_valid_w0,
  input  wire          dfi3_rddata_valid_w1,
  output wire          dfi3_init_start,
  input  wire          dfi3_init_complete,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data
);

  // Clock roots and resets
  wire ctl_clk_root;
  wire fab_clk_root;
  wire ring_clk_root;
  wire ctl_rst_sync_n;
  wire fab_rst_sync_n;
  wire ring_rst_sync_n;
  wire fab_hold;
  wire ctl_hold;
  wire ctl_up_fab;
  wire fab_up_ctl;

  dmc_clock_mux u_ctl_clk_mux (
    .functional_clk (ctl_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (ctl_clk_root)
  );

  dmc_clock_mux u_fab_clk_mux (
    .functional_clk (fab_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (fab_clk_root)
  );

  dmc_clock_mux u_ring_clk_mux (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (ring_clk_root)
  );

  dmc_reset_sync u_ctl_rst_sync (
    .clk       (ctl_clk_root),
    .rst_n_in  (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctl_rst_sync_n)
  );

  dmc_reset_sync u_fab_rst_sync (
    .clk       (fab_clk_root),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  dmc_reset_sync u_ring_rst_sync (
    .clk       (ring_clk_root),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // After a reset of either side, each side holds its end of every
  // crossing clear until both sides are clear
  dmc_reset_link u_fab_ctl_link (
    .a_clk        (fab_clk_root),
    .a_rst_n      (fab_rst_sync_n),
    .a_hold       (fab_hold),
    .a_peer_reset (),
    .b_clk        (ctl_clk_root),
    .b_rst_n      (ctl_rst_sync_n),
    .b_hold       (ctl_hold),
    .b_peer_reset ()
  );

  assign ctl_up_fab = ~fab_hold;
  assign fab_up_ctl = ~ctl_hold;

  assign scan_out[31:24] = 8'd0;

  // Configuration ring, one top register between hops
  wire        node_out_valid;
  wire [7:0]  node_out_data;
  wire [3:0]  ring_chan_valid;
  wire [31:0] ring_chan_data;
  reg  [4:0]  ring_hop_valid;
  reg  [39:0] ring_hop_data;
  wire        reg_valid;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_done;
  wire [31:0] reg_rdata;
  wire        reg_error;

  ring_node u_ring_node (
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data),
    .reg_clk        (fab_clk_root),
    .reg_rst_n      (fab_rst_sync_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  always @(posedge ring_clk_root or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_hop_valid <= 5'd0;
      ring_hop_data  <= 40'd0;
    end else begin
      ring_hop_valid <= {ring_chan_valid, node_out_valid};
      ring_hop_data  <= {ring_chan_data, node_out_data};
    end
  end

  assign ring_out_valid = ring_hop_valid[4];
  assign ring_out_data  = ring_hop_data[39:32];

  // Top registers
  wire [3:0] threshold0;
  wire [3:0] threshold1;
  wire [1:0] decerr0;
  wire [1:0] decerr1;
  wire [1:0] slverr0;
  wire [1:0] slverr1;

  top_regs u_top_regs (
    .clk        (fab_clk_root),
    .rst_n      (fab_rst_sync_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .threshold0 (threshold0),
    .threshold1 (threshold1),
    .decerr0    (decerr0),
    .decerr1    (decerr1),
    .slverr0    (slverr0),
    .slverr1    (slverr1)
  );

  // Port to crossing signals
  wire [1:0]   ar_push;
  wire [75:0]  ar_wdata;
  wire [1:0]   ar_full;
  wire [1:0]   aw_push;
  wire [75:0]  aw_wdata;
  wire [1:0]   aw_full;
  wire [1:0]   w_push;
  wire [287:0] w_wdata;
  wire [1:0]   w_room_next;
  wire [1:0]   ar_valid;
  wire [1:0]   ar_held;
  wire [75:0]  ar_rdata;
  wire [1:0]   ar_pop;
  wire [1:0]   aw_valid;
  wire [1:0]   aw_held;
  wire [75:0]  aw_rdata;
  wire [1:0]   aw_pop;
  wire [9:0]   w_count;
  wire [287:0] w_rdata;
  wire [1:0]   w_pop;
  wire [17:0]  read_commit_fab;
  wire [17:0]  read_commit_ctl;
  wire [1:0]   read_commit_advance;
  wire [13:0]  write_commit_fab;
  wire [13:0]  write_commit_ctl;
  wire [1:0]   write_commit_advance;
  wire [1:0]   rob_issue;
  wire [15:0]  rob_slot;
  wire [255:0] sram_data;

  axi_port u_port0 (
    .scan_en            (scan_en),
    .clk                (fab_clk_root),
    .rst_n              (fab_rst_sync_n),
    .ctl_up             (ctl_up_fab),
    .threshold          (threshold0),
    .awid               (axi0_awid),
    .awaddr             (axi0_awaddr),
    .awlen              (axi0_awlen),
    .awsize             (axi0_awsize),
    .awburst            (axi0_awburst),
    .awqos              (axi0_awqos),
    .awvalid            (axi0_awvalid),
    .awready            (axi0_awready),
    .wdata              (axi0_wdata),
    .wstrb              (axi0_wstrb),
    .wlast              (axi0_wlast),
    .wvalid             (axi0_wvalid),
    .wready             (axi0_wready),
    .bid                (axi0_bid),
    .bresp              (axi0_bresp),
    .bvalid             (axi0_bvalid),
    .bready             (axi0_bready),
    .arid               (axi0_arid),
    .araddr             (axi0_araddr),
    .arlen              (axi0_arlen),
    .arsize             (axi0_arsize),
    .arburst            (axi0_arburst),
    .arqos              (axi0_arqos),
    .arvalid            (axi0_arvalid),
    .arready            (axi0_arready),
    .rid                (axi0_rid),
    .rdata              (axi0_rdata),
    .rresp              (axi0_rresp),
    .rlast              (axi0_rlast),
    .rvalid             (axi0_rvalid),
    .rready             (axi0_rready),
    .ar_push            (ar_push[0]),
    .ar_data            (ar_wdata[37:0]),
    .ar_full            (ar_full[0]),
    .aw_push            (aw_push[0]),
    .aw_data            (aw_wdata[37:0]),
    .aw_full            (aw_full[0]),
    .w_push             (w_push[0]),
    .w_data             (w_wdata[143:0]),
    .w_room_next        (w_room_next[0]),
    .read_commit        (read_commit_fab[8:0]),
    .write_commit       (write_commit_fab[6:0]),
    .rob_issue          (rob_issue[0]),
    .rob_slot           (rob_slot[7:0]),
    .sram_data           (sram_data[127:0]),
    .count_decerr_read  (decerr0[0]),
    .count_slverr_read  (slverr0[0]),
    .count_decerr_write (decerr0[1]),
    .count_slverr_write (slverr0[1])
  );

  axi_port u_port1 (
    .scan_en            (scan_en),
    .clk                (fab_clk_root),
    .rst_n              (fab_rst_sync_n),
    .ctl_up             (ctl_up_fab),
    .threshold          (threshold1),
    .awid               (axi1_awid),
    .awaddr             (axi1_awaddr),
    .awlen              (axi1_awlen),
    .awsize             (axi1_awsize),
    .awburst            (axi1_awburst),
    .awqos              (axi1_awqos),
    .awvalid            (axi1_awvalid),
    .awready            (axi1_awready),
    .wdata              (axi1_wdata),
    .wstrb              (axi1_wstrb),
    .wlast              (axi1_wlast),
    .wvalid             (axi1_wvalid),
    .wready             (axi1_wready),
    .bid                (axi1_bid),
    .bresp              (axi1_bresp),
    .bvalid             (axi1_bvalid),
    .bready             (axi1_bready),
    .arid               (axi1_arid),
    .araddr             (axi1_araddr),
    .arlen              (axi1_arlen),
    .arsize             (axi1_arsize),
    .arburst            (axi1_arburst),
    .arqos              (axi1_arqos),
    .arvalid            (axi1_arvalid),
    .arready            (axi1_arready),
    .rid                (axi1_rid),
    .rdata              (axi1_rdata),
    .rresp              (axi1_rresp),
    .rlast              (axi1_rlast),
    .rvalid             (axi1_rvalid),
    .rready             (axi1_rready),
    .ar_push            (ar_push[1]),
    .ar_data            (ar_wdata[75:38]),
    .ar_full            (ar_full[1]),
    .aw_push            (aw_push[1]),
    .aw_data            (aw_wdata[75:38]),
    .aw_full            (aw_full[1]),
    .w_push             (w_push[1]),
    .w_data             (w_wdata[287:144]),
    .w_room_next        (w_room_next[1]),
    .read_commit        (read_commit_fab[17:9]),
    .write_commit       (write_commit_fab[13:7]),
    .rob_issue          (rob_issue[1]),
    .rob_slot           (rob_slot[15:8]),
    .sram_data           (sram_data[255:128]),
    .count_decerr_read  (decerr1[0]),
    .count_slverr_read  (slverr1[0]),
    .count_decerr_write (decerr1[1]),
    .count_slverr_write (slverr1[1])
  );

  // Crossings into ctl_clk and counts back into fab_clk
  genvar p;

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_cross
      cdc_fifo #(.WIDTH(38), .ADDR_BITS(3), .HEAD_REG(1)) u_ar_fifo (
        .scan_en  (scan_en),
        .wr_clk   (fab_clk_root),
        .wr_rst_n (fab_rst_sync_n),
        .wr_clear (fab_hold),
        .wr_push  (ar_push[p]),
        .wr_data  (ar_wdata[38*p+37:38*p]),
        .wr_full  (ar_full[p]),
        .wr_room_next (),
        .rd_clk   (ctl_clk_root),
        .rd_rst_n (ctl_rst_sync_n),
        .rd_clear (ctl_hold),
        .rd_pop   (ar_pop[p]),
        .rd_data  (ar_rdata[38*p+37:38*p]),
        .rd_valid (ar_valid[p]),
        .rd_held  (ar_held[p]),
        .rd_count ()
      );

      cdc_fifo #(.WIDTH(38), .ADDR_BITS(3), .HEAD_REG(1)) u_aw_fifo (
        .scan_en  (scan_en),
        .wr_clk   (fab_clk_root),
        .wr_rst_n (fab_rst_sync_n),
        .wr_clear (fab_hold),
        .wr_push  (aw_push[p]),
        .wr_data  (aw_wdata[38*p+37:38*p]),
        .wr_full  (aw_full[p]),
        .wr_room_next (),
        .rd_clk   (ctl_clk_root),
        .rd_rst_n (ctl_rst_sync_n),
        .rd_clear (ctl_hold),
        .rd_pop   (aw_pop[p]),
        .rd_data  (aw_rdata[38*p+37:38*p]),
        .rd_valid (aw_valid[p]),
        .rd_held  (aw_held[p]),
        .rd_count ()
      );

      cdc_fifo #(.WIDTH(144), .ADDR_BITS(4)) u_w_fifo (
        .scan_en  (scan_en),
        .wr_clk   (fab_clk_root),
        .wr_rst_n (fab_rst_sync_n),
        .wr_clear (fab_hold),
        .wr_push  (w_push[p]),
        .wr_data  (w_wdata[144*p+143:144*p]),
        .wr_full  (),
        .wr_room_next (w_room_next[p]),
        .rd_clk   (ctl_clk_root),
        .rd_rst_n (ctl_rst_sync_n),
        .rd_clear (ctl_hold),
        .rd_pop   (w_pop[p]),
        .rd_data  (w_rdata[144*p+143:144*p]),
        .rd_valid (),
        .rd_held  (),
        .rd_count (w_count[5*p+4:5*p])
      );

      cdc_count #(.BITS(9)) u_read_commit (
        .scan_en     (scan_en),
        .src_clk     (ctl_clk_root),
        .src_rst_n   (ctl_rst_sync_n),
        .src_clear   (ctl_hold),
        .src_advance (read_commit_advance[p]),
        .src_count   (read_commit_ctl[9*p+8:9*p]),
        .dst_clk     (fab_clk_root),
        .dst_rst_n   (fab_rst_sync_n),
        .dst_clear   (fab_hold),
        .dst_count   (read_commit_fab[9*p+8:9*p])
      );

      cdc_count #(.BITS(7)) u_write_commit (
        .scan_en     (scan_en),
        .src_clk     (ctl_clk_root),
        .src_rst_n   (ctl_rst_sync_n),
        .src_clear   (ctl_hold),
        .src_advance (write_commit_advance[p]),
        .src_count   (write_commit_ctl[7*p+6:7*p]),
        .dst_clk     (fab_clk_root),
        .dst_rst_n   (fab_rst_sync_n),
        .dst_clear   (fab_hold),
        .dst_count   (write_commit_fab[7*p+6:7*p])
      );
    end
  endgenerate

  // Channel boundary signals
  wire [3:0]   ch_req_valid;
  wire [3:0]   ch_req_write;
  wire [3:0]   ch_req_crit;
  wire [3:0]   ch_req_rsv;
  wire [3:0]   ch_req_port;
  wire [3:0]   ch_req_epoch;
  wire [31:0]  ch_req_tag;
  wire [11:0]  ch_req_len;
  wire [11:0]  ch_req_bank;
  wire [51:0]  ch_req_row;
  wire [27:0]  ch_req_col;
  wire [3:0]   ch_req_credit;
  wire [3:0]   ch_req_credit_rsv;
  wire [3:0]   ch_wdat_valid;
  wire [511:0] ch_wdat_data;
  wire [63:0]  ch_wdat_strb;
  wire [3:0]   ch_wdat_credit;
  wire [3:0]   ch_wdat_buf_credit;
  wire [3:0]   ch_wack_valid;
  wire [3:0]   ch_wack_port;
  wire [3:0]   ch_wack_epoch;
  wire [31:0]  ch_wack_tag;
  wire [3:0]   ch_rret_valid;
  wire [3:0]   ch_rret_port;
  wire [3:0]   ch_rret_crit;
  wire [3:0]   ch_rret_epoch;
  wire [31:0]  ch_rret_tag;
  wire [511:0] ch_rret_data;
  wire         epoch;
  wire         epoch_next;
  wire [1:0]   fill_valid;
  wire [15:0]  fill_slot;
  wire [1:0]   fill_taken;

  req_dispatch u_dispatch (
    .scan_en         (scan_en),
    .clk             (ctl_clk_root),
    .rst_n           (ctl_rst_sync_n),
    .fab_up          (fab_up_ctl),
    .fab_up_pick     (fab_up_ctl),
    .epoch           (epoch),
    .epoch_next      (epoch_next),
    .ar_valid        (ar_valid),
    .ar_held         (ar_held),
    .ar_data         (ar_rdata),
    .ar_pop          (ar_pop),
    .aw_valid        (aw_valid),
    .aw_held         (aw_held),
    .aw_data         (aw_rdata),
    .aw_pop          (aw_pop),
    .w_count         (w_count),
    .w_data          (w_rdata),
    .w_pop           (w_pop),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_taken      (fill_taken),
    .wcommit_advance (write_commit_advance),
    .wcommit_count   (write_commit_ctl),
    .req_valid       (ch_req_valid),
    .req_write       (ch_req_write),
    .req_crit        (ch_req_crit),
    .req_rsv         (ch_req_rsv),
    .req_port        (ch_req_port),
    .req_epoch       (ch_req_epoch),
    .req_tag         (ch_req_tag),
    .req_len         (ch_req_len),
    .req_bank        (ch_req_bank),
    .req_row         (ch_req_row),
    .req_col         (ch_req_col),
    .req_credit      (ch_req_credit),
    .req_credit_rsv  (ch_req_credit_rsv),
    .wdat_valid      (ch_wdat_valid),
    .wdat_data       (ch_wdat_data),
    .wdat_strb       (ch_wdat_strb),
    .wdat_credit     (ch_wdat_credit),
    .wdat_buf_credit (ch_wdat_buf_credit),
    .wack_valid      (ch_wack_valid),
    .wack_port       (ch_wack_port),
    .wack_epoch      (ch_wack_epoch),
    .wack_tag        (ch_wack_tag),
    .rret_valid      (ch_rret_valid)
  );

  // Returns are written from the channel pins straight into the return
  // places of their port, which are the top's registers on that boundary.
  reg  [7:0]   rret_credit_q;
  wire [7:0]   rob_credit;

  always @(posedge ctl_clk_root or negedge ctl_rst_sync_n) begin
    if (!ctl_rst_sync_n) begin
      rret_credit_q <= 8'd0;
    end else begin
      rret_credit_q <= {rob_credit[7], rob_credit[3], rob_credit[6], rob_credit[2],
                        rob_credit[5], rob_credit[1], rob_credit[4], rob_credit[0]};
    end
  end

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_rob
      wire [3:0] mine;

      assign mine = ch_rret_valid & (p[0] ? ch_rret_port : ~ch_rret_port);

      rob u_rob (
        .scan_en        (scan_en),
        .ctl_clk        (ctl_clk_root),
        .ctl_rst_n      (ctl_rst_sync_n),
        .ctl_clear      (ctl_hold),
        .epoch_next     (epoch_next),
        .ret_valid      (mine),
        .ret_crit       (ch_rret_crit),
        .ret_epoch      (ch_rret_epoch),
        .ret_tag        (ch_rret_tag),
        .ret_data       (ch_rret_data),
        .ret_credit     (rob_credit[4*p+3:4*p]),
        .fill_valid     (fill_valid[p]),
        .fill_slot      (fill_slot[8*p+7:8*p]),
        .fill_taken     (fill_taken[p]),
        .commit_advance (read_commit_advance[p]),
        .commit_count   (read_commit_ctl[9*p+8:9*p]),
        .fab_clk        (fab_clk_root),
        .fab_rst_n      (fab_rst_sync_n),
        .rd_issue       (rob_issue[p]),
        .rd_slot        (rob_slot[8*p+7:8*p]),
        .rd_data        (sram_data[128*p+127:128*p])
      );
    end
  endgenerate

  // Channels
  // The channels take the synchronized resets, so that a raw reset pin
  // reaches the reset synchronizers of the top alone.

  dmc_channel u_ch0 (
    .ctl_clk             (ctl_clk_root),
    .ring_clk            (ring_clk_root),
    .ctl_rst_n           (ctl_rst_sync_n),
    .ring_rst_n          (ring_rst_sync_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:0]),
    .scan_out            (scan_out[5:0]),
    .req_valid           (ch_req_valid[0]),
    .req_write           (ch_req_write[0]),
    .req_crit            (ch_req_crit[0]),
    .req_rsv             (ch_req_rsv[0]),
    .req_port            (ch_req_port[0]),
    .req_epoch           (ch_req_epoch[0]),
    .req_tag             (ch_req_tag[7:0]),
    .req_len             (ch_req_len[2:0]),
    .req_bank            (ch_req_bank[2:0]),
    .req_row             (ch_req_row[12:0]),
    .req_col             (ch_req_col[6:0]),
    .req_credit          (ch_req_credit[0]),
    .req_credit_rsv      (ch_req_credit_rsv[0]),
    .wdat_valid          (ch_wdat_valid[0]),
    .wdat_data           (ch_wdat_data[127:0]),
    .wdat_strb           (ch_wdat_strb[15:0]),
    .wdat_credit         (ch_wdat_credit[0]),
    .wdat_buf_credit     (ch_wdat_buf_credit[0]),
    .wack_valid          (ch_wack_valid[0]),
    .wack_port           (ch_wack_port[0]),
    .wack_epoch          (ch_wack_epoch[0]),
    .wack_tag            (ch_wack_tag[7:0]),
    .rret_valid          (ch_rret_valid[0]),
    .rret_port           (ch_rret_port[0]),
    .rret_crit           (ch_rret_crit[0]),
    .rret_epoch          (ch_rret_epoch[0]),
    .rret_tag            (ch_rret_tag[7:0]),
    .rret_data           (ch_rret_data[127:0]),
    .rret_credit         (rret_credit_q[1:0]),
    .dfi_address_p0      (dfi0_address_p0),
    .dfi_address_p1      (dfi0_address_p1),
    .dfi_bank_p0         (dfi0_bank_p0),
    .dfi_bank_p1         (dfi0_bank_p1),
    .dfi_ras_n_p0        (dfi0_ras_n_p0),
    .dfi_ras_n_p1        (dfi0_ras_n_p1),
    .dfi_cas_n_p0        (dfi0_cas_n_p0),
    .dfi_cas_n_p1        (dfi0_cas_n_p1),
    .dfi_we_n_p0         (dfi0_we_n_p0),
    .dfi_we_n_p1         (dfi0_we_n_p1),
    .dfi_cs_n_p0         (dfi0_cs_n_p0),
    .dfi_cs_n_p1         (dfi0_cs_n_p1),
    .dfi_cke_p0          (dfi0_cke_p0),
    .dfi_cke_p1          (dfi0_cke_p1),
    .dfi_odt_p0          (dfi0_odt_p0),
    .dfi_odt_p1          (dfi0_odt_p1),
    .dfi_wrdata_en_p0    (dfi0_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi0_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi0_wrdata_p0),
    .dfi_wrdata_p1       (dfi0_wrdata_p1),
    .dfi_wrdata_mask_p0  (dfi0_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi0_wrdata_mask_p1),
    .dfi_rddata_en_p0    (dfi0_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi0_rddata_en_p1),
    .dfi_rddata_w0       (dfi0_rddata_w0),
    .dfi_rddata_w1       (dfi0_rddata_w1),
    .dfi_rddata_valid_w0 (dfi0_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi0_rddata_valid_w1),
    .dfi_init_start      (dfi0_init_start),
    .dfi_init_complete   (dfi0_init_complete),
    .ring_in_valid       (ring_hop_valid[0]),
    .ring_in_data        (ring_hop_data[7:0]),
    .ring_out_valid      (ring_chan_valid[0]),
    .ring_out_data       (ring_chan_data[7:0])
  );

  dmc_channel u_ch1 (
    .ctl_clk             (ctl_clk_root),
    .ring_clk            (ring_clk_root),
    .ctl_rst_n           (ctl_rst_sync_n),
    .ring_rst_n          (ring_rst_sync_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:6]),
    .scan_out            (scan_out[11:6]),
    .req_valid           (ch_req_valid[1]),
    .req_write           (ch_req_write[1]),
    .req_crit            (ch_req_crit[1]),
    .req_rsv             (ch_req_rsv[1]),
    .req_port            (ch_req_port[1]),
    .req_epoch           (ch_req_epoch[1]),
    .req_tag             (ch_req_tag[15:8]),
    .req_len             (ch_req_len[5:3]),
    .req_bank            (ch_req_bank[5:3]),
    .req_row             (ch_req_row[25:13]),
    .req_col             (ch_req_col[13:7]),
    .req_credit          (ch_req_credit[1]),
    .req_credit_rsv      (ch_req_credit_rsv[1]),
    .wdat_valid          (ch_wdat_valid[1]),
    .wdat_data           (ch_wdat_data[255:128]),
    .wdat_strb           (ch_wdat_strb[31:16]),
    .wdat_credit         (ch_wdat_credit[1]),
    .wdat_buf_credit     (ch_wdat_buf_credit[1]),
    .wack_valid          (ch_wack_valid[1]),
    .wack_port           (ch_wack_port[1]),
    .wack_epoch          (ch_wack_epoch[1]),
    .wack_tag            (ch_wack_tag[15:8]),
    .rret_valid          (ch_rret_valid[1]),
    .rret_port           (ch_rret_port[1]),
    .rret_crit           (ch_rret_crit[1]),
    .rret_epoch          (ch_rret_epoch[1]),
    .rret_tag            (ch_rret_tag[15:8]),
    .rret_data           (ch_rret_data[255:128]),
    .rret_credit         (rret_credit_q[3:2]),
    .dfi_address_p0      (dfi1_address_p0),
    .dfi_address_p1      (dfi1_address_p1),
    .dfi_bank_p0         (dfi1_bank_p0),
    .dfi_bank_p1         (dfi1_bank_p1),
    .dfi_ras_n_p0        (dfi1_ras_n_p0),
    .dfi_ras_n_p1        (dfi1_ras_n_p1),
    .dfi_cas_n_p0        (dfi1_cas_n_p0),
    .dfi_cas_n_p1        (dfi1_cas_n_p1),
    .dfi_we_n_p0         (dfi1_we_n_p0),
    .dfi_we_n_p1         (dfi1_we_n_p1),
    .dfi_cs_n_p0         (dfi1_cs_n_p0),
    .dfi_cs_n_p1         (dfi1_cs_n_p1),
    .dfi_cke_p0          (dfi1_cke_p0),
    .dfi_cke_p1          (dfi1_cke_p1),
    .dfi_odt_p0          (dfi1_odt_p0),
    .dfi_odt_p1          (dfi1_odt_p1),
    .dfi_wrdata_en_p0    (dfi1_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi1_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi1_wrdata_p0),
    .dfi_wrdata_p1       (dfi1_wrdata_p1),
    .dfi_wrdata_mask_p0  (dfi1_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi1_wrdata_mask_p1),
    .dfi_rddata_en_p0    (dfi1_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi1_rddata_en_p1),
    .dfi_rddata_w0       (dfi1_rddata_w0),
    .dfi_rddata_w1       (dfi1_rddata_w1),
    .dfi_rddata_valid_w0 (dfi1_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi1_rddata_valid_w1),
    .dfi_init_start      (dfi1_init_start),
    .dfi_init_complete   (dfi1_init_complete),
    .ring_in_valid       (ring_hop_valid[1]),
    .ring_in_data        (ring_hop_data[15:8]),
    .ring_out_valid      (ring_chan_valid[1]),
    .ring_out_data       (ring_chan_data[15:8])
  );

  dmc_channel u_ch2 (
    .ctl_clk             (ctl_clk_root),
    .ring_clk            (ring_clk_root),
    .ctl_rst_n           (ctl_rst_sync_n),
    .ring_rst_n          (ring_rst_sync_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[17:12]),
    .scan_out            (scan_out[17:12]),
    .req_valid           (ch_req_valid[2]),
    .req_write           (ch_req_write[2]),
    .req_crit            (ch_req_crit[2]),
    .req_rsv             (ch_req_rsv[2]),
    .req_port            (ch_req_port[2]),
    .req_epoch           (ch_req_epoch[2]),
    .req_tag             (ch_req_tag[23:16]),
    .req_len             (ch_req_len[8:6]),
    .req_bank            (ch_req_bank[8:6]),
    .req_row             (ch_req_row[38:26]),
    .req_col             (ch_req_col[20:14]),
    .req_credit          (ch_req_credit[2]),
    .req_credit_rsv      (ch_req_credit_rsv[2]),
    .wdat_valid          (ch_wdat_valid[2]),
    .wdat_data           (ch_wdat_data[383:256]),
    .wdat_strb           (ch_wdat_strb[47:32]),
    .wdat_credit         (ch_wdat_credit[2]),
    .wdat_buf_credit     (ch_wdat_buf_credit[2]),
    .wack_valid          (ch_wack_valid[2]),
    .wack_port           (ch_wack_port[2]),
    .wack_epoch          (ch_wack_epoch[2]),
    .wack_tag            (ch_wack_tag[23:16]),
    .rret_valid          (ch_rret_valid[2]),
    .rret_port           (ch_rret_port[2]),
    .rret_crit           (ch_rret_crit[2]),
    .rret_epoch          (ch_rret_epoch[2]),
    .rret_tag            (ch_rret_tag[23:16]),
    .rret_data           (ch_rret_data[383:256]),
    .rret_credit         (rret_credit_q[5:4]),
    .dfi_address_p0      (dfi2_address_p0),
    .dfi_address_p1      (dfi2_address_p1),
    .dfi_bank_p0         (dfi2_bank_p0),
    .dfi_bank_p1         (dfi2_bank_p1),
    .dfi_ras_n_p0        (dfi2_ras_n_p0),
    .dfi_ras_n_p1        (dfi2_ras_n_p1),
    .dfi_cas_n_p0        (dfi2_cas_n_p0),
    .dfi_cas_n_p1        (dfi2_cas_n_p1),
    .dfi_we_n_p0         (dfi2_we_n_p0),
    .dfi_we_n_p1         (dfi2_we_n_p1),
    .dfi_cs_n_p0         (dfi2_cs_n_p0),
    .dfi_cs_n_p1         (dfi2_cs_n_p1),
    .dfi_cke_p0          (dfi2_cke_p0),
    .dfi_cke_p1          (dfi2_cke_p1),
    .dfi_odt_p0          (dfi2_odt_p0),
    .dfi_odt_p1          (dfi2_odt_p1),
    .dfi_wrdata_en_p0    (dfi2_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi2_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi2_wrdata_p0),
    .dfi_wrdata_p1       (dfi2_wrdata_p1),
    .dfi_wrdata_mask_p0  (dfi2_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi2_wrdata_mask_p1),
    .dfi_rddata_en_p0    (dfi2_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi2_rddata_en_p1),
    .dfi_rddata_w0       (dfi2_rddata_w0),
    .dfi_rddata_w1       (dfi2_rddata_w1),
    .dfi_rddata_valid_w0 (dfi2_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi2_rddata_valid_w1),
    .dfi_init_start      (dfi2_init_start),
    .dfi_init_complete   (dfi2_init_complete),
    .ring_in_valid       (ring_hop_valid[2]),
    .ring_in_data        (ring_hop_data[23:16]),
    .ring_out_valid      (ring_chan_valid[2]),
    .ring_out_data       (ring_chan_data[23:16])
  );

  dmc_channel u_ch3 (
    .ctl_clk             (ctl_clk_root),
    .ring_clk            (ring_clk_root),
    .ctl_rst_n           (ctl_rst_sync_n),
    .ring_rst_n          (ring_rst_sync_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:18]),
    .scan_out            (scan_out[23:18]),
    .req_valid           (ch_req_valid[3]),
    .req_write           (ch_req_write[3]),
    .req_crit            (ch_req_crit[3]),
    .req_rsv             (ch_req_rsv[3]),
    .req_port            (ch_req_port[3]),
    .req_epoch           (ch_req_epoch[3]),
    .req_tag             (ch_req_tag[31:24]),
    .req_len             (ch_req_len[11:9]),
    .req_bank            (ch_req_bank[11:9]),
    .req_row             (ch_req_row[51:39]),
    .req_col             (ch_req_col[27:21]),
    .req_credit          (ch_req_credit[3]),
    .req_credit_rsv      (ch_req_credit_rsv[3]),
    .wdat_valid          (ch_wdat_valid[3]),
    .wdat_data           (ch_wdat_data[511:384]),
    .wdat_strb           (ch_wdat_strb[63:48]),
    .wdat_credit         (ch_wdat_credit[3]),
    .wdat_buf_credit     (ch_wdat_buf_credit[3]),
    .wack_valid          (ch_wack_valid[3]),
    .wack_port           (ch_wack_port[3]),
    .wack_epoch          (ch_wack_epoch[3]),
    .wack_tag            (ch_wack_tag[31:24]),
    .rret_valid          (ch_rret_valid[3]),
    .rret_port           (ch_rret_port[3]),
    .rret_crit           (ch_rret_crit[3]),
    .rret_epoch          (ch_rret_epoch[3]),
    .rret_tag            (ch_rret_tag[31:24]),
    .rret_data           (ch_rret_data[511:384]),
    .rret_credit         (rret_credit_q[7:6]),
    .dfi_address_p0      (dfi3_address_p0),
    .dfi_address_p1      (dfi3_address_p1),
    .dfi_bank_p0         (dfi3_bank_p0),
    .dfi_bank_p1         (dfi3_bank_p1),
    .dfi_ras_n_p0        (dfi3_ras_n_p0),
    .dfi_ras_n_p1        (dfi3_ras_n_p1),
    .dfi_cas_n_p0        (dfi3_cas_n_p0),
    .dfi_cas_n_p1        (dfi3_cas_n_p1),
    .dfi_we_n_p0         (dfi3_we_n_p0),
    .dfi_we_n_p1         (dfi3_we_n_p1),
    .dfi_cs_n_p0         (dfi3_cs_n_p0),
    .dfi_cs_n_p1         (dfi3_cs_n_p1),
    .dfi_cke_p0          (dfi3_cke_p0),
    .dfi_cke_p1          (dfi3_cke_p1),
    .dfi_odt_p0          (dfi3_odt_p0),
    .dfi_odt_p1          (dfi3_odt_p1),
    .dfi_wrdata_en_p0    (dfi3_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi3_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi3_wrdata_p0),
    .dfi_wrdata_p1       (dfi3_wrdata_p1),
    .dfi_wrdata_mask_p0  (dfi3_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi3_wrdata_mask_p1),
    .dfi_rddata_en_p0    (dfi3_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi3_rddata_en_p1),
    .dfi_rddata_w0       (dfi3_rddata_w0),
    .dfi_rddata_w1       (dfi3_rddata_w1),
    .dfi_rddata_valid_w0 (dfi3_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi3_rddata_valid_w1),
    .dfi_init_start      (dfi3_init_start),
    .dfi_init_complete   (dfi3_init_complete),
    .ring_in_valid       (ring_hop_valid[3]),
    .ring_in_data        (ring_hop_data[31:24]),
    .ring_out_valid      (ring_chan_valid[3]),
    .ring_out_data       (ring_chan_data[31:24])
  );

endmodule
