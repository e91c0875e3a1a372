// Gray-coded count from a source clock into an asynchronous destination.
// The source advances the count by at most one per cycle. Both clears come
// from a reset handshake that holds both ends clear until both are clear.
// As in cdc_fifo, the destination adds a third register, holding the count
// in binary, so that a count cleared by the source's asynchronous reset is
// never used ahead of that reset's own two-flop request.
module cdc_count #(
  parameter BITS = 9
) (
  input  wire            scan_en,

  input  wire            src_clk,
  input  wire            src_rst_n,
  input  wire            src_clear,
  input  wire            src_advance,
  output reg  [BITS-1:0] src_count,

  input  wire            dst_clk,
  input  wire            dst_rst_n,
  input  wire            dst_clear,
  output wire [BITS-1:0] dst_count
);

  reg  [BITS-1:0] src_gray;
  wire [BITS-1:0] src_plus;
  wire [BITS-1:0] src_plus_gray;
  wire [BITS-1:0] dst_sync;
  reg  [BITS-1:0] dst_bin;
  reg  [BITS-1:0] dst_late;
  integer         i;

  assign src_plus      = src_count + {{(BITS-1){1'b0}}, 1'b1};
  assign src_plus_gray = src_plus ^ (src_plus >> 1);

  // The count sits behind a clock gate, so the late advance drives only
  // the gate's enable and not a mux in front of every bit.
  wire count_clk;

  dmc_clock_gate u_count_gate (
    .clk         (src_clk),
    .enable      (src_clear | src_advance),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_count <= {BITS{1'b0}};
      src_gray  <= {BITS{1'b0}};
    end else if (src_clear) begin
      src_count <= {BITS{1'b0}};
      src_gray  <= {BITS{1'b0}};
    end else begin
      src_count <= src_plus;
      src_gray  <= src_plus_gray;
    end
  end

  dmc_sync2 #(.WIDTH(BITS)) u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_gray),
    .q     (dst_sync)
  );

  always @(*) begin
    dst_bin[BITS-1] = dst_sync[BITS-1];
    for (i = BITS - 2; i >= 0; i = i - 1) begin
      dst_bin[i] = dst_bin[i+1] ^ dst_sync[i];
    end
  end

  always @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_late <= {BITS{1'b0}};
    end else begin
      dst_late <= dst_bin;
    end
  end

  assign dst_count = dst_clear ? {BITS{1'b0}} : dst_late;

endmodule
