// Request dispatch on ctl_clk from the two ports' crossings to the four
// channels. Each channel takes one request per cycle: critical requests
// first, then the ports alternate, and within a port reads and writes
// alternate. A write goes only when all its bursts are in the W crossing
// and its channel has a queue, block and free write path; its bursts then
// follow as staging credits allow. The unit also keeps the write
// acknowledges of each port as done bits by tag, which the commit count
// passes in AW order.
module req_dispatch (
  input  wire         scan_en,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fab_up,
  output reg          epoch,
  output wire         epoch_next,

  input  wire [1:0]   ar_valid,
  input  wire [75:0]  ar_data,
  output wire [1:0]   ar_pop,
  input  wire [1:0]   aw_valid,
  input  wire [75:0]  aw_data,
  output wire [1:0]   aw_pop,
  input  wire [9:0]   w_count,
  input  wire [287:0] w_data,
  output wire [1:0]   w_pop,

  output reg  [1:0]   fill_valid,
  output reg  [15:0]  fill_slot,
  input  wire [1:0]   fill_taken,

  output wire [1:0]   wcommit_advance,
  input  wire [13:0]  wcommit_count,

  output reg  [3:0]   req_valid,
  output wire [3:0]   req_write,
  output wire [3:0]   req_crit,
  output wire [3:0]   req_rsv,
  output wire [3:0]   req_port,
  output wire [3:0]   req_epoch,
  output wire [31:0]  req_tag,
  output wire [11:0]  req_len,
  output wire [11:0]  req_bank,
  output wire [51:0]  req_row,
  output wire [27:0]  req_col,
  input  wire [3:0]   req_credit,
  input  wire [3:0]   req_credit_rsv,

  output reg  [3:0]   wdat_valid,
  output wire [511:0] wdat_data,
  output wire [63:0]  wdat_strb,
  input  wire [3:0]   wdat_credit,
  input  wire [3:0]   wdat_buf_credit,

  input  wire [3:0]   wack_valid,
  input  wire [3:0]   wack_port,
  input  wire [3:0]   wack_epoch,
  input  wire [31:0]  wack_tag
);

  localparam WDAT_PLACES = 4'd8;
  localparam WBUF_BLOCKS = 5'd16;

  integer p;
  integer c;
  integer i;
  integer j;

  // Channel outputs registered at the top
  reg [3:0]  credit_q;
  reg [3:0]  credit_rsv_q;
  reg [3:0]  stage_credit_q;
  reg [3:0]  block_credit_q;
  reg [3:0]  wack_valid_q;
  reg [3:0]  wack_port_q;
  reg [3:0]  wack_epoch_q;
  reg [31:0] wack_tag_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q       <= 4'd0;
      credit_rsv_q   <= 4'd0;
      stage_credit_q <= 4'd0;
      block_credit_q <= 4'd0;
      wack_valid_q   <= 4'd0;
      wack_port_q    <= 4'd0;
      wack_epoch_q   <= 4'd0;
      wack_tag_q     <= 32'd0;
    end else begin
      credit_q       <= req_credit;
      credit_rsv_q   <= req_credit_rsv;
      stage_credit_q <= wdat_credit;
      block_credit_q <= wdat_buf_credit;
      wack_valid_q   <= wack_valid;
      wack_port_q    <= wack_port;
      wack_epoch_q   <= wack_epoch;
      wack_tag_q     <= wack_tag;
    end
  end

  // Epoch, toggled once per fab_clk reset
  reg fab_up_q;

  assign epoch_next = epoch ^ (fab_up_q & ~fab_up);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_up_q <= 1'b0;
      epoch    <= 1'b0;
    end else begin
      fab_up_q <= fab_up;
      if (fab_up_q & ~fab_up) begin
        epoch <= ~epoch;
      end
    end
  end

  // Heads of the crossings: error, crit, channel, bank, row, column,
  // length, tag
  wire [37:0] head_data [0:3];
  wire [3:0]  head_valid;
  wire [3:0]  head_error;
  wire [3:0]  head_crit;
  wire [1:0]  head_chan [0:3];
  wire [2:0]  head_len  [0:3];
  wire [3:0]  head_ready;
  reg  [1:0]  send_active;
  wire [3:0]  count_have [0:1];
  reg  [1:0]  w_enough_q;
  reg  [1:0]  send_active_q;
  reg  [1:0]  aw_steady;
  genvar      h;

  assign head_data[0]  = ar_data[37:0];
  assign head_data[1]  = aw_data[37:0];
  assign head_data[2]  = ar_data[75:38];
  assign head_data[3]  = aw_data[75:38];
  assign head_valid    = {aw_valid[1], ar_valid[1], aw_valid[0], ar_valid[0]};
  assign count_have[0] = (w_count[4:0] > 5'd8) ? 4'd8 : w_count[3:0];
  assign count_have[1] = (w_count[9:5] > 5'd8) ? 4'd8 : w_count[8:5];

  generate
    for (h = 0; h < 4; h = h + 1) begin : g_head
      assign head_error[h] = head_data[h][37];
      assign head_crit[h]  = head_data[h][36];
      assign head_chan[h]  = head_data[h][35:34];
      assign head_len[h]   = head_data[h][10:8];
      if (h % 2 == 0) begin : g_read
        assign head_ready[h] = head_valid[h] & ~head_error[h] & fab_up;
      end else begin : g_write
        assign head_ready[h] = head_valid[h] & ~head_error[h] & fab_up & ~send_active[h/2] &
                               ~send_active_q[h/2] & aw_steady[h/2] & w_enough_q[h/2];
      end
    end
  endgenerate

  // The check that all bursts of the head write are in the W crossing is
  // registered. It is used only when the head and the W read side were
  // both still in the cycle before, so it is never stale.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_enough_q    <= 2'd0;
      send_active_q <= 2'd0;
      aw_steady     <= 2'd0;
    end else begin
      w_enough_q[0] <= count_have[0] > {1'b0, head_len[1]};
      w_enough_q[1] <= count_have[1] > {1'b0, head_len[3]};
      send_active_q <= send_active;
      aw_steady     <= aw_valid & ~aw_pop;
    end
  end

  // Credits
  reg [4:0] queue_credit [0:3];
  reg [1:0] kept_credit  [0:3];
  reg [3:0] stage_credit [0:3];
  reg [4:0] block_credit [0:3];
  reg [1:0] send_chan    [0:1];
  reg [3:0] send_left    [0:1];
  reg [1:0] send_zero;
  reg [3:0] write_lock;

  always @(*) begin
    write_lock = 4'd0;
    for (p = 0; p < 2; p = p + 1) begin
      if (send_active[p]) begin
        write_lock[send_chan[p]] = 1'b1;
      end
    end
  end

  // Pick per channel
  reg [3:0] port_turn;
  reg [3:0] kind_turn;
  reg [3:0] grant [0:3];
  reg [3:0] cand;
  reg [2:0] rank [0:3];
  reg       beats;
  reg [3:0] use_kept;
  reg [3:0] granted;
  reg [1:0] grant_index [0:3];

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      for (i = 0; i < 4; i = i + 1) begin
        cand[i] = head_ready[i] & (head_chan[i] == c[1:0]) &
                  ((queue_credit[c] != 5'd0) | (head_crit[i] & (kept_credit[c] != 2'd0))) &
                  (~i[0] | ((block_credit[c] != 5'd0) & ~write_lock[c]));
        rank[i] = {head_crit[i], i[1] == port_turn[c], i[0] == kind_turn[c]};
      end
      grant[c] = 4'd0;
      grant_index[c] = 2'd0;
      for (i = 0; i < 4; i = i + 1) begin
        beats = cand[i];
        for (j = 0; j < 4; j = j + 1) begin
          if (j != i) begin
            if (cand[j] & (rank[j] > rank[i])) begin
              beats = 1'b0;
            end
          end
        end
        if (beats) begin
          grant[c][i] = 1'b1;
          grant_index[c] = i[1:0];
        end
      end
      granted[c]  = grant[c] != 4'd0;
      use_kept[c] = queue_credit[c] == 5'd0;
    end
  end

  wire [3:0] grant_any;
  wire [1:0] error_read_pop;
  wire [1:0] error_write_pop;

  assign grant_any       = grant[0] | grant[1] | grant[2] | grant[3];
  assign error_read_pop  = {ar_valid[1] & head_error[2] & fab_up & ~fill_valid[1],
                            ar_valid[0] & head_error[0] & fab_up & ~fill_valid[0]};
  assign error_write_pop = {aw_valid[1] & head_error[3] & fab_up,
                            aw_valid[0] & head_error[1] & fab_up};
  assign ar_pop          = {grant_any[2], grant_any[0]} | error_read_pop;
  assign aw_pop          = {grant_any[3], grant_any[1]} | error_write_pop;

  // Write bursts
  reg  [1:0] send_now;
  reg  [3:0] stage_used;
  wire [4:0] w_have [0:1];

  assign w_have[0] = w_count[4:0];
  assign w_have[1] = w_count[9:5];

  always @(*) begin
    stage_used = 4'd0;
    for (p = 0; p < 2; p = p + 1) begin
      send_now[p] = send_active[p] & (stage_credit[send_chan[p]] != 4'd0) &
                    (send_zero[p] | (w_have[p] != 5'd0));
      if (send_now[p]) begin
        stage_used[send_chan[p]] = 1'b1;
      end
    end
  end

  assign w_pop = send_now & ~send_zero;

  // After a fab_clk reset the W crossing is empty, so the rest of a write
  // already started is sent with zero strobes.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 2'd0;
      send_zero   <= 2'd0;
      for (p = 0; p < 2; p = p + 1) begin
        send_chan[p] <= 2'd0;
        send_left[p] <= 4'd0;
      end
    end else begin
      for (p = 0; p < 2; p = p + 1) begin
        if (send_active[p]) begin
          if (~fab_up) begin
            send_zero[p] <= 1'b1;
          end
          if (send_now[p]) begin
            send_left[p] <= send_left[p] - 4'd1;
            if (send_left[p] == 4'd1) begin
              send_active[p] <= 1'b0;
              send_zero[p]   <= 1'b0;
            end
          end
        end
        for (c = 0; c < 4; c = c + 1) begin
          if (grant[c][2*p+1]) begin
            send_active[p] <= 1'b1;
            send_zero[p]   <= 1'b0;
            send_chan[p]   <= c[1:0];
            send_left[p]   <= {1'b0, head_len[2*p+1]} + 4'd1;
          end
        end
      end
    end
  end

  // Credit counts. The grant only selects among precomputed values.
  reg [4:0] queue_credit_less [0:3];
  reg [4:0] queue_credit_more [0:3];
  reg [4:0] block_credit_less [0:3];
  reg [4:0] block_credit_more [0:3];

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      queue_credit_less[c] = queue_credit[c] - 5'd1;
      queue_credit_more[c] = queue_credit[c] + 5'd1;
      block_credit_less[c] = block_credit[c] - 5'd1;
      block_credit_more[c] = block_credit[c] + 5'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (c = 0; c < 4; c = c + 1) begin
        queue_credit[c] <= 5'd0;
        kept_credit[c]  <= 2'd0;
        stage_credit[c] <= WDAT_PLACES;
        block_credit[c] <= WBUF_BLOCKS;
      end
      port_turn <= 4'd0;
      kind_turn <= 4'd0;
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        if (granted[c] & ~use_kept[c]) begin
          queue_credit[c] <= credit_q[c] ? queue_credit[c] : queue_credit_less[c];
        end else begin
          queue_credit[c] <= credit_q[c] ? queue_credit_more[c] : queue_credit[c];
        end
        if (granted[c] & use_kept[c]) begin
          kept_credit[c] <= credit_rsv_q[c] ? kept_credit[c] : kept_credit[c] - 2'd1;
        end else begin
          kept_credit[c] <= credit_rsv_q[c] ? kept_credit[c] + 2'd1 : kept_credit[c];
        end
        stage_credit[c] <= stage_credit[c] + {3'd0, stage_credit_q[c]} - {3'd0, stage_used[c]};
        if (granted[c] & grant_index[c][0]) begin
          block_credit[c] <= block_credit_q[c] ? block_credit[c] : block_credit_less[c];
        end else begin
          block_credit[c] <= block_credit_q[c] ? block_credit_more[c] : block_credit[c];
        end
        if (granted[c]) begin
          port_turn[c]    <= ~grant_index[c][1];
          kind_turn[c]    <= ~grant_index[c][0];
        end
      end
    end
  end

  // Request registers
  reg [37:0] chosen [0:3];

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      chosen[c] = head_data[grant_index[c]];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 4'd0;
    end else begin
      req_valid <= granted;
    end
  end

  // Request and write data registers, one clock gate each per channel.
  // A channel's write path is locked while a port sends to it, so at most
  // one port is active on a channel. The data select therefore uses the
  // registered send state alone, which keeps the late send decision off
  // the wide mux.
  genvar ch;

  generate
    for (ch = 0; ch < 4; ch = ch + 1) begin : g_channel
      wire         req_clk;
      wire         wdat_clk;
      wire         from_port1;
      reg  [38:0]  request;
      reg  [143:0] beat;

      dmc_clock_gate u_req_gate (
        .clk         (clk),
        .enable      (granted[ch]),
        .test_enable (scan_en),
        .gated_clk   (req_clk)
      );

      always @(posedge req_clk) begin
        request <= {grant_index[ch][0], chosen[ch][36], use_kept[ch], grant_index[ch][1], epoch, chosen[ch][33:0]};
      end

      assign req_write[ch]      = request[38];
      assign req_crit[ch]       = request[37];
      assign req_rsv[ch]        = request[36];
      assign req_port[ch]       = request[35];
      assign req_epoch[ch]      = request[34];
      assign req_bank[3*ch+:3]  = request[33:31];
      assign req_row[13*ch+:13] = request[30:18];
      assign req_col[7*ch+:7]   = request[17:11];
      assign req_len[3*ch+:3]   = request[10:8];
      assign req_tag[8*ch+:8]   = request[7:0];

      dmc_clock_gate u_wdat_gate (
        .clk         (clk),
        .enable      (stage_used[ch]),
        .test_enable (scan_en),
        .gated_clk   (wdat_clk)
      );

      assign from_port1 = send_active[1] & (send_chan[1] == ch);

      always @(posedge wdat_clk) begin
        if (from_port1) begin
          beat <= send_zero[1] ? 144'd0 : w_data[287:144];
        end else begin
          beat <= send_zero[0] ? 144'd0 : w_data[143:0];
        end
      end

      assign wdat_data[128*ch+:128] = beat[127:0];
      assign wdat_strb[16*ch+:16]   = beat[143:128];
    end
  endgenerate

  // Write data registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdat_valid <= 4'd0;
    end else begin
      wdat_valid <= stage_used;
    end
  end

  // Error tokens: a read completes its slot through the reorder buffer,
  // a write marks its tag done here.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 2'd0;
      fill_slot  <= 16'd0;
    end else begin
      for (p = 0; p < 2; p = p + 1) begin
        if (~fab_up) begin
          fill_valid[p] <= 1'b0;
        end else if (error_read_pop[p]) begin
          fill_valid[p]       <= 1'b1;
          fill_slot[8*p+:8]   <= head_data[2*p][7:0];
        end else if (fill_taken[p]) begin
          fill_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Write acknowledges
  reg  [63:0] done [0:1];
  wire [5:0]  commit_index [0:1];

  assign commit_index[0]    = wcommit_count[5:0];
  assign commit_index[1]    = wcommit_count[12:7];
  assign wcommit_advance[0] = done[0][commit_index[0]] & fab_up;
  assign wcommit_advance[1] = done[1][commit_index[1]] & fab_up;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done[0] <= 64'd0;
      done[1] <= 64'd0;
    end else begin
      for (p = 0; p < 2; p = p + 1) begin
        if (~fab_up) begin
          done[p] <= 64'd0;
        end else begin
          for (c = 0; c < 4; c = c + 1) begin
            if (wack_valid_q[c] & (wack_port_q[c] == p[0]) & (wack_epoch_q[c] == epoch)) begin
              done[p][wack_tag_q[8*c+:6]] <= 1'b1;
            end
          end
          if (error_write_pop[p]) begin
            done[p][head_data[2*p+1][5:0]] <= 1'b1;
          end
          if (wcommit_advance[p]) begin
            done[p][commit_index[p]] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
