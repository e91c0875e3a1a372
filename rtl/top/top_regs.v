// Top registers on fab_clk behind the ring node's register port
module top_regs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_done,
  output reg  [31:0] reg_rdata,
  output reg         reg_error,

  output reg  [3:0]  threshold0,
  output reg  [3:0]  threshold1,

  input  wire [1:0]  decerr0,
  input  wire [1:0]  decerr1,
  input  wire [1:0]  slverr0,
  input  wire [1:0]  slverr1
);

  localparam ADDR_ID         = 8'h00;
  localparam ADDR_THRESHOLD0 = 8'h04;
  localparam ADDR_THRESHOLD1 = 8'h05;
  localparam ADDR_DECERR0    = 8'h10;
  localparam ADDR_DECERR1    = 8'h11;
  localparam ADDR_SLVERR0    = 8'h12;
  localparam ADDR_SLVERR1    = 8'h13;
  localparam ID_VALUE        = 32'h544d4430;

  wire [15:0] decerr_count0;
  wire [15:0] decerr_count1;
  wire [15:0] slverr_count0;
  wire [15:0] slverr_count1;

  top_counter u_decerr0 (.clk(clk), .rst_n(rst_n), .events(decerr0), .count(decerr_count0));
  top_counter u_decerr1 (.clk(clk), .rst_n(rst_n), .events(decerr1), .count(decerr_count1));
  top_counter u_slverr0 (.clk(clk), .rst_n(rst_n), .events(slverr0), .count(slverr_count0));
  top_counter u_slverr1 (.clk(clk), .rst_n(rst_n), .events(slverr1), .count(slverr_count1));

  // Access, answered in the next cycle
  reg [31:0] read_value;
  reg        known;
  reg        writable;

  always @(*) begin
    read_value = 32'd0;
    known      = 1'b1;
    writable   = 1'b0;
    case (reg_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_THRESHOLD0: begin
        read_value = {28'd0, threshold0};
        writable   = 1'b1;
      end
      ADDR_THRESHOLD1: begin
        read_value = {28'd0, threshold1};
        writable   = 1'b1;
      end
      ADDR_DECERR0: begin
        read_value = {16'd0, decerr_count0};
      end
      ADDR_DECERR1: begin
        read_value = {16'd0, decerr_count1};
      end
      ADDR_SLVERR0: begin
        read_value = {16'd0, slverr_count0};
      end
      ADDR_SLVERR1: begin
        read_value = {16'd0, slverr_count1};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done   <= 1'b0;
      reg_rdata  <= 32'd0;
      reg_error  <= 1'b0;
      threshold0 <= 4'd8;
      threshold1 <= 4'd8;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_rdata <= read_value;
        reg_error <= ~known | (reg_write & ~writable);
        if (reg_write & (reg_addr == ADDR_THRESHOLD0)) begin
          threshold0 <= reg_wdata[3:0];
        end
        if (reg_write & (reg_addr == ADDR_THRESHOLD1)) begin
          threshold1 <= reg_wdata[3:0];
        end
      end
    end
  end

endmodule
