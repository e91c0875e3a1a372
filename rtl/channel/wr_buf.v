// Write buffer: 256 rows of 64 data bits, 8 byte masks and 8 check bits.
// Rows from the staging are encoded and written through port A. A WRITE
// command reads its burst's two rows through port B in the cycle of the
// command register and the next. The raw rows are registered beside the
// macro pins and corrected in the following cycle for the DFI registers.
module wr_buf (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        stage_row_valid,
  input  wire [7:0]  stage_row_addr,
  input  wire [63:0] stage_row_data,
  input  wire [7:0]  stage_row_mask,

  input  wire [15:0] cfg_ecc_inject,
  output wire        ecc_inject_clear,

  input  wire        cmd_valid,
  input  wire [2:0]  cmd_kind,
  input  wire [3:0]  cmd_block,
  input  wire [2:0]  cmd_burst,
  input  wire        cmd_last,

  output wire        wb_row_valid,
  output wire [63:0] wb_row_data,
  output wire [7:0]  wb_row_mask,

  output reg         blk_free_valid,
  output reg  [3:0]  blk_free_block,

  output reg         stat_ecc_corrected,
  output reg         stat_ecc_uncorrected
);

  localparam [2:0] KIND_WRITE = 3'd2;

  // Encode and error injection
  wire [7:0]  check;
  wire [79:0] encoded;
  reg  [79:0] inject_flip;
  integer     position;

  secded_encode u_encode (
    .payload ({stage_row_mask, stage_row_data}),
    .check   (check)
  );

  assign encoded = {check, stage_row_mask, stage_row_data};

  always @(*) begin
    for (position = 0; position < 80; position = position + 1) begin
      inject_flip[position] = (cfg_ecc_inject[7] & (cfg_ecc_inject[6:0] == position[6:0]))
                            ^ (cfg_ecc_inject[15] & (cfg_ecc_inject[14:8] == position[6:0]));
    end
  end

  // The register clears in the cycle the row is taken, so that the row
  // after it is written clean.
  assign ecc_inject_clear = stage_row_valid & (cfg_ecc_inject[7] | cfg_ecc_inject[15]);

  // Port A register beside the macros
  reg         write_valid;
  reg  [7:0]  write_addr;
  reg  [79:0] write_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_row_valid;
    end
  end

  always @(posedge clk) begin
    if (stage_row_valid) begin
      write_addr <= stage_row_addr;
      write_word <= encoded ^ inject_flip;
    end
  end

  // Port B address: row 0 from the command register, row 1 a cycle later
  wire        read_first = cmd_valid & (cmd_kind == KIND_WRITE);
  reg         read_second;
  reg  [6:0]  second_burst;
  reg         second_last;
  wire        read_enable = read_first | read_second;
  wire [7:0]  read_addr = read_second ? {second_burst, 1'b1} : {cmd_block, cmd_burst, 1'b0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      second_last <= 1'b0;
    end else begin
      read_second <= read_first;
      second_last <= read_first & cmd_last;
    end
  end

  always @(posedge clk) begin
    if (read_first) begin
      second_burst <= {cmd_block, cmd_burst};
    end
  end

  // Macros
  wire [79:0] read_word;
  wire [31:0] unused_low_rdata;
  wire [31:0] unused_high_rdata;
  wire [15:0] unused_check_rdata;

  dmc_sram_256x32 u_sram_low (
    .a_clk   (clk),
    .a_enable(write_valid),
    .a_write (1'b1),
    .a_addr  (write_addr),
    .a_wdata (write_word[31:0]),
    .a_mask  (32'hffffffff),
    .a_rdata (unused_low_rdata),
    .b_clk   (clk),
    .b_enable(read_enable),
    .b_write (1'b0),
    .b_addr  (read_addr),
    .b_wdata (32'd0),
    .b_mask  (32'd0),
    .b_rdata (read_word[31:0])
  );

  dmc_sram_256x32 u_sram_high (
    .a_clk   (clk),
    .a_enable(write_valid),
    .a_write (1'b1),
    .a_addr  (write_addr),
    .a_wdata (write_word[63:32]),
    .a_mask  (32'hffffffff),
    .a_rdata (unused_high_rdata),
    .b_clk   (clk),
    .b_enable(read_enable),
    .b_write (1'b0),
    .b_addr  (read_addr),
    .b_wdata (32'd0),
    .b_mask  (32'd0),
    .b_rdata (read_word[63:32])
  );

  dmc_sram_256x16 u_sram_check (
    .a_clk   (clk),
    .a_enable(write_valid),
    .a_write (1'b1),
    .a_addr  (write_addr),
    .a_wdata (write_word[79:64]),
    .a_mask  (16'hffff),
    .a_rdata (unused_check_rdata),
    .b_clk   (clk),
    .b_enable(read_enable),
    .b_write (1'b0),
    .b_addr  (read_addr),
    .b_wdata (16'd0),
    .b_mask  (16'd0),
    .b_rdata (read_word[79:64])
  );

  // Raw row register beside the B_DOUT pins. It loads every cycle with no
  // enable, so that nothing but wire sits between the pins and the flops;
  // the macro holds its output between reads.
  reg  [79:0] raw_row;
  reg         raw_pending;
  reg         raw_valid;

  always @(posedge clk) begin
    raw_row <= read_word;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_pending <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      raw_pending <= read_enable;
      raw_valid <= raw_pending;
    end
  end

  // Correction
  wire [71:0] fixed;
  wire        corrected;
  wire        uncorrectable;

  secded_decode u_decode (
    .codeword      (raw_row),
    .payload       (fixed),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign wb_row_valid = raw_valid;
  assign wb_row_data = fixed[63:0];
  assign wb_row_mask = uncorrectable ? 8'hff : fixed[71:64];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ecc_corrected <= 1'b0;
      stat_ecc_uncorrected <= 1'b0;
    end else begin
      stat_ecc_corrected <= raw_valid & corrected;
      stat_ecc_uncorrected <= raw_valid & uncorrectable;
    end
  end

  // Block release after the last row of a block's last burst is read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_free_valid <= 1'b0;
    end else begin
      blk_free_valid <= second_last;
    end
  end

  always @(posedge clk) begin
    if (second_last) begin
      blk_free_block <= second_burst[6:3];
    end
  end

endmodule
