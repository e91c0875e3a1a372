// Two-port 256x16 SRAM with bit write mask
module dmc_sram_256x16 (
  input  wire          a_clk,
  input  wire          a_enable,
  input  wire          a_write,
  input  wire [7:0]     a_addr,
  input  wire [15:0]    a_wdata,
  input  wire [15:0]    a_mask,
  output wire [15:0]    a_rdata,
  input  wire          b_clk,
  input  wire          b_enable,
  input  wire          b_write,
  input  wire [7:0]     b_addr,
  input  wire [15:0]    b_wdata,
  input  wire [15:0]    b_mask,
  output wire [15:0]    b_rdata
);

  // A read takes effect when the enable is high and write is low; the
  // read data is held until the next read of that port.
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        (a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
