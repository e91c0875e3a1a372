// Request dispatch on ctl_clk from the two ports' crossings to the four
// channels. Each channel takes one request per cycle: critical requests
// first, then the ports alternate, and within a port reads and writes
// alternate. A write goes only when all its bursts are in the W crossing
// and its channel has a queue, block and free write path; its bursts then
// follow as staging credits allow. The unit also keeps the write
// acknowledges of each port as done bits by tag, which the commit count
// passes in AW order. After a fab_clk reset nothing is granted until the
// channels have answered every request sent before it, so that the one
// epoch bit never wraps onto a request still in flight.
module req_dispatch (
  input  wire         scan_en,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fab_up,
  input  wire         fab_up_pick,
  output reg          epoch,
  output wire         epoch_next,

  input  wire [1:0]   ar_valid,
  input  wire [1:0]   ar_held,
  input  wire [75:0]  ar_data,
  output wire [1:0]   ar_pop,
  input  wire [1:0]   aw_valid,
  input  wire [1:0]   aw_held,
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
  input  wire [31:0]  wack_tag,

  input  wire [3:0]   rret_valid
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
  reg [3:0]  rret_valid_q;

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
      rret_valid_q   <= 4'd0;
    end else begin
      credit_q       <= req_credit;
      credit_rsv_q   <= req_credit_rsv;
      stage_credit_q <= wdat_credit;
      block_credit_q <= wdat_buf_credit;
      wack_valid_q   <= wack_valid;
      wack_port_q    <= wack_port;
      wack_epoch_q   <= wack_epoch;
      wack_tag_q     <= wack_tag;
      rret_valid_q   <= rret_valid;
    end
  end

  // Answers owed by each channel
  // A channel owes one return per read burst and one acknowledge per write
  // sent to it, of either epoch. The count is taken from the request and
  // answer registers, so the grant never reaches it. Eight bits hold the
  // most a channel can owe: eight queue entries of eight bursts and the 18
  // return places.
  reg  [7:0] owed      [0:3];
  reg  [7:0] owed_next [0:3];
  reg  [7:0] sent      [0:3];
  reg        drained;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      sent[c]      = req_valid[c] ? (req_write[c] ? 8'd1 : {5'd0, req_len[3*c+:3]} + 8'd1) : 8'd0;
      owed_next[c] = owed[c] + sent[c] - {7'd0, rret_valid_q[c]} - {7'd0, wack_valid_q[c]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (c = 0; c < 4; c = c + 1) begin
        owed[c] <= 8'd0;
      end
      drained <= 1'b1;
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        owed[c] <= owed_next[c];
      end
      drained <= (owed_next[0] == 8'd0) & (owed_next[1] == 8'd0) &
                 (owed_next[2] == 8'd0) & (owed_next[3] == 8'd0);
    end
  end

  // Epoch and the wait after a fab_clk reset
  // The epoch toggles when fab_up falls, and grants stop until the channels
  // owe nothing. The last grant before the fall is in drained two cycles
  // later, which is the first cycle the wait can end. A reset that falls
  // within the wait leaves the epoch alone: no request carries the current
  // value yet, and a toggle would make the old requests current again.
  reg fab_up_q;
  reg old_wait;
  reg grant_open;
  wire fab_down;

  assign fab_down   = fab_up_q & ~fab_up;
  assign epoch_next = epoch ^ (fab_down & ~old_wait);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_up_q   <= 1'b0;
      epoch      <= 1'b0;
      old_wait   <= 1'b0;
      grant_open <= 1'b1;
    end else begin
      fab_up_q   <= fab_up;
      epoch      <= epoch_next;
      old_wait   <= fab_down | (old_wait & ~drained);
      grant_open <= ~(fab_down | (old_wait & ~drained));
    end
  end

  // Heads of the crossings: error, crit, channel, bank, row, column,
  // length, tag. The pick uses the held heads without the fab_clk reset,
  // which gates the grants instead, so the reset's fanout tree is off the
  // arbitration path. While fab_up is low every grant is low either way.
  // fab_up_pick is fab_up on a port of its own, so that the gate is not
  // buffered behind the wide clears that fab_up drives, and grant_open is
  // the wait above in a register of its own for the same reason.
  wire [37:0] head_data [0:3];
  wire [3:0]  head_valid;
  wire [3:0]  head_error;
  wire [3:0]  head_crit;
  wire [1:0]  head_chan [0:3];
  wire [2:0]  head_len  [0:3];
  wire [3:0]  head_ready;
  reg  [1:0]  send_active;
  wire [3:0]  count_have [0:1];
  reg  [1:0]  write_ok;
  genvar      h;

  assign head_data[0]  = ar_data[37:0];
  assign head_data[1]  = aw_data[37:0];
  assign head_data[2]  = ar_data[75:38];
  assign head_data[3]  = aw_data[75:38];
  assign head_valid    = {aw_held[1], ar_held[1], aw_held[0], ar_held[0]};
  assign count_have[0] = (w_count[4:0] > 5'd8) ? 4'd8 : w_count[3:0];
  assign count_have[1] = (w_count[9:5] > 5'd8) ? 4'd8 : w_count[8:5];

  generate
    for (h = 0; h < 4; h = h + 1) begin : g_head
      assign head_error[h] = head_data[h][37];
      assign head_crit[h]  = head_data[h][36];
      assign head_chan[h]  = head_data[h][35:34];
      assign head_len[h]   = head_data[h][10:8];
      if (h % 2 == 0) begin : g_read
        assign head_ready[h] = head_valid[h] & ~head_error[h];
      end else begin : g_write
        assign head_ready[h] = head_valid[h] & ~head_error[h] & write_ok[h/2];
      end
    end
  endgenerate

  // A head write may go when all its bursts are in the W crossing and its
  // port sends nothing. The check is registered, and it holds only when the
  // head and the W read side were both still in the cycle before, so it is
  // never stale. A port that sends nothing now and pops no write is not
  // sending in the next cycle either.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ok <= 2'd0;
    end else begin
      write_ok[0] <= ~send_active[0] & aw_valid[0] & ~aw_pop[0] & (count_have[0] > {1'b0, head_len[1]});
      write_ok[1] <= ~send_active[1] & aw_valid[1] & ~aw_pop[1] & (count_have[1] > {1'b0, head_len[3]});
    end
  end

  // Credits, each with a registered nonzero flag for the pick
  reg [4:0] queue_credit [0:3];
  reg [1:0] kept_credit  [0:3];
  reg [3:0] stage_credit [0:3];
  reg [4:0] block_credit [0:3];
  reg [3:0] queue_open;
  reg [3:0] kept_open;
  reg [3:0] block_open;
  reg [1:0] send_chan    [0:1];
  reg [3:0] send_left    [0:1];
  reg [1:0] send_zero;
  reg [3:0] write_lock;

  // Pick per channel
  reg [3:0] port_turn;
  reg [3:0] kind_turn;
  reg [3:0] grant [0:3];
  reg [3:0] pick  [0:3];
  reg [3:0] cand;
  reg [2:0] rank [0:3];
  reg       beats;
  reg [3:0] use_kept;
  reg [3:0] granted;
  reg [1:0] grant_index [0:3];
  wire      pick_open;

  assign pick_open = fab_up_pick & grant_open;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      for (i = 0; i < 4; i = i + 1) begin
        cand[i] = head_ready[i] & (head_chan[i] == c[1:0]) &
                  (queue_open[c] | (head_crit[i] & kept_open[c])) &
                  (~i[0] | (block_open[c] & ~write_lock[c]));
        rank[i] = {head_crit[i], i[1] == port_turn[c], i[0] == kind_turn[c]};
      end
      pick[c] = 4'd0;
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
          pick[c][i] = 1'b1;
          grant_index[c] = i[1:0];
        end
      end
      grant[c]    = pick[c] & {4{pick_open}};
      granted[c]  = grant[c] != 4'd0;
      use_kept[c] = ~queue_open[c];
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
  // already started is sent with zero strobes. While a port sends nothing,
  // its channel and burst count follow the head write, which is granted
  // only to its own channel. They are used only while the port sends, so
  // the grant needs to set the active bit alone.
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
        end else begin
          send_chan[p] <= head_chan[2*p+1];
          send_left[p] <= {1'b0, head_len[2*p+1]} + 4'd1;
        end
        for (c = 0; c < 4; c = c + 1) begin
          if (grant[c][2*p+1]) begin
            send_active[p] <= 1'b1;
            send_zero[p]   <= 1'b0;
          end
        end
      end
    end
  end

  // Write path locks, registered from the send state of the next cycle.
  // A port's write is granted only while it sends nothing, so a grant and
  // a send of one port never meet.
  reg [3:0] lock_next;

  always @(*) begin
    lock_next = 4'd0;
    for (c = 0; c < 4; c = c + 1) begin
      for (p = 0; p < 2; p = p + 1) begin
        if (grant[c][2*p+1] |
            (send_active[p] & (send_chan[p] == c[1:0]) & ~(send_now[p] & (send_left[p] == 4'd1)))) begin
          lock_next[c] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lock <= 4'd0;
    end else begin
      write_lock <= lock_next;
    end
  end

  // Queue and block counts. Each register holds the count of the cycle
  // before, and the count proper is formed from it and the registered
  // changes of that cycle. The late grant so reaches only the nonzero flag
  // and a one-bit take register, never an adder.
  reg  [4:0] queue_past   [0:3];
  reg  [4:0] block_past   [0:3];
  reg  [3:0] queue_take;
  reg  [3:0] block_take;
  reg  [3:0] queue_take_q;
  reg  [3:0] block_take_q;
  reg  [3:0] credit_qq;
  reg  [3:0] block_credit_qq;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      queue_take[c]   = granted[c] & ~use_kept[c];
      block_take[c]   = granted[c] & grant_index[c][0];
      queue_credit[c] = queue_past[c] + {4'd0, credit_qq[c]} - {4'd0, queue_take_q[c]};
      block_credit[c] = block_past[c] + {4'd0, block_credit_qq[c]} - {4'd0, block_take_q[c]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (c = 0; c < 4; c = c + 1) begin
        queue_past[c] <= 5'd0;
        block_past[c] <= WBUF_BLOCKS;
      end
      queue_take_q    <= 4'd0;
      block_take_q    <= 4'd0;
      credit_qq       <= 4'd0;
      block_credit_qq <= 4'd0;
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        queue_past[c] <= queue_credit[c];
        block_past[c] <= block_credit[c];
      end
      queue_take_q    <= queue_take;
      block_take_q    <= block_take;
      credit_qq       <= credit_q;
      block_credit_qq <= block_credit_q;
    end
  end

  // The flags follow the counts above. A count is never zero where it is
  // taken from, so a decrement leaves it nonzero unless it was one.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_open <= 4'd0;
      kept_open  <= 4'd0;
      block_open <= 4'b1111;
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        if (queue_take[c]) begin
          queue_open[c] <= credit_q[c] | (queue_credit[c] != 5'd1);
        end else begin
          queue_open[c] <= credit_q[c] ? (queue_credit[c] != 5'd31) : queue_open[c];
        end
        if (granted[c] & use_kept[c]) begin
          kept_open[c] <= credit_rsv_q[c] | (kept_credit[c] != 2'd1);
        end else begin
          kept_open[c] <= credit_rsv_q[c] ? (kept_credit[c] != 2'd3) : kept_open[c];
        end
        if (block_take[c]) begin
          block_open[c] <= block_credit_q[c] | (block_credit[c] != 5'd1);
        end else begin
          block_open[c] <= block_credit_q[c] ? (block_credit[c] != 5'd31) : block_open[c];
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (c = 0; c < 4; c = c + 1) begin
        kept_credit[c]  <= 2'd0;
        stage_credit[c] <= WDAT_PLACES;
      end
      port_turn <= 4'd0;
      kind_turn <= 4'd0;
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        if (granted[c] & use_kept[c]) begin
          kept_credit[c] <= credit_rsv_q[c] ? kept_credit[c] : kept_credit[c] - 2'd1;
        end else begin
          kept_credit[c] <= credit_rsv_q[c] ? kept_credit[c] + 2'd1 : kept_credit[c];
        end
        stage_credit[c] <= stage_credit[c] + {3'd0, stage_credit_q[c]} - {3'd0, stage_used[c]};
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
      wire         take_port1;
      wire         take_port0;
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

      // Two one-sided selects in place of a mux, so that neither needs
      // both polarities across all 144 bits.
      assign from_port1 = send_active[1] & (send_chan[1] == ch);
      assign take_port1 = from_port1 & ~send_zero[1];
      assign take_port0 = ~from_port1 & ~send_zero[0];

      always @(posedge wdat_clk) begin
        beat <= ({144{take_port1}} & w_data[287:144]) | ({144{take_port0}} & w_data[143:0]);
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
