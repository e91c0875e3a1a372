// Reorder buffer of one port: 256 bursts in four two-port 256x32 SRAMs.
// Returns from each channel wait in three places, and the SRAM write port
// takes one per cycle, critical returns first, then in turn. A valid bit
// per slot and a commit count on ctl_clk mark the slots that are written
// in order, and port B is read on fab_clk, so the SRAM is also the
// crossing of the read data. Returns of an old epoch are dropped.
module rob (
  input  wire         ctl_clk,
  input  wire         ctl_rst_n,
  input  wire         ctl_clear,
  input  wire         epoch,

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

  // Return places, three per channel
  reg  [1:0]   place_wr   [0:3];
  reg  [1:0]   place_rd   [0:3];
  reg  [1:0]   place_used [0:3];
  wire [137:0] head       [0:3];
  wire [3:0]   head_valid;
  wire [3:0]   head_stale;
  wire [3:0]   head_live;
  wire [3:0]   head_crit;
  wire [3:0]   place_pop;
  wire [3:0]   grant;
  genvar       c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_place
      reg [137:0] store [0:2];

      assign head[c]       = (place_rd[c] == 2'd0) ? store[0] : ((place_rd[c] == 2'd1) ? store[1] : store[2]);
      assign head_valid[c] = place_used[c] != 2'd0;
      assign head_stale[c] = head_valid[c] & (head[c][136] != epoch);
      assign head_live[c]  = head_valid[c] & ~head_stale[c];
      assign head_crit[c]  = head[c][137];
      assign place_pop[c]  = head_stale[c] | grant[c];

      always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
          place_wr[c]   <= 2'd0;
          place_rd[c]   <= 2'd0;
          place_used[c] <= 2'd0;
        end else begin
          if (ret_valid[c]) begin
            place_wr[c] <= (place_wr[c] == 2'd2) ? 2'd0 : place_wr[c] + 2'd1;
          end
          if (place_pop[c]) begin
            place_rd[c] <= (place_rd[c] == 2'd2) ? 2'd0 : place_rd[c] + 2'd1;
          end
          place_used[c] <= place_used[c] + {1'b0, ret_valid[c]} - {1'b0, place_pop[c]};
        end
      end

      // crit, epoch, slot, data
      always @(posedge ctl_clk) begin
        if (ret_valid[c]) begin
          store[place_wr[c]] <= {ret_crit[c], ret_epoch[c], ret_tag[8*c+7:8*c], ret_data[128*c+127:128*c]};
        end
      end
    end
  endgenerate

  assign ret_credit = place_pop;

  // Write port pick: critical first, then from the channel after the last one
  reg  [1:0] turn;
  wire [3:0] wanted;
  wire [7:0] wanted_twice;
  wire [7:0] rotated;
  reg  [1:0] offset;
  wire [1:0] pick;
  wire       any;

  assign wanted       = ((head_live & head_crit) != 4'd0) ? (head_live & head_crit) : head_live;
  assign wanted_twice = {wanted, wanted};
  assign rotated      = wanted_twice >> turn;
  assign any          = wanted != 4'd0;

  always @(*) begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign pick       = turn + offset;
  assign grant      = any ? (4'd1 << pick) : 4'd0;
  assign fill_taken = fill_valid & ~any & ~ctl_clear;

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      turn <= 2'd0;
    end else if (any) begin
      turn <= pick + 2'd1;
    end
  end

  // SRAM write register, right at the pins
  reg         write_valid;
  reg         write_sram;
  reg [7:0]   write_slot;
  reg [127:0] write_data;
  wire [137:0] picked;

  assign picked = head[pick];

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_valid <= 1'b0;
      write_sram  <= 1'b0;
    end else begin
      write_valid <= (any | fill_taken) & ~ctl_clear;
      write_sram  <= any;
    end
  end

  always @(posedge ctl_clk) begin
    if (any) begin
      write_slot <= picked[135:128];
      write_data <= picked[127:0];
    end else if (fill_taken) begin
      write_slot <= fill_slot;
    end
  end

  // Slot valid bits and commit
  reg  [255:0] slot_valid;
  reg          mark_valid;
  reg  [7:0]   mark_slot;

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
      if (mark_valid) begin
        slot_valid[mark_slot] <= 1'b1;
      end
      if (commit_advance) begin
        slot_valid[commit_count[7:0]] <= 1'b0;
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
