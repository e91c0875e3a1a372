// Reorder buffer of one port: 256 bursts in four two-port 256x32 SRAMs.
// Returns from each channel wait in three places, and the SRAM write port
// takes one per cycle, critical returns first, then in turn. A valid bit
// per slot and a commit count on ctl_clk mark the slots that are written
// in order, and port B is read on fab_clk, so the SRAM is also the
// crossing of the read data. Returns of an old epoch are dropped.
module rob (
  input  wire         scan_en,
  input  wire         ctl_clk,
  input  wire         ctl_rst_n,
  input  wire         ctl_clear,
  input  wire         epoch_next,

  input  wire [3:0]   ret_valid,
  input  wire [3:0]   ret_crit,
  input  wire [3:0]   ret_epoch,
  input  wire [31:0]  ret_tag,
  input  wire [511:0] ret_data,
  output wire [3:0]   ret_credit,

  input  wire         fill_valid,
  input  wire [7:0]   fill_slot,
  output wire         fill_taken,

  output wire         commit_advance,
  input  wire [8:0]   commit_count,

  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         rd_issue,
  input  wire [7:0]   rd_slot,
  output wire [127:0] rd_data
);

  // Return places, three per channel. Each place has its own clock gate,
  // and the write and read pointers are one-hot, so the pick reads the
  // twelve places through one AND-OR level.
  reg  [2:0]   place_wr   [0:3];
  reg  [2:0]   place_rd   [0:3];
  reg  [1:0]   place_used [0:3];
  wire [137:0] store      [0:11];
  wire [3:0]   head_valid;
  wire [3:0]   head_stale;
  wire [3:0]   head_live;
  wire [3:0]   head_crit;
  wire [3:0]   place_pop;
  wire [3:0]   grant;
  genvar       c;
  genvar       e;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_place
      wire [2:0] crit_bits;
      wire [2:0] epoch_bits;

      for (e = 0; e < 3; e = e + 1) begin : g_entry
        wire        entry_clk;
        reg [137:0] entry;

        dmc_clock_gate u_gate (
          .clk         (ctl_clk),
          .enable      (ret_valid[c] & place_wr[c][e]),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        // crit, epoch, slot, data
        always @(posedge entry_clk) begin
          entry <= {ret_crit[c], ret_epoch[c], ret_tag[8*c+7:8*c], ret_data[128*c+127:128*c]};
        end

        assign store[3*c+e]  = entry;
        assign crit_bits[e]  = entry[137];
        assign epoch_bits[e] = entry[136];
      end

      // The head's crit and epoch bits, and whether it is live, are kept in
      // registers of their own, so the pick starts from flops. They are
      // loaded from the place after the head on a pop, or from the arriving
      // return when it becomes the head. Live is made from the next values
      // of the count, the head's epoch and the epoch itself.
      reg        crit_q;
      reg        epoch_q;
      reg        live_q;
      wire [2:0] rd_step;
      wire [1:0] used_next;
      wire       left_after_pop;
      wire       left_after_stay;
      wire       crit_next;
      wire       epoch_next_head;

      assign rd_step         = {place_rd[c][1:0], place_rd[c][2]};
      assign used_next       = place_used[c] + {1'b0, ret_valid[c]} - {1'b0, place_pop[c]};
      assign left_after_pop  = place_used[c] > 2'd1;
      assign left_after_stay = place_used[c] != 2'd0;

      assign crit_next = place_pop[c] ? (left_after_pop ? |(rd_step & crit_bits) : ret_crit[c]) :
                         (left_after_stay ? crit_q : ret_crit[c]);
      assign epoch_next_head = place_pop[c] ? (left_after_pop ? |(rd_step & epoch_bits) : ret_epoch[c]) :
                               (left_after_stay ? epoch_q : ret_epoch[c]);

      always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
          crit_q  <= 1'b0;
          epoch_q <= 1'b0;
          live_q  <= 1'b0;
        end else begin
          crit_q  <= crit_next;
          epoch_q <= epoch_next_head;
          live_q  <= (used_next != 2'd0) & (epoch_next_head == epoch_next);
        end
      end

      assign head_valid[c] = left_after_stay;
      assign head_stale[c] = head_valid[c] & ~live_q;
      assign head_live[c]  = live_q;
      assign head_crit[c]  = crit_q;
      assign place_pop[c]  = head_stale[c] | grant[c];

      always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
          place_wr[c]   <= 3'b001;
          place_rd[c]   <= 3'b001;
          place_used[c] <= 2'd0;
        end else begin
          if (ret_valid[c]) begin
            place_wr[c] <= {place_wr[c][1:0], place_wr[c][2]};
          end
          if (place_pop[c]) begin
            place_rd[c] <= rd_step;
          end
          place_used[c] <= used_next;
        end
      end
    end
  endgenerate

  assign ret_credit = place_pop;

  // Write port pick: critical first, then from the channel after the last
  // one. Each grant bit is a function of the wanted bits and the turn alone.
  reg  [1:0] turn;
  wire [3:0] wanted;
  reg  [3:0] ordered;
  wire [1:0] pick;
  wire       any;
  integer    i;
  integer    j;

  assign wanted = ((head_live & head_crit) != 4'd0) ? (head_live & head_crit) : head_live;
  assign any    = wanted != 4'd0;

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      ordered[i] = wanted[i];
      for (j = 0; j < 4; j = j + 1) begin
        if ((j[1:0] - turn) < (i[1:0] - turn)) begin
          ordered[i] = ordered[i] & ~wanted[j];
        end
      end
    end
  end

  assign grant      = ordered;
  assign pick       = {grant[3] | grant[2], grant[3] | grant[1]};
  assign fill_taken = fill_valid & ~any & ~ctl_clear;

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      turn <= 2'd0;
    end else if (any) begin
      turn <= pick + 2'd1;
    end
  end

  // The picked place, by the grant and that channel's read pointer
  reg [135:0] picked;
  integer     n;

  always @(*) begin
    picked = 136'd0;
    for (n = 0; n < 12; n = n + 1) begin
      picked = picked | ({136{grant[n/3] & place_rd[n/3][n%3]}} & store[n][135:0]);
    end
  end

  // SRAM write register, right at the pins
  reg          write_valid;
  reg          write_sram;
  reg  [7:0]   write_slot;
  reg  [127:0] write_data;
  wire         slot_clk;
  wire         data_clk;

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_valid <= 1'b0;
      write_sram  <= 1'b0;
    end else begin
      write_valid <= (any | fill_taken) & ~ctl_clear;
      write_sram  <= any;
    end
  end

  dmc_clock_gate u_slot_gate (
    .clk         (ctl_clk),
    .enable      (any | fill_taken),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  dmc_clock_gate u_data_gate (
    .clk         (ctl_clk),
    .enable      (any),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge slot_clk) begin
    write_slot <= any ? picked[135:128] : fill_slot;
  end

  always @(posedge data_clk) begin
    write_data <= picked[127:0];
  end

  // Slot valid bits and commit
  reg  [255:0] slot_valid;
  reg          mark_valid;
  reg  [7:0]   mark_slot;
  integer      s;

  // The slot at the commit count is cleared by its own valid bit, which is
  // commit_advance for that slot, so the wide read stays off the clears.

  assign commit_advance = slot_valid[commit_count[7:0]] & ~ctl_clear;

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      mark_valid <= 1'b0;
      mark_slot  <= 8'd0;
      slot_valid <= 256'd0;
    end else if (ctl_clear) begin
      mark_valid <= 1'b0;
      slot_valid <= 256'd0;
    end else begin
      mark_valid <= write_valid;
      mark_slot  <= write_slot;
      for (s = 0; s < 256; s = s + 1) begin
        if ((commit_count[7:0] == s[7:0]) & slot_valid[s]) begin
          slot_valid[s] <= 1'b0;
        end else if (mark_valid & (mark_slot == s[7:0])) begin
          slot_valid[s] <= 1'b1;
        end
      end
    end
  end

  // Read port on fab_clk, address registered at the pins. The output
  // queue of the port registers the data beside the pins.
  reg        read_enable;
  reg  [7:0] read_slot;

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      read_enable <= 1'b0;
      read_slot   <= 8'd0;
    end else begin
      read_enable <= rd_issue;
      if (rd_issue) begin
        read_slot <= rd_slot;
      end
    end
  end

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_sram
      dmc_sram_256x32 u_sram (
        .a_clk   (ctl_clk),
        .a_enable(write_sram),
        .a_write (1'b1),
        .a_addr  (write_slot),
        .a_wdata (write_data[32*k+31:32*k]),
        .a_mask  (32'hffffffff),
        .a_rdata (),
        .b_clk   (fab_clk),
        .b_enable(read_enable),
        .b_write (1'b0),
        .b_addr  (read_slot),
        .b_wdata (32'd0),
        .b_mask  (32'd0),
        .b_rdata (rd_data[32*k+31:32*k])
      );
    end
  endgenerate

endmodule
