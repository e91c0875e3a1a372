// Channel ingress: request and write-data port registers, write staging,
// write-buffer block allocation, credits and write acknowledge.
// A request enters the command queue in the cycle after the port register
// took it, with a free block attached when it is a write. Write bursts
// wait in eight staging places and drain into the write buffer one row
// (half a burst) per cycle, in the order of the write requests.
module ch_ingress #(
  parameter CQ_DEPTH = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         req_valid,
  input  wire         req_write,
  input  wire         req_crit,
  input  wire         req_rsv,
  input  wire         req_port,
  input  wire         req_epoch,
  input  wire [7:0]   req_tag,
  input  wire [2:0]   req_len,
  input  wire [2:0]   req_bank,
  input  wire [12:0]  req_row,
  input  wire [6:0]   req_col,
  output reg          req_credit,
  output reg          req_credit_rsv,

  input  wire         wdat_valid,
  input  wire [127:0] wdat_data,
  input  wire [15:0]  wdat_strb,
  output reg          wdat_credit,
  output reg          wdat_buf_credit,

  output reg          wack_valid,
  output reg          wack_port,
  output reg          wack_epoch,
  output reg  [7:0]   wack_tag,

  output wire         enq_valid,
  output wire         enq_write,
  output wire         enq_crit,
  output wire         enq_rsv,
  output wire         enq_port,
  output wire         enq_epoch,
  output wire [7:0]   enq_tag,
  output wire [2:0]   enq_len,
  output wire [2:0]   enq_bank,
  output wire [12:0]  enq_row,
  output wire [6:0]   enq_col,
  output wire [3:0]   enq_block,
  output reg          wdone_valid,
  output reg  [3:0]   wdone_block,
  input  wire         entry_free,
  input  wire         entry_free_rsv,

  input  wire         init_done,

  input  wire         blk_free_valid,
  input  wire [3:0]   blk_free_block,

  output wire         stage_row_valid,
  output wire [7:0]   stage_row_addr,
  output wire [63:0]  stage_row_data,
  output wire [7:0]   stage_row_mask
);

  localparam PLACES = 8;

  // Request port register
  reg         req_valid_q;
  reg         req_write_q;
  reg         req_crit_q;
  reg         req_rsv_q;
  reg         req_port_q;
  reg         req_epoch_q;
  reg [7:0]   req_tag_q;
  reg [2:0]   req_len_q;
  reg [2:0]   req_bank_q;
  reg [12:0]  req_row_q;
  reg [6:0]   req_col_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_write_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      req_write_q <= req_write;
    end
  end

  always @(posedge clk) begin
    req_crit_q <= req_crit;
    req_rsv_q <= req_rsv;
    req_port_q <= req_port;
    req_epoch_q <= req_epoch;
    req_tag_q <= req_tag;
    req_len_q <= req_len;
    req_bank_q <= req_bank;
    req_row_q <= req_row;
    req_col_q <= req_col;
  end

  // Write data port register
  reg         wdat_valid_q;
  reg [127:0] wdat_data_q;
  reg [15:0]  wdat_strb_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdat_valid_q <= 1'b0;
    end else begin
      wdat_valid_q <= wdat_valid;
    end
  end

  always @(posedge clk) begin
    wdat_data_q <= wdat_data;
    wdat_strb_q <= wdat_strb;
  end

  // Block allocation
  reg  [15:0] free_blocks;
  reg  [3:0]  alloc_block;
  integer     scan;

  always @(*) begin
    alloc_block = 4'd0;
    for (scan = 15; scan >= 0; scan = scan - 1) begin
      if (free_blocks[scan]) begin
        alloc_block = scan[3:0];
      end
    end
  end

  wire write_arrives = req_valid_q & req_write_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_blocks <= 16'hffff;
    end else begin
      free_blocks <= (free_blocks & ~({15'd0, write_arrives} << alloc_block))
                   | ({15'd0, blk_free_valid} << blk_free_block);
    end
  end

  // Enqueue
  assign enq_valid = req_valid_q;
  assign enq_write = req_write_q;
  assign enq_crit = req_crit_q;
  assign enq_rsv = req_rsv_q;
  assign enq_port = req_port_q;
  assign enq_epoch = req_epoch_q;
  assign enq_tag = req_tag_q;
  assign enq_len = req_len_q;
  assign enq_bank = req_bank_q;
  assign enq_row = req_row_q;
  assign enq_col = req_col_q;
  assign enq_block = alloc_block;

  // Write order, one entry per write whose data is not yet all buffered
  reg  [16:0] order_entry [0:15];
  reg  [4:0]  order_wr_ptr;
  reg  [4:0]  order_rd_ptr;

  always @(posedge clk) begin
    if (write_arrives) begin
      order_entry[order_wr_ptr[3:0]] <= {alloc_block, req_len_q, req_port_q, req_epoch_q, req_tag_q};
    end
  end

  wire [16:0] order_head = order_entry[order_rd_ptr[3:0]];
  wire [3:0]  head_block = order_head[16:13];
  wire [2:0]  head_len = order_head[12:10];
  wire        head_port = order_head[9];
  wire        head_epoch = order_head[8];
  wire [7:0]  head_tag = order_head[7:0];
  wire        head_valid = (order_wr_ptr != order_rd_ptr);

  // Staging places, each behind its own clock gate
  reg  [3:0]  stage_wr_ptr;
  reg  [3:0]  stage_rd_ptr;
  wire [143:0] place_q [0:PLACES-1];

  genvar place;
  generate
    for (place = 0; place < PLACES; place = place + 1) begin : g_place
      wire place_clk;
      reg [143:0] place_data;

      dmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (wdat_valid_q & (stage_wr_ptr[2:0] == place)),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        place_data <= {wdat_strb_q, wdat_data_q};
      end

      assign place_q[place] = place_data;
    end
  endgenerate

  // Drain, one row per cycle
  reg         half;
  reg  [2:0]  burst_count;
  wire        stage_empty = (stage_wr_ptr == stage_rd_ptr);
  wire        drain = ~stage_empty & head_valid;
  wire [143:0] drain_place = place_q[stage_rd_ptr[2:0]];
  wire        burst_done = drain & half;
  wire        write_done = burst_done & (burst_count == head_len);

  assign stage_row_valid = drain;
  assign stage_row_addr = {head_block, burst_count, half};
  assign stage_row_data = half ? drain_place[127:64] : drain_place[63:0];
  assign stage_row_mask = ~(half ? drain_place[143:136] : drain_place[135:128]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_wr_ptr <= 4'd0;
      stage_rd_ptr <= 4'd0;
      order_wr_ptr <= 5'd0;
      order_rd_ptr <= 5'd0;
      half <= 1'b0;
      burst_count <= 3'd0;
    end else begin
      if (wdat_valid_q) begin
        stage_wr_ptr <= stage_wr_ptr + 4'd1;
      end
      if (write_arrives) begin
        order_wr_ptr <= order_wr_ptr + 5'd1;
      end
      if (drain) begin
        half <= ~half;
      end
      if (burst_done) begin
        stage_rd_ptr <= stage_rd_ptr + 4'd1;
        burst_count <= burst_count + 3'd1;
      end
      if (write_done) begin
        order_rd_ptr <= order_rd_ptr + 5'd1;
        burst_count <= 3'd0;
      end
    end
  end

  // Write done and acknowledge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdone_valid <= 1'b0;
      wack_valid <= 1'b0;
      wdat_credit <= 1'b0;
      wdat_buf_credit <= 1'b0;
    end else begin
      wdone_valid <= write_done;
      wack_valid <= write_done;
      wdat_credit <= burst_done;
      wdat_buf_credit <= blk_free_valid;
    end
  end

  always @(posedge clk) begin
    if (write_done) begin
      wdone_block <= head_block;
      wack_port <= head_port;
      wack_epoch <= head_epoch;
      wack_tag <= head_tag;
    end
  end

  // Queue credits
  localparam [5:0] FIRST_GRANT = CQ_DEPTH - 1;

  reg        credits_started;
  reg  [5:0] credit_owed;
  reg  [1:0] credit_rsv_owed;
  wire       first_grant = init_done & ~credits_started;
  wire       grant = (credit_owed != 6'd0);
  wire       grant_rsv = (credit_rsv_owed != 2'd0);
  wire       free_ordinary = entry_free & ~entry_free_rsv;
  wire       free_kept = entry_free & entry_free_rsv;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_started <= 1'b0;
      credit_owed <= 6'd0;
      credit_rsv_owed <= 2'd0;
      req_credit <= 1'b0;
      req_credit_rsv <= 1'b0;
    end else begin
      if (first_grant) begin
        credits_started <= 1'b1;
      end
      credit_owed <= credit_owed
                   + (first_grant ? FIRST_GRANT : 6'd0)
                   + {5'd0, free_ordinary}
                   - {5'd0, grant};
      credit_rsv_owed <= credit_rsv_owed
                       + {1'b0, first_grant}
                       + {1'b0, free_kept}
                       - {1'b0, grant_rsv};
      req_credit <= grant;
      req_credit_rsv <= grant_rsv;
    end
  end

endmodule
