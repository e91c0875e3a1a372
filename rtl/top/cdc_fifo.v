// Gray-pointer FIFO between two asynchronous clocks.
// The storage is written on wr_clk and read straight out on rd_clk, with
// each side seeing the other's pointer through dmc_sync2 and one more
// register, which holds it already converted to binary. The two clears come
// from a reset handshake, which holds both ends clear after a reset of
// either side until both are clear. The extra register makes the pointer
// arrive no earlier than that handshake's request (also two flops), so the
// multi-bit jump of a pointer cleared by an asynchronous reset is masked by
// the clear. The free entry at the write pointer is written in every cycle
// that the FIFO is not full, and a push only moves the pointer, which keeps
// the push off the storage enables. Each entry has a clock gate of its own
// in place of an enable mux.
module cdc_fifo #(
  parameter WIDTH     = 38,
  parameter ADDR_BITS = 3,
  parameter HEAD_REG  = 0
) (
  input  wire                 scan_en,

  input  wire                 wr_clk,
  input  wire                 wr_rst_n,
  input  wire                 wr_clear,
  input  wire                 wr_push,
  input  wire [WIDTH-1:0]     wr_data,
  output wire                 wr_full,
  output wire                 wr_room_next,

  input  wire                 rd_clk,
  input  wire                 rd_rst_n,
  input  wire                 rd_clear,
  input  wire                 rd_pop,
  output wire [WIDTH-1:0]     rd_data,
  output wire                 rd_valid,
  output wire                 rd_held,
  output wire [ADDR_BITS:0]   rd_count
);

  localparam DEPTH = 1 << ADDR_BITS;
  localparam PTR   = ADDR_BITS + 1;

  wire [WIDTH-1:0] storage [0:DEPTH-1];

  // Write side
  reg  [PTR-1:0] wr_bin;
  reg  [PTR-1:0] wr_gray;
  wire [PTR-1:0] rd_gray_sync;
  reg  [PTR-1:0] rd_bin_sync;
  reg  [PTR-1:0] rd_bin_seen;
  wire [PTR-1:0] wr_bin_plus;
  wire [PTR-1:0] wr_used;
  wire           push_ok;
  integer        i;
  reg  [PTR-1:0] rd_bin;
  reg  [PTR-1:0] rd_gray;
  wire [PTR-1:0] wr_gray_sync;
  reg  [PTR-1:0] wr_bin_sync;
  reg  [PTR-1:0] wr_bin_seen;
  wire [PTR-1:0] rd_bin_plus;
  wire           pop_ok;
  integer        j;

  assign wr_used     = wr_bin - rd_bin_seen;
  assign wr_full     = wr_clear | (wr_used == DEPTH[PTR-1:0]);
  assign push_ok     = wr_push & ~wr_full;
  assign wr_bin_plus = wr_bin + {{(PTR-1){1'b0}}, 1'b1};

  // Room in the next cycle, for a registered ready. The push only picks
  // between two compares of the present fill, so it stays late.
  assign wr_room_next = ~wr_clear & (push_ok ? (wr_used != DEPTH[PTR-1:0] - 1'b1) : (wr_used != DEPTH[PTR-1:0]));

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= {PTR{1'b0}};
      wr_gray <= {PTR{1'b0}};
    end else if (wr_clear) begin
      wr_bin  <= {PTR{1'b0}};
      wr_gray <= {PTR{1'b0}};
    end else if (push_ok) begin
      wr_bin  <= wr_bin_plus;
      wr_gray <= wr_bin_plus ^ (wr_bin_plus >> 1);
    end
  end

  // Storage, one clock gate per entry
  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry_data;

      dmc_clock_gate u_gate (
        .clk         (wr_clk),
        .enable      (~wr_full & (wr_bin[ADDR_BITS-1:0] == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= wr_data;
      end

      assign storage[e] = entry_data;
    end
  endgenerate

  dmc_sync2 #(.WIDTH(PTR)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always @(*) begin
    rd_bin_sync[PTR-1] = rd_gray_sync[PTR-1];
    for (i = PTR - 2; i >= 0; i = i - 1) begin
      rd_bin_sync[i] = rd_bin_sync[i+1] ^ rd_gray_sync[i];
    end
  end

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_bin_seen <= {PTR{1'b0}};
    end else begin
      rd_bin_seen <= rd_bin_sync;
    end
  end

  // Read side. The entry at the read pointer is chosen by a one-hot copy
  // of its low bits, so the wide read needs no decode.
  reg [DEPTH-1:0] rd_select;
  reg [WIDTH-1:0] oldest;
  integer         n;

  always @(*) begin
    oldest = {WIDTH{1'b0}};
    for (n = 0; n < DEPTH; n = n + 1) begin
      oldest = oldest | ({WIDTH{rd_select[n]}} & storage[n]);
    end
  end

  wire           stored;
  wire           move;

  // With HEAD_REG the oldest word waits in a register, so the reader
  // starts from flops; rd_count then leaves that word out. rd_held is
  // rd_valid without the clear, for a reader that applies the clear late.
  assign rd_count = rd_clear ? {PTR{1'b0}} : (wr_bin_seen - rd_bin);
  assign stored   = ~rd_clear & (wr_bin_seen != rd_bin);

  generate
    if (HEAD_REG != 0) begin : g_head
      reg             head_valid;
      reg [WIDTH-1:0] head_data;

      assign move     = stored & (~head_valid | rd_pop);
      assign rd_valid = head_valid & ~rd_clear;
      assign rd_held  = head_valid;
      assign rd_data  = head_data;

      always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
          head_valid <= 1'b0;
        end else if (rd_clear) begin
          head_valid <= 1'b0;
        end else if (move) begin
          head_valid <= 1'b1;
        end else if (rd_pop) begin
          head_valid <= 1'b0;
        end
      end

      wire head_clk;

      dmc_clock_gate u_head_gate (
        .clk         (rd_clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      always @(posedge head_clk) begin
        head_data <= oldest;
      end
    end else begin : g_direct
      assign move     = rd_pop & stored;
      assign rd_valid = stored;
      assign rd_held  = wr_bin_seen != rd_bin;
      assign rd_data  = oldest;
    end
  endgenerate

  assign pop_ok      = move;
  assign rd_bin_plus = rd_bin + {{(PTR-1){1'b0}}, 1'b1};

  // The read pointers sit behind a clock gate, so a late pop only reaches
  // the gate's enable and not a mux in front of every pointer bit.
  wire rd_pointer_clk;

  dmc_clock_gate u_rd_pointer_gate (
    .clk         (rd_clk),
    .enable      (rd_clear | pop_ok),
    .test_enable (scan_en),
    .gated_clk   (rd_pointer_clk)
  );

  always @(posedge rd_pointer_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin    <= {PTR{1'b0}};
      rd_gray   <= {PTR{1'b0}};
      rd_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (rd_clear) begin
      rd_bin    <= {PTR{1'b0}};
      rd_gray   <= {PTR{1'b0}};
      rd_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else begin
      rd_bin    <= rd_bin_plus;
      rd_gray   <= rd_bin_plus ^ (rd_bin_plus >> 1);
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end
  end

  dmc_sync2 #(.WIDTH(PTR)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always @(*) begin
    wr_bin_sync[PTR-1] = wr_gray_sync[PTR-1];
    for (j = PTR - 2; j >= 0; j = j - 1) begin
      wr_bin_sync[j] = wr_bin_sync[j+1] ^ wr_gray_sync[j];
    end
  end

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_bin_seen <= {PTR{1'b0}};
    end else begin
      wr_bin_seen <= wr_bin_sync;
    end
  end

endmodule
