// AXI4 slave port on fab_clk
module axi_port (
  input  wire         scan_en,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctl_up,
  input  wire [3:0]   threshold,

  input  wire [5:0]   awid,
  input  wire [31:0]  awaddr,
  input  wire [7:0]   awlen,
  input  wire [2:0]   awsize,
  input  wire [1:0]   awburst,
  input  wire [3:0]   awqos,
  input  wire         awvalid,
  output wire         awready,
  input  wire [127:0] wdata,
  input  wire [15:0]  wstrb,
  input  wire         wlast,
  input  wire         wvalid,
  output wire         wready,
  output wire [5:0]   bid,
  output wire [1:0]   bresp,
  output wire         bvalid,
  input  wire         bready,
  input  wire [5:0]   arid,
  input  wire [31:0]  araddr,
  input  wire [7:0]   arlen,
  input  wire [2:0]   arsize,
  input  wire [1:0]   arburst,
  input  wire [3:0]   arqos,
  input  wire         arvalid,
  output wire         arready,
  output wire [5:0]   rid,
  output wire [127:0] rdata,
  output wire [1:0]   rresp,
  output wire         rlast,
  output wire         rvalid,
  input  wire         rready,

  output wire         ar_push,
  output wire [37:0]  ar_data,
  input  wire         ar_full,
  output wire         aw_push,
  output wire [37:0]  aw_data,
  input  wire         aw_full,
  output wire         w_push,
  output wire [143:0] w_data,
  input  wire         w_room_next,

  input  wire [8:0]   read_commit,
  input  wire [6:0]   write_commit,
  output wire         rob_issue,
  output wire [7:0]   rob_slot,
  input  wire [127:0] sram_data,

  output wire         count_decerr_read,
  output wire         count_slverr_read,
  output wire         count_decerr_write,
  output wire         count_slverr_write
);

  wire read_idle;
  wire write_idle;
  reg  flush;

  // Outstanding requests are answered with SLVERR after a controller reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
    end else begin
      flush <= ~ctl_up | (flush & ~(read_idle & write_idle));
    end
  end

  axi_read u_read (
    .scan_en      (scan_en),
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_up       (ctl_up),
    .flush        (flush),
    .threshold    (threshold),
    .arid         (arid),
    .araddr       (araddr),
    .arlen        (arlen),
    .arsize       (arsize),
    .arburst      (arburst),
    .arqos        (arqos),
    .arvalid      (arvalid),
    .arready      (arready),
    .rid          (rid),
    .rdata        (rdata),
    .rresp        (rresp),
    .rlast        (rlast),
    .rvalid       (rvalid),
    .rready       (rready),
    .req_push     (ar_push),
    .req_data     (ar_data),
    .req_full     (ar_full),
    .commit_count (read_commit),
    .rob_issue    (rob_issue),
    .rob_slot     (rob_slot),
    .sram_data    (sram_data),
    .idle         (read_idle),
    .count_decerr (count_decerr_read),
    .count_slverr (count_slverr_read)
  );

  axi_write u_write (
    .scan_en      (scan_en),
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_up       (ctl_up),
    .flush        (flush),
    .threshold    (threshold),
    .awid         (awid),
    .awaddr       (awaddr),
    .awlen        (awlen),
    .awsize       (awsize),
    .awburst      (awburst),
    .awqos        (awqos),
    .awvalid      (awvalid),
    .awready      (awready),
    .wdata        (wdata),
    .wstrb        (wstrb),
    .wlast        (wlast),
    .wvalid       (wvalid),
    .wready       (wready),
    .bid          (bid),
    .bresp        (bresp),
    .bvalid       (bvalid),
    .bready       (bready),
    .req_push     (aw_push),
    .req_data     (aw_data),
    .req_full     (aw_full),
    .burst_push   (w_push),
    .burst_data   (w_data),
    .burst_room_next (w_room_next),
    .commit_count (write_commit),
    .idle         (write_idle),
    .count_decerr (count_decerr_write),
    .count_slverr (count_slverr_write)
  );

endmodule
