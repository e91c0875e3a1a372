// Command queue of CQ_DEPTH requests, each of one to eight bursts in one row.
// A request takes the lowest free entry, and the arrival compares it with
// every entry already queued, so that the age, address-order and same-row
// matrices and the page-hit flag are ready for the pick in the next cycle.
// Progress (next burst, bursts issued, tag) and the page-hit flags follow
// every pick at the same edge, and an entry retires with its last burst.
module cmd_queue #(
  parameter CQ_DEPTH = 16
) (
  input  wire                         ctl_clk,
  input  wire                         ctl_rst_n,

  input  wire                         enq_valid,
  input  wire                         enq_write,
  input  wire                         enq_crit,
  input  wire                         enq_rsv,
  input  wire                         enq_port,
  input  wire                         enq_epoch,
  input  wire [7:0]                   enq_tag,
  input  wire [2:0]                   enq_len,
  input  wire [2:0]                   enq_bank,
  input  wire [12:0]                  enq_row,
  input  wire [6:0]                   enq_col,
  input  wire [3:0]                   enq_block,
  input  wire                         wdone_valid,
  input  wire [3:0]                   wdone_block,
  output reg                          entry_free,
  output reg                          entry_free_rsv,

  input  wire [15:0]                  cfg_write_age_limit,

  input  wire [7:0]                   bank_open,
  input  wire [103:0]                 open_row,

  input  wire [CQ_DEPTH-1:0]          pick_grant,
  input  wire                         pick_act,
  input  wire                         pick_column,
  input  wire [7:0]                   pick_close,

  output wire [CQ_DEPTH-1:0]          entry_valid,
  output wire [CQ_DEPTH-1:0]          entry_write,
  output wire [CQ_DEPTH-1:0]          entry_crit,
  output wire [CQ_DEPTH-1:0]          entry_urgent,
  output wire [CQ_DEPTH-1:0]          entry_port,
  output wire [CQ_DEPTH*8-1:0]        entry_bank,
  output wire [CQ_DEPTH-1:0]          entry_hit,
  output wire [CQ_DEPTH-1:0]          entry_data_ready,
  output wire [CQ_DEPTH-1:0]          entry_started,
  output wire [CQ_DEPTH-1:0]          entry_blocked,
  output wire [CQ_DEPTH-1:0]          entry_blocks_write,
  output wire [CQ_DEPTH-1:0]          entry_oldest_write,
  output wire [CQ_DEPTH*CQ_DEPTH-1:0] entry_older,
  output wire                         arrive_crit_read,
  output wire [7:0]                   ahead_bank,
  output wire [7:0]                   ahead_miss,

  output wire [12:0]                  pick_row,
  output wire [2:0]                   pick_bank,
  output wire [6:0]                   pick_col,
  output wire [7:0]                   pick_tag,
  output wire [3:0]                   pick_block,
  output wire [2:0]                   pick_burst,
  output wire                         pick_port,
  output wire                         pick_epoch,
  output wire                         pick_crit,
  output wire                         pick_write,
  output wire                         pick_last,

  output reg  [7:0]                   write_bursts,
  output reg  [4:0]                   write_entries,
  output reg                          write_aged
);

  localparam N = CQ_DEPTH;

  // entry fields
  reg [N-1:0]   valid_q;
  reg [N-1:0]   write_q;
  reg [N-1:0]   crit_q;
  reg [N-1:0]   urgent_q;
  reg [N-1:0]   rsv_q;
  reg [N-1:0]   port_q;
  reg [N-1:0]   epoch_q;
  reg [N-1:0]   hit_q;
  reg [N-1:0]   data_ready_q;
  reg [N*3-1:0] bank_q;
  reg [N*8-1:0] bank_hot_q;
  reg [N*13-1:0] row_q;
  reg [N*4-1:0] col_high_q;
  reg [N*3-1:0] col_next_q;
  reg [N*3-1:0] col_end_q;
  reg [N*3-1:0] burst_q;
  reg [N*8-1:0] tag_q;
  reg [N*4-1:0] block_q;
  reg [N*16-1:0] stamp_q;

  // Bit i*N+j of older is set when j arrived before i, of order when i may
  // not issue before j retires, and of same_row when both share bank and row.
  reg [N*N-1:0] older_q;
  reg [N*N-1:0] order_q;
  reg [N*N-1:0] same_row_q;

  // free-running arrival time for the write age limit
  reg [15:0] now_q;

  // lowest free entry
  wire [N-1:0] free_hot;
  wire [N-1:0] taken_below;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < N; i = i + 1) begin : g_free
      if (i == 0) begin : g_first
        assign taken_below[i] = 1'b0;
      end else begin : g_next
        assign taken_below[i] = taken_below[i-1] || !valid_q[i-1];
      end
      assign free_hot[i] = !valid_q[i] && !taken_below[i];
    end
  endgenerate

  wire [N-1:0] arrive;

  assign arrive = enq_valid ? free_hot : {N{1'b0}};

  // arrival against the queued entries
  wire [2:0]   enq_end;
  wire [7:0]   enq_bank_hot;
  wire [N-1:0] enq_same_row;
  wire [N-1:0] enq_order;
  wire [12:0]  enq_open_row;
  wire         enq_bank_open;
  wire         enq_bank_close;
  wire         enq_hit;
  wire         enq_ready;

  assign enq_end = enq_col[2:0] + enq_len;
  assign enq_bank_hot = 8'd1 << enq_bank;
  assign enq_open_row = open_row[13*enq_bank +: 13];
  assign enq_bank_open = |(bank_open & enq_bank_hot);
  assign enq_bank_close = |(pick_close & enq_bank_hot);

  generate
    for (j = 0; j < N; j = j + 1) begin : g_compare
      wire same_block;
      wire overlap;

      assign enq_same_row[j] = (bank_q[3*j +: 3] == enq_bank) && (row_q[13*j +: 13] == enq_row);
      assign same_block = enq_same_row[j] && (col_high_q[4*j +: 4] == enq_col[6:3]);
      assign overlap = (col_next_q[3*j +: 3] <= enq_end) && (enq_col[2:0] <= col_end_q[3*j +: 3]);
      assign enq_order[j] = valid_q[j] && same_block && overlap && (enq_write || write_q[j]);
    end
  endgenerate

  // An ACT picked in the arrival cycle opens the row through the same-row
  // compare, because the bank's row register is loaded only at this edge.
  assign enq_hit = (enq_bank_open && (enq_open_row == enq_row) && !enq_bank_close) || (pick_act && |(pick_grant & enq_same_row));
  assign enq_ready = !enq_write || (wdone_valid && (wdone_block == enq_block));
  assign arrive_crit_read = enq_valid && enq_crit && !enq_write && !(|enq_order);

  // Look-ahead for the pick: the bank of a critical read still in the port
  // register, and that bank again when another row is open there. Both come
  // from registers alone, never from this cycle's pick.
  wire       ahead_valid;
  wire [7:0] row_differs;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_ahead
      assign row_differs[b] = bank_open[b] && (open_row[13*b +: 13] != enq_row);
    end
  endgenerate

  assign ahead_valid = enq_valid && enq_crit && !enq_write;
  assign ahead_bank = ahead_valid ? enq_bank_hot : 8'd0;
  assign ahead_miss = ahead_bank & row_differs;

  // per-entry state
  wire [N-1:0] last;
  wire [N-1:0] retire;
  wire [N-1:0] promote;
  wire [N-1:0] oldest_write;
  wire [N-1:0] live_write;
  wire [N-1:0] oldest_read;
  wire [N-1:0] live_read;
  wire [N-1:0] aged;

  assign live_write = valid_q & write_q & data_ready_q;
  assign live_read = valid_q & ~write_q;

  generate
    for (i = 0; i < N; i = i + 1) begin : g_entry
      wire [N-1:0] older_row;
      wire [N-1:0] order_row;
      wire [N-1:0] order_column;
      wire [N-1:0] same_row_row;
      wire         bank_closed;
      wire         row_opened;
      wire         issued;
      wire         wdone_hit;

      for (j = 0; j < N; j = j + 1) begin : g_row
        assign older_row[j] = older_q[i*N+j];
        assign order_row[j] = order_q[i*N+j];
        assign order_column[j] = order_q[j*N+i];
        assign same_row_row[j] = same_row_q[i*N+j];
      end

      assign last[i] = (col_next_q[3*i +: 3] == col_end_q[3*i +: 3]);
      assign issued = pick_grant[i] && pick_column;
      assign retire[i] = issued && last[i];
      assign bank_closed = |(pick_close & bank_hot_q[8*i +: 8]);
      assign row_opened = pick_act && |(pick_grant & same_row_row);
      assign wdone_hit = wdone_valid && write_q[i] && (block_q[4*i +: 4] == wdone_block);

      assign entry_blocked[i] = |(order_row & valid_q);
      assign entry_blocks_write[i] = |(order_column & valid_q & write_q);
      assign promote[i] = |(order_column & valid_q & urgent_q);
      assign oldest_write[i] = live_write[i] && !(|(older_row & live_write));
      assign oldest_read[i] = live_read[i] && !(|(older_row & live_read));

      always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
          valid_q[i] <= 1'b0;
          write_q[i] <= 1'b0;
          crit_q[i] <= 1'b0;
          urgent_q[i] <= 1'b0;
          rsv_q[i] <= 1'b0;
          port_q[i] <= 1'b0;
          epoch_q[i] <= 1'b0;
          hit_q[i] <= 1'b0;
          data_ready_q[i] <= 1'b0;
          bank_q[3*i +: 3] <= 3'd0;
          bank_hot_q[8*i +: 8] <= 8'd0;
          row_q[13*i +: 13] <= 13'd0;
          col_high_q[4*i +: 4] <= 4'd0;
          col_next_q[3*i +: 3] <= 3'd0;
          col_end_q[3*i +: 3] <= 3'd0;
          burst_q[3*i +: 3] <= 3'd0;
          tag_q[8*i +: 8] <= 8'd0;
          block_q[4*i +: 4] <= 4'd0;
          stamp_q[16*i +: 16] <= 16'd0;
        end else if (arrive[i]) begin
          valid_q[i] <= 1'b1;
          write_q[i] <= enq_write;
          crit_q[i] <= enq_crit;
          urgent_q[i] <= enq_crit;
          rsv_q[i] <= enq_rsv;
          port_q[i] <= enq_port;
          epoch_q[i] <= enq_epoch;
          hit_q[i] <= enq_hit;
          data_ready_q[i] <= enq_ready;
          bank_q[3*i +: 3] <= enq_bank;
          bank_hot_q[8*i +: 8] <= enq_bank_hot;
          row_q[13*i +: 13] <= enq_row;
          col_high_q[4*i +: 4] <= enq_col[6:3];
          col_next_q[3*i +: 3] <= enq_col[2:0];
          col_end_q[3*i +: 3] <= enq_end;
          burst_q[3*i +: 3] <= 3'd0;
          tag_q[8*i +: 8] <= enq_tag;
          block_q[4*i +: 4] <= enq_block;
          stamp_q[16*i +: 16] <= now_q;
        end else begin
          if (retire[i]) begin
            valid_q[i] <= 1'b0;
          end

          // a write that blocks an urgent entry becomes urgent itself, and
          // so does the oldest read or write past the age limit
          if (promote[i] || aged[i]) begin
            urgent_q[i] <= 1'b1;
          end

          hit_q[i] <= (hit_q[i] && !bank_closed) || row_opened;

          if (wdone_hit) begin
            data_ready_q[i] <= 1'b1;
          end

          if (issued) begin
            col_next_q[3*i +: 3] <= col_next_q[3*i +: 3] + 3'd1;
            burst_q[3*i +: 3] <= burst_q[3*i +: 3] + 3'd1;
            tag_q[8*i +: 8] <= tag_q[8*i +: 8] + 8'd1;
          end
        end
      end

      // matrices: an arrival writes its own row and clears its column
      for (j = 0; j < N; j = j + 1) begin : g_matrix
        if (i == j) begin : g_diagonal
          always @(posedge ctl_clk or negedge ctl_rst_n) begin
            if (!ctl_rst_n) begin
              older_q[i*N+j] <= 1'b0;
              order_q[i*N+j] <= 1'b0;
              same_row_q[i*N+j] <= 1'b0;
            end else begin
              older_q[i*N+j] <= 1'b0;
              order_q[i*N+j] <= 1'b0;
              same_row_q[i*N+j] <= 1'b1;
            end
          end
        end else begin : g_other
          always @(posedge ctl_clk or negedge ctl_rst_n) begin
            if (!ctl_rst_n) begin
              older_q[i*N+j] <= 1'b0;
              order_q[i*N+j] <= 1'b0;
              same_row_q[i*N+j] <= 1'b0;
            end else if (arrive[i]) begin
              older_q[i*N+j] <= valid_q[j];
              order_q[i*N+j] <= enq_order[j];
              same_row_q[i*N+j] <= enq_same_row[j];
            end else if (arrive[j]) begin
              older_q[i*N+j] <= 1'b0;
              order_q[i*N+j] <= 1'b0;
              same_row_q[i*N+j] <= enq_same_row[i];
            end
          end
        end
      end
    end
  endgenerate

  assign entry_valid = valid_q;
  assign entry_write = write_q;
  assign entry_crit = crit_q;
  assign entry_urgent = urgent_q;
  assign entry_port = port_q;
  assign entry_bank = bank_hot_q;
  assign entry_hit = hit_q;
  assign entry_data_ready = data_ready_q;
  assign entry_older = older_q;
  assign entry_oldest_write = oldest_write;

  generate
    for (i = 0; i < N; i = i + 1) begin : g_started
      assign entry_started[i] = valid_q[i] && (burst_q[3*i +: 3] != 3'd0);
    end
  endgenerate

  // fields of the picked entry
  reg [12:0] row_pick;
  reg [2:0]  bank_pick;
  reg [6:0]  col_pick;
  reg [7:0]  tag_pick;
  reg [3:0]  block_pick;
  reg [2:0]  burst_pick;
  reg        port_pick;
  reg        epoch_pick;
  reg        crit_pick;
  reg        write_pick;
  reg        last_pick;
  reg        rsv_pick;

  integer k;

  always @(*) begin
    row_pick = 13'd0;
    bank_pick = 3'd0;
    col_pick = 7'd0;
    tag_pick = 8'd0;
    block_pick = 4'd0;
    burst_pick = 3'd0;
    port_pick = 1'b0;
    epoch_pick = 1'b0;
    crit_pick = 1'b0;
    write_pick = 1'b0;
    last_pick = 1'b0;
    rsv_pick = 1'b0;
    for (k = 0; k < N; k = k + 1) begin
      row_pick = row_pick | (row_q[13*k +: 13] & {13{pick_grant[k]}});
      bank_pick = bank_pick | (bank_q[3*k +: 3] & {3{pick_grant[k]}});
      col_pick = col_pick | ({col_high_q[4*k +: 4], col_next_q[3*k +: 3]} & {7{pick_grant[k]}});
      tag_pick = tag_pick | (tag_q[8*k +: 8] & {8{pick_grant[k]}});
      block_pick = block_pick | (block_q[4*k +: 4] & {4{pick_grant[k]}});
      burst_pick = burst_pick | (burst_q[3*k +: 3] & {3{pick_grant[k]}});
      port_pick = port_pick | (port_q[k] & pick_grant[k]);
      epoch_pick = epoch_pick | (epoch_q[k] & pick_grant[k]);
      crit_pick = crit_pick | (crit_q[k] & pick_grant[k]);
      write_pick = write_pick | (write_q[k] & pick_grant[k]);
      last_pick = last_pick | (last[k] & pick_grant[k]);
      rsv_pick = rsv_pick | (rsv_q[k] & pick_grant[k]);
    end
  end

  assign pick_row = row_pick;
  assign pick_bank = bank_pick;
  assign pick_col = col_pick;
  assign pick_tag = tag_pick;
  assign pick_block = block_pick;
  assign pick_burst = burst_pick;
  assign pick_port = port_pick;
  assign pick_epoch = epoch_pick;
  assign pick_crit = crit_pick;
  assign pick_write = write_pick;
  assign pick_last = last_pick;

  // Ages of the oldest read and the oldest write. The wait is compared one
  // cycle after the oldest entries are found, and registered once more to
  // keep the compare off the urgent flags' path. An entry that was the
  // oldest in both cycles and is still valid holds the same request,
  // because an entry is never freed and taken at one edge.
  reg [N-1:0] oldest_read_q;
  reg [N-1:0] oldest_write_q;
  reg [N-1:0] read_before_q;
  reg [N-1:0] write_before_q;
  reg         read_old_q;
  reg         write_old_q;
  reg [15:0]  read_stamp;
  reg [15:0]  write_stamp;

  always @(*) begin
    read_stamp = 16'd0;
    write_stamp = 16'd0;
    for (k = 0; k < N; k = k + 1) begin
      read_stamp = read_stamp | (stamp_q[16*k +: 16] & {16{oldest_read_q[k]}});
      write_stamp = write_stamp | (stamp_q[16*k +: 16] & {16{oldest_write_q[k]}});
    end
  end

  wire [15:0] read_wait;
  wire [15:0] write_wait;

  assign read_wait = now_q - read_stamp;
  assign write_wait = now_q - write_stamp;
  assign aged = (read_before_q & oldest_read_q & live_read & {N{read_old_q}})
              | (write_before_q & oldest_write_q & live_write & {N{write_old_q}});

  // retirement, write counts and the age of the oldest write
  wire       any_retire;
  wire       write_issued;
  wire       write_retired;
  wire       write_arrives;
  wire [7:0] enq_bursts;

  assign any_retire = |retire;
  assign write_issued = pick_column && write_pick;
  assign write_retired = any_retire && write_pick;
  assign write_arrives = enq_valid && enq_write;
  assign enq_bursts = {5'd0, enq_len} + 8'd1;

  reg  [15:0] oldest_stamp_q;
  reg  [15:0] oldest_wait_q;
  reg         oldest_live_q;
  reg         oldest_still_q;

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      entry_free <= 1'b0;
      entry_free_rsv <= 1'b0;
      write_bursts <= 8'd0;
      write_entries <= 5'd0;
      now_q <= 16'd0;
      oldest_read_q <= {N{1'b0}};
      oldest_write_q <= {N{1'b0}};
      read_before_q <= {N{1'b0}};
      write_before_q <= {N{1'b0}};
      read_old_q <= 1'b0;
      write_old_q <= 1'b0;
      oldest_stamp_q <= 16'd0;
      oldest_wait_q <= 16'd0;
      oldest_live_q <= 1'b0;
      oldest_still_q <= 1'b0;
      write_aged <= 1'b0;
    end else begin
      entry_free <= any_retire;
      entry_free_rsv <= any_retire && rsv_pick;

      if (write_arrives && !write_issued) begin
        write_bursts <= write_bursts + enq_bursts;
      end else if (write_arrives && write_issued) begin
        write_bursts <= write_bursts + {5'd0, enq_len};
      end else if (write_issued) begin
        write_bursts <= write_bursts - 8'd1;
      end

      if (write_arrives && !write_retired) begin
        write_entries <= write_entries + 5'd1;
      end else if (write_retired && !write_arrives) begin
        write_entries <= write_entries - 5'd1;
      end

      // four cycles late, which only moves a drain start by as much
      now_q <= now_q + 16'd1;
      oldest_read_q <= oldest_read;
      oldest_write_q <= oldest_write;
      read_before_q <= oldest_read_q;
      write_before_q <= oldest_write_q;
      read_old_q <= (read_wait >= cfg_write_age_limit);
      write_old_q <= (write_wait >= cfg_write_age_limit);
      oldest_stamp_q <= write_stamp;
      oldest_live_q <= |(oldest_write_q & live_write);
      oldest_wait_q <= now_q - oldest_stamp_q;
      oldest_still_q <= oldest_live_q && (|(oldest_write_q & live_write));
      write_aged <= oldest_still_q && (|(oldest_write_q & live_write)) && (oldest_wait_q >= cfg_write_age_limit);
    end
  end

endmodule
