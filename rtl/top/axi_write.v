// AXI write side of one port: AW register, request split, W packing, B.
// W beats are merged by their strobes into 16-byte bursts, which enter the
// W crossing in request order. B follows in AW order once the last W beat
// has arrived and the acknowledge count from the controller clock has
// passed every tag of the write. While the controller clock domain is in
// reset, or until every B owed has been taken after it, the remaining W
// beats of accepted writes are taken and dropped and every B is SLVERR.
module axi_write (
  input  wire         scan_en,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctl_up,
  input  wire         flush,
  input  wire [3:0]   threshold,

  input  wire [5:0]   awid,
  input  wire [31:0]  awaddr,
  input  wire [7:0]   awlen,
  input  wire [2:0]   awsize,
  input  wire [1:0]   awburst,
  input  wire [3:0]   awqos,
  input  wire         awvalid,
  output reg          awready,

  input  wire [127:0] wdata,
  input  wire [15:0]  wstrb,
  input  wire         wlast,
  input  wire         wvalid,
  output reg          wready,

  output reg  [5:0]   bid,
  output reg  [1:0]   bresp,
  output reg          bvalid,
  input  wire         bready,

  output wire         req_push,
  output wire [37:0]  req_data,
  input  wire         req_full,

  output wire         burst_push,
  output wire [143:0] burst_data,
  input  wire         burst_room_next,

  input  wire [6:0]   commit_count,

  output wire         idle,
  output wire         count_decerr,
  output wire         count_slverr
);

  localparam RESP_SLVERR = 2'b10;
  localparam RESP_DECERR = 2'b11;

  wire blocked;

  assign blocked = flush | ~ctl_up;

  // AW register
  reg         in_valid;
  reg  [5:0]  in_id;
  reg  [31:0] in_addr;
  reg  [7:0]  in_len;
  reg  [2:0]  in_size;
  reg  [1:0]  in_burst;
  reg         in_crit;
  wire        aw_take;
  wire        consume;
  wire        in_valid_next;

  assign aw_take       = awvalid & awready;
  assign in_valid_next = (in_valid & ~consume) | aw_take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      awready  <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      awready  <= ~blocked & ~in_valid_next;
    end
  end

  wire in_clk;

  dmc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_id    <= awid;
    in_addr  <= awaddr;
    in_len   <= awlen;
    in_size  <= awsize;
    in_burst <= awburst;
    in_crit  <= awqos >= threshold;
  end

  // Decode
  wire [1:0]  dec_resp;
  wire [27:0] dec_first;
  wire [7:0]  dec_burst_mask;
  wire [8:0]  dec_count;
  wire [11:0] dec_beat_mask;
  wire [11:0] dec_beat_addr;

  axi_decode u_decode (
    .addr        (in_addr),
    .len         (in_len),
    .size        (in_size),
    .burst       (in_burst),
    .resp        (dec_resp),
    .first_burst (dec_first),
    .burst_mask  (dec_burst_mask),
    .burst_count (dec_count),
    .beat_mask   (dec_beat_mask),
    .beat_addr   (dec_beat_addr)
  );

  // Records, read by the packer and then by B
  wire [5:0]  rec_id        [0:7];
  wire [7:0]  rec_len       [0:7];
  wire [2:0]  rec_size      [0:7];
  wire [11:0] rec_beat_mask [0:7];
  wire [11:0] rec_beat_addr [0:7];
  wire [1:0]  rec_resp      [0:7];
  wire [6:0]  rec_tag_end   [0:7];
  reg  [7:0]  rec_split_done;
  reg  [3:0]  rec_wr;
  reg  [3:0]  pack_ptr;
  reg  [3:0]  b_ptr;
  reg  [2:0]  split_index;
  wire        rec_room;
  wire        split_busy;
  wire        split_load;
  wire        split_finish;
  wire [6:0]  tag_alloc;
  reg  [6:0]  b_tag;
  wire        pack_done;
  wire        b_load;

  assign rec_room   = (rec_wr - b_ptr) != 4'd8;
  assign consume    = in_valid & rec_room & (blocked | ~split_busy);
  assign split_load = consume & ~blocked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr         <= 4'd0;
      pack_ptr       <= 4'd0;
      b_ptr          <= 4'd0;
      split_index    <= 3'd0;
      rec_split_done <= 8'd0;
    end else begin
      rec_wr   <= rec_wr + {3'd0, consume};
      pack_ptr <= pack_ptr + {3'd0, pack_done};
      b_ptr    <= b_ptr + {3'd0, b_load};
      if (split_load) begin
        split_index <= rec_wr[2:0];
      end
      if (consume) begin
        rec_split_done[rec_wr[2:0]] <= 1'b0;
      end
      if (split_finish) begin
        rec_split_done[split_index] <= 1'b1;
      end
    end
  end

  // Record fields and tag ends, each behind its own clock gate
  genvar r;

  generate
    for (r = 0; r < 8; r = r + 1) begin : g_rec
      wire       rec_clk;
      wire       end_clk;
      reg [42:0] fields;
      reg [6:0]  tag_end;

      dmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (consume & (rec_wr[2:0] == r)),
        .test_enable (scan_en),
        .gated_clk   (rec_clk)
      );

      dmc_clock_gate u_end_gate (
        .clk         (clk),
        .enable      (split_finish & (split_index == r)),
        .test_enable (scan_en),
        .gated_clk   (end_clk)
      );

      always @(posedge rec_clk) begin
        fields <= {in_id, in_len, in_size, dec_beat_mask, dec_beat_addr, dec_resp};
      end

      always @(posedge end_clk) begin
        tag_end <= tag_alloc + 7'd1;
      end

      assign rec_id[r]        = fields[42:37];
      assign rec_len[r]       = fields[36:29];
      assign rec_size[r]      = fields[28:26];
      assign rec_beat_mask[r] = fields[25:14];
      assign rec_beat_addr[r] = fields[13:2];
      assign rec_resp[r]      = fields[1:0];
      assign rec_tag_end[r]   = tag_end;
    end
  endgenerate

  // Request split
  axi_split #(
    .PER_BURST (0),
    .PTR_BITS  (7),
    .SPACE     (64)
  ) u_split (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (~ctl_up),
    .load       (split_load),
    .load_burst (dec_first),
    .load_mask  (dec_burst_mask),
    .load_count (dec_count),
    .load_crit  (in_crit),
    .load_error (dec_resp != 2'b00),
    .busy       (split_busy),
    .finish     (split_finish),
    .free_ptr   (b_tag),
    .alloc_ptr  (tag_alloc),
    .req_push   (req_push),
    .req_data   (req_data),
    .req_full   (req_full)
  );

  // W beats go straight into the packer. The registered ready is high
  // only when the packer holds a write that still owes beats and, unless
  // the beats are dropped, the W crossing has a free entry, so no beat is
  // taken that can't be used in that cycle.
  wire w_take;
  wire pack_take;
  wire pack_active_next;

  assign w_take    = wvalid & wready;
  assign pack_take = w_take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wready <= 1'b0;
    end else begin
      wready <= pack_active_next & (blocked | burst_room_next);
    end
  end

  // Packer
  reg          pack_active;
  reg  [7:0]   pack_left;
  reg  [2:0]   pack_size;
  reg  [11:0]  pack_beat_mask;
  reg  [11:0]  pack_addr;
  reg          pack_error;
  reg  [127:0] acc_data;
  reg  [15:0]  acc_strb;
  wire [11:0]  pack_next_addr;
  wire         pack_new_burst;
  wire         pack_last;
  wire         burst_end;
  wire         push_needed;
  wire         pack_load;
  wire [127:0] byte_mask;
  wire [127:0] merged_data;
  wire [15:0]  merged_strb;
  wire [2:0]   pack_index;
  wire [3:0]   pack_ptr_step;
  genvar       g;

  axi_beat_step u_step (
    .beat_addr (pack_addr),
    .size      (pack_size),
    .beat_mask (pack_beat_mask),
    .next_addr (pack_next_addr),
    .new_burst (pack_new_burst)
  );

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_lane
      assign byte_mask[8*g+7:8*g] = {8{wstrb[g]}};
    end
  endgenerate

  assign merged_data = (acc_data & ~byte_mask) | (wdata & byte_mask);
  assign merged_strb = acc_strb | wstrb;
  assign pack_last   = pack_left == 8'd0;
  assign burst_end   = pack_last | pack_new_burst;
  assign push_needed = burst_end & ~pack_error & ~blocked;
  assign pack_done   = pack_take & pack_last;
  assign pack_load   = pack_active ? (pack_done & (pack_ptr_step != rec_wr)) : (pack_ptr != rec_wr);
  assign pack_active_next = pack_load | (pack_active & ~pack_done);
  // The record that the packer loads next depends on state alone, so the
  // beat handshake only enables the load.
  assign pack_ptr_step = pack_ptr + 4'd1;
  assign pack_index    = pack_active ? pack_ptr_step[2:0] : pack_ptr[2:0];
  assign burst_push  = pack_take & push_needed;
  assign burst_data  = {merged_strb, merged_data};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_active <= 1'b0;
    end else begin
      if (pack_load) begin
        pack_active <= 1'b1;
      end else if (pack_done) begin
        pack_active <= 1'b0;
      end
    end
  end

  wire acc_clk;

  dmc_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (pack_take),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_data <= 128'd0;
      acc_strb <= 16'd0;
    end else if (burst_end) begin
      acc_data <= 128'd0;
      acc_strb <= 16'd0;
    end else begin
      acc_data <= merged_data;
      acc_strb <= merged_strb;
    end
  end

  // The packer fields sit behind a clock gate, and the choice between a
  // step and a load depends on state alone, so wvalid reaches only the
  // gate's enable. After the last beat with no record waiting the fields
  // take a record that is never used.
  wire pack_clk;
  wire pack_step;

  assign pack_step = pack_active & ~pack_last;

  dmc_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_take | (~pack_active & (pack_ptr != rec_wr))),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always @(posedge pack_clk) begin
    if (pack_step) begin
      pack_left <= pack_left - 8'd1;
      pack_addr <= pack_next_addr;
    end else begin
      pack_left      <= rec_len[pack_index];
      pack_size      <= rec_size[pack_index];
      pack_beat_mask <= rec_beat_mask[pack_index];
      pack_addr      <= rec_beat_addr[pack_index];
      pack_error     <= rec_resp[pack_index] != 2'b00;
    end
  end

  // B in AW order
  wire [2:0] b_index;
  wire [6:0] acked;
  wire [6:0] owed;
  wire       b_ready;

  assign b_index = b_ptr[2:0];
  assign acked   = commit_count - b_tag;
  assign owed    = rec_tag_end[b_index] - b_tag;
  assign b_ready = (b_ptr != pack_ptr) & (blocked | (ctl_up & rec_split_done[b_index] & (acked >= owed)));
  assign b_load  = b_ready & (~bvalid | bready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      bid    <= 6'd0;
      bresp  <= 2'b00;
      b_tag  <= 7'd0;
    end else begin
      if (b_load) begin
        bvalid <= 1'b1;
        bid    <= rec_id[b_index];
        bresp  <= blocked ? RESP_SLVERR : rec_resp[b_index];
      end else if (bready) begin
        bvalid <= 1'b0;
      end
      if (~ctl_up) begin
        b_tag <= 7'd0;
      end else if (b_load & ~blocked) begin
        b_tag <= rec_tag_end[b_index];
      end
    end
  end

  assign idle         = ~in_valid & (rec_wr == b_ptr) & ~bvalid;
  assign count_decerr = bvalid & bready & (bresp == RESP_DECERR);
  assign count_slverr = bvalid & bready & (bresp == RESP_SLVERR);

endmodule
