// AXI read side of one port: AR register, request split, beat sequencer.
// Every accepted AR is kept in a record until its last beat has been sent,
// and the sequencer walks the records in AR order, one reorder slot per
// burst, reading a slot once the commit count from the controller clock
// has passed it. While the controller clock domain is in reset, or until
// every record has been delivered after it, every beat is answered SLVERR.
module axi_read (
  input  wire         scan_en,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctl_up,
  input  wire         flush,
  input  wire [3:0]   threshold,

  input  wire [5:0]   arid,
  input  wire [31:0]  araddr,
  input  wire [7:0]   arlen,
  input  wire [2:0]   arsize,
  input  wire [1:0]   arburst,
  input  wire [3:0]   arqos,
  input  wire         arvalid,
  output reg          arready,

  output wire [5:0]   rid,
  output wire [127:0] rdata,
  output wire [1:0]   rresp,
  output wire         rlast,
  output wire         rvalid,
  input  wire         rready,

  output wire         req_push,
  output wire [37:0]  req_data,
  input  wire         req_full,

  input  wire [8:0]   commit_count,
  output wire         rob_issue,
  output wire [7:0]   rob_slot,
  input  wire [127:0] sram_data,

  output wire         idle,
  output wire         count_decerr,
  output wire         count_slverr
);

  localparam RESP_SLVERR = 2'b10;
  localparam RESP_DECERR = 2'b11;

  wire blocked;

  assign blocked = flush | ~ctl_up;

  // AR register
  reg         in_valid;
  reg  [5:0]  in_id;
  reg  [31:0] in_addr;
  reg  [7:0]  in_len;
  reg  [2:0]  in_size;
  reg  [1:0]  in_burst;
  reg         in_crit;
  wire        ar_take;
  wire        consume;
  wire        in_valid_next;

  assign ar_take       = arvalid & arready;
  assign in_valid_next = (in_valid & ~consume) | ar_take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      arready  <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      arready  <= ~blocked & ~in_valid_next;
    end
  end

  wire in_clk;

  dmc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_id    <= arid;
    in_addr  <= araddr;
    in_len   <= arlen;
    in_size  <= arsize;
    in_burst <= arburst;
    in_crit  <= arqos >= threshold;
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

  // Records, one clock gate each
  wire [5:0]  rec_id        [0:7];
  wire [7:0]  rec_len       [0:7];
  wire [2:0]  rec_size      [0:7];
  wire [11:0] rec_beat_mask [0:7];
  wire [11:0] rec_beat_addr [0:7];
  wire [1:0]  rec_resp      [0:7];
  reg  [3:0]  rec_wr;
  reg  [3:0]  rec_rd;
  wire [3:0]  rec_used;
  wire        rec_room;
  wire        split_busy;
  wire        split_load;
  wire        rec_pop;

  assign rec_used   = rec_wr - rec_rd;
  assign rec_room   = rec_used != 4'd8;
  assign consume    = in_valid & rec_room & (blocked | ~split_busy);
  assign split_load = consume & ~blocked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr <= 4'd0;
      rec_rd <= 4'd0;
    end else begin
      rec_wr <= rec_wr + {3'd0, consume};
      rec_rd <= rec_rd + {3'd0, rec_pop};
    end
  end

  genvar r;

  generate
    for (r = 0; r < 8; r = r + 1) begin : g_rec
      wire       rec_clk;
      reg [42:0] fields;

      dmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (consume & (rec_wr[2:0] == r)),
        .test_enable (scan_en),
        .gated_clk   (rec_clk)
      );

      always @(posedge rec_clk) begin
        fields <= {in_id, in_len, in_size, dec_beat_mask, dec_beat_addr, dec_resp};
      end

      assign rec_id[r]        = fields[42:37];
      assign rec_len[r]       = fields[36:29];
      assign rec_size[r]      = fields[28:26];
      assign rec_beat_mask[r] = fields[25:14];
      assign rec_beat_addr[r] = fields[13:2];
      assign rec_resp[r]      = fields[1:0];
    end
  endgenerate

  // Request split
  reg  [8:0] slot;

  axi_split #(
    .PER_BURST (1),
    .PTR_BITS  (9),
    .SPACE     (256)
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
    .finish     (),
    .free_ptr   (slot),
    .alloc_ptr  (),
    .req_push   (req_push),
    .req_data   (req_data),
    .req_full   (req_full)
  );

  // Beat sequencer
  reg         seq_active;
  reg  [5:0]  seq_id;
  reg  [7:0]  seq_left;
  reg  [2:0]  seq_size;
  reg  [11:0] seq_beat_mask;
  reg  [11:0] seq_addr;
  reg  [1:0]  seq_resp;
  reg  [2:0]  out_count;
  wire [11:0] seq_next_addr;
  wire        seq_new_burst;
  wire        seq_last;
  wire        committed;
  wire        room;
  wire        issue;
  wire        seq_load;
  wire        pop;
  wire [1:0]  beat_resp;

  axi_beat_step u_step (
    .beat_addr (seq_addr),
    .size      (seq_size),
    .beat_mask (seq_beat_mask),
    .next_addr (seq_next_addr),
    .new_burst (seq_new_burst)
  );

  assign seq_last  = seq_left == 8'd0;
  assign committed = ctl_up & (commit_count != slot);
  assign room      = out_count != 3'd5;
  assign issue     = seq_active & room & (flush | committed);
  assign seq_load  = (~seq_active | (issue & seq_last)) & (rec_rd != rec_wr) & ~(seq_active & rec_used == 4'd1);
  assign rec_pop   = issue & seq_last;
  assign beat_resp = flush ? RESP_SLVERR : seq_resp;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      slot       <= 9'd0;
    end else begin
      if (seq_load) begin
        seq_active <= 1'b1;
      end else if (issue & seq_last) begin
        seq_active <= 1'b0;
      end
      if (~ctl_up) begin
        slot <= 9'd0;
      end else if (issue & ~flush & (seq_last | (seq_new_burst & (seq_resp == 2'b00)))) begin
        slot <= slot + 9'd1;
      end
    end
  end

  // The record at the head is the one being sent; the next is loaded as
  // its last beat goes.
  wire [2:0] next_index;

  assign next_index = seq_active ? (rec_rd[2:0] + 3'd1) : rec_rd[2:0];

  always @(posedge clk) begin
    if (seq_load) begin
      seq_id        <= rec_id[next_index];
      seq_left      <= rec_len[next_index];
      seq_size      <= rec_size[next_index];
      seq_beat_mask <= rec_beat_mask[next_index];
      seq_addr      <= rec_beat_addr[next_index];
      seq_resp      <= rec_resp[next_index];
    end else if (issue) begin
      seq_left <= seq_left - 8'd1;
      seq_addr <= seq_next_addr;
    end
  end

  assign rob_issue = issue & ~flush & (seq_resp == 2'b00);
  assign rob_slot  = slot[7:0];

  // Read pipeline: address register, SRAM access, then the output queue,
  // whose entries take the SRAM data straight from its pins. A beat leaves
  // the count a cycle after rready takes it, so five beats in flight keep
  // one beat per cycle.
  reg        s0_valid;
  reg        s1_valid;
  reg  [9:0] s0_side;
  reg  [9:0] s1_side;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
      s1_valid <= s0_valid;
    end
  end

  // id, resp, last, zero data
  always @(posedge clk) begin
    s0_side <= {seq_id, beat_resp, seq_last, beat_resp != 2'b00};
    s1_side <= s0_side;
  end

  wire [136:0] out_entry [0:4];
  reg  [2:0]   out_wr;
  reg  [2:0]   out_rd;
  reg  [2:0]   out_used;
  reg          pop_q;
  wire [136:0] out_head;
  wire [127:0] beat_data;

  reg          shown_error;

  assign beat_data = s1_side[0] ? 128'd0 : sram_data;
  assign out_head  = (out_rd == 3'd4) ? out_entry[4] : out_entry[{1'b0, out_rd[1:0]}];
  assign rvalid    = out_used != 3'd0;
  assign pop       = rvalid & rready;
  assign rid       = out_head[136:131];
  assign rresp     = shown_error ? RESP_SLVERR : out_head[130:129];
  assign rlast     = out_head[128];
  assign rdata     = shown_error ? 128'd0 : out_head[127:0];

  // Beats already queued or in the pipeline when the controller reset is
  // seen still carry their old response, so they are turned into SLVERR
  // here. A beat already on the bus keeps its value until it is taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_error <= 1'b0;
    end else begin
      shown_error <= blocked & (shown_error | ~rvalid | pop);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr    <= 3'd0;
      out_rd    <= 3'd0;
      out_used  <= 3'd0;
      out_count <= 3'd0;
      pop_q     <= 1'b0;
    end else begin
      if (s1_valid) begin
        out_wr <= (out_wr == 3'd4) ? 3'd0 : out_wr + 3'd1;
      end
      if (pop) begin
        out_rd <= (out_rd == 3'd4) ? 3'd0 : out_rd + 3'd1;
      end
      out_used  <= out_used + {2'd0, s1_valid} - {2'd0, pop};
      pop_q     <= pop;
      out_count <= out_count + {2'd0, issue} - {2'd0, pop_q};
    end
  end

  genvar q;

  generate
    for (q = 0; q < 5; q = q + 1) begin : g_out
      wire        out_clk;
      reg [136:0] beat;

      dmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (s1_valid & (out_wr == q)),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
      );

      always @(posedge out_clk) begin
        beat <= {s1_side[9:1], beat_data};
      end

      assign out_entry[q] = beat;
    end
  endgenerate

  // Idle only once every issued beat has been taken
  assign idle         = ~in_valid & (rec_wr == rec_rd) & ~seq_active & (out_count == 3'd0);
  assign count_decerr = pop & rlast & (rresp == RESP_DECERR);
  assign count_slverr = pop & rlast & (rresp == RESP_SLVERR);

endmodule
