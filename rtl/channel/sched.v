// Pick of one DRAM command a cycle and the command register behind it.
// Each entry turns the state of its bank into one wanted command (a column
// command on a page hit, PRE on another open row, ACT on a closed bank), and
// the pick grants the oldest ready critical read, else the oldest ready
// urgent entry, else the oldest ready one.
// The grant loads the bank timers, the queue's progress and the command
// register at the same edge, so the next pick never sees a stale bank state.
// Batch mode, write drain, suspension for critical reads, refresh and halt
// only decide which entries may take part.
module sched #(
  parameter CQ_DEPTH = 16
) (
  input  wire                         ctl_clk,
  input  wire                         ctl_rst_n,

  input  wire                         init_done,
  input  wire                         cfg_halt,
  input  wire [7:0]                   cfg_drain_high,
  input  wire [7:0]                   cfg_drain_low,

  input  wire [4:0]                   rr_free_p0,
  input  wire [4:0]                   rr_free_p1,
  input  wire [1:0]                   rr_crit_free,

  input  wire [CQ_DEPTH-1:0]          entry_valid,
  input  wire [CQ_DEPTH-1:0]          entry_write,
  input  wire [CQ_DEPTH-1:0]          entry_crit,
  input  wire [CQ_DEPTH-1:0]          entry_urgent,
  input  wire [CQ_DEPTH-1:0]          entry_port,
  input  wire [CQ_DEPTH*8-1:0]        entry_bank,
  input  wire [CQ_DEPTH-1:0]          entry_hit,
  input  wire [CQ_DEPTH-1:0]          entry_data_ready,
  input  wire [CQ_DEPTH-1:0]          entry_started,
  input  wire [CQ_DEPTH-1:0]          entry_blocked,
  input  wire [CQ_DEPTH-1:0]          entry_blocks_write,
  input  wire [CQ_DEPTH-1:0]          entry_oldest_write,
  input  wire [CQ_DEPTH*CQ_DEPTH-1:0] entry_older,
  input  wire                         arrive_crit_read,
  input  wire [7:0]                   ahead_bank,
  input  wire [7:0]                   ahead_miss,

  input  wire [12:0]                  pick_row,
  input  wire [2:0]                   pick_bank,
  input  wire [6:0]                   pick_col,
  input  wire [7:0]                   pick_tag,
  input  wire [3:0]                   pick_block,
  input  wire [2:0]                   pick_burst,
  input  wire                         pick_port,
  input  wire                         pick_epoch,
  input  wire                         pick_crit,
  input  wire                         pick_write,
  input  wire                         pick_last,

  input  wire [7:0]                   write_bursts,
  input  wire [4:0]                   write_entries,
  input  wire                         write_aged,

  input  wire [7:0]                   bank_open,
  input  wire [7:0]                   bank_col_ok,
  input  wire [7:0]                   bank_pre_ok,
  input  wire [7:0]                   bank_act_ok,
  input  wire                         act_dev_ok,
  input  wire                         read_dev_ok,
  input  wire                         write_dev_ok,
  input  wire                         all_pre_ok,
  input  wire                         refresh_ok,
  input  wire                         refresh_due,
  input  wire                         write_phase,

  output wire [CQ_DEPTH-1:0]          pick_grant,
  output wire                         pick_act,
  output wire                         pick_column,
  output wire [7:0]                   pick_close,

  output wire                         issue_act,
  output wire                         issue_read,
  output wire                         issue_write,
  output wire                         issue_pre,
  output wire                         issue_prea,
  output wire                         issue_ref,
  output wire [7:0]                   issue_bank,
  output wire [12:0]                  issue_row,

  output reg                          cmd_valid,
  output reg  [2:0]                   cmd_kind,
  output reg                          cmd_phase,
  output reg  [2:0]                   cmd_bank,
  output reg  [13:0]                  cmd_addr,
  output reg                          cmd_port,
  output reg                          cmd_epoch,
  output reg                          cmd_crit,
  output reg  [7:0]                   cmd_tag,
  output reg  [3:0]                   cmd_block,
  output reg  [2:0]                   cmd_burst,
  output reg                          cmd_last,

  output reg                          sched_idle,
  output reg                          stat_read_burst,
  output reg                          stat_write_burst,
  output reg                          stat_refresh,
  output reg                          stat_suspend
);

  localparam N = CQ_DEPTH;
  localparam integer WRITES_CROWD = CQ_DEPTH - CQ_DEPTH / 4;

  localparam [2:0] KIND_ACT = 3'd0;
  localparam [2:0] KIND_READ = 3'd1;
  localparam [2:0] KIND_WRITE = 3'd2;
  localparam [2:0] KIND_PRE = 3'd3;
  localparam [2:0] KIND_PREA = 3'd4;
  localparam [2:0] KIND_REF = 3'd5;

  reg       drain_q;
  reg       suspend_q;
  reg       suspend_allowed_q;
  reg       suspend_read_q;
  reg [7:0] held_bank_q;
  reg       halt_q;
  reg [2:0] resume_wait_q;

  // read return room, less the READ in the command register
  wire       cmd_read_p0;
  wire       cmd_read_p1;
  wire [1:0] room_ordinary;
  wire [1:0] room_kept;

  assign cmd_read_p0 = cmd_valid && (cmd_kind == KIND_READ) && !cmd_port;
  assign cmd_read_p1 = cmd_valid && (cmd_kind == KIND_READ) && cmd_port;
  assign room_ordinary[0] = cmd_read_p0 ? (rr_free_p0 > 5'd1) : (rr_free_p0 != 5'd0);
  assign room_ordinary[1] = cmd_read_p1 ? (rr_free_p1 > 5'd1) : (rr_free_p1 != 5'd0);
  assign room_kept[0] = rr_crit_free[0] && !(cmd_read_p0 && cmd_crit);
  assign room_kept[1] = rr_crit_free[1] && !(cmd_read_p1 && cmd_crit);

  // batch modes
  wire read_mode;
  wire write_mode;
  wire allow;

  assign read_mode = !drain_q;
  assign write_mode = drain_q && !suspend_q;
  assign allow = init_done && !refresh_due && (resume_wait_q == 3'd0);

  // While a critical read waits in the port register, no write burst starts
  // where that read will suspend the batch. The burst in progress goes on.
  wire write_stop;

  assign write_stop = (|ahead_bank) && suspend_allowed_q;

  // wanted command and readiness of each entry
  wire [N-1:0] open_vec;
  wire [N-1:0] room_vec;
  wire [N-1:0] eligible;
  wire [N-1:0] ready;
  wire [N-1:0] grant;
  wire [N-1:0] candidate;
  wire [N-1:0] top_candidate;
  wire [N-1:0] stuck_pre;
  wire [N-1:0] read_urgent;
  wire [N-1:0] read_critical;
  wire         aged_write_owed;

  // An urgent read (critical, promoted or past the age limit) suspends a
  // drain like a critical read.
  assign read_urgent = entry_urgent & ~entry_write;

  // Reads critical on arrival rank above every other urgent entry, so that
  // an entry urgent for its age or by promotion never holds one back.
  assign read_critical = entry_crit & ~entry_write;

  // Once the oldest write has waited the age limit, the burst owed after a
  // suspension must be its own. Other writes wait meanwhile, so that they
  // cannot pay the burst while the old write waits for its row.
  assign aged_write_owed = write_aged && !suspend_allowed_q;

  // No other entry starts a command on the bank of a critical read in the
  // port register. The bank alone decides, because a row compare here would
  // lengthen the loop. From the next cycle held_bank_q stops only the column
  // commands of a bank where the read needs another row.
  wire [7:0] bank_col_free;
  wire [7:0] bank_pre_free;
  wire [7:0] bank_act_free;
  wire [N-1:0] top_hit;
  reg  [7:0] hit_bank;
  reg  [7:0] pre_held_q;

  // While the candidate of highest priority is a page hit that may issue,
  // no other entry precharges its bank. Otherwise a lower entry could close
  // the row of a critical read that waits for tWTR or tCCD. The hold is one
  // cycle late to keep it off the loop, and the look-ahead covers the first
  // cycle of a critical read in the queue.
  assign bank_col_free = bank_col_ok & ~held_bank_q;
  assign bank_pre_free = bank_pre_ok & ~pre_held_q;
  assign bank_act_free = bank_act_ok;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < N; i = i + 1) begin : g_entry
      wire [7:0]   bank_hot;
      wire [7:0]   ahead_stop;
      wire         col_ok;
      wire         pre_ok;
      wire         act_ok;
      wire         column_ready;
      wire         base;
      wire [N-1:0] beaten_by;
      wire [N-1:0] outranked_by;

      assign bank_hot = entry_bank[8*i +: 8];
      assign open_vec[i] = |(bank_hot & bank_open);

      // A queued critical read is older than the one in the port register,
      // so that one never stops it.
      assign ahead_stop = read_critical[i] ? 8'd0 : ahead_bank;
      assign col_ok = |(bank_hot & bank_col_free & ~ahead_stop);
      assign pre_ok = |(bank_hot & bank_pre_free & ~ahead_stop);
      assign act_ok = |(bank_hot & bank_act_free & ~ahead_stop) && act_dev_ok;

      assign room_vec[i] = entry_port[i] ? (room_ordinary[1] || (entry_crit[i] && room_kept[1])) : (room_ordinary[0] || (entry_crit[i] && room_kept[0]));

      assign column_ready = col_ok && (entry_write[i] ? (write_dev_ok && entry_data_ready[i]) : (read_dev_ok && room_vec[i]));

      // under halt only requests already started may go on
      assign eligible[i] = cfg_halt ? entry_started[i] : (entry_write[i] ? (write_mode && !(write_stop && entry_hit[i]) && !(aged_write_owed && !entry_oldest_write[i])) : (read_mode || (suspend_q && read_urgent[i]) || entry_blocks_write[i]));

      assign base = entry_valid[i] && eligible[i] && !entry_blocked[i] && allow;
      assign ready[i] = base && (entry_hit[i] ? column_ready : (open_vec[i] ? pre_ok : act_ok));

      // The candidate of highest priority that waits to precharge stops the
      // page hits of its bank, so that they cannot hold tRTP or tWR open
      // for ever. Taking only the top one keeps two such entries from
      // closing each other's row in turn.
      assign candidate[i] = entry_valid[i] && eligible[i] && !entry_blocked[i];
      assign top_candidate[i] = candidate[i] && !(|(candidate & outranked_by));
      assign stuck_pre[i] = top_candidate[i] && open_vec[i] && !entry_hit[i];
      assign top_hit[i] = top_candidate[i] && entry_hit[i] && (entry_write[i] ? entry_data_ready[i] : room_vec[i]);

      // j wins over i: critical reads first, then urgent, then older
      for (j = 0; j < N; j = j + 1) begin : g_beat
        if (i == j) begin : g_self
          assign outranked_by[j] = 1'b0;
        end else begin : g_other
          assign outranked_by[j] = (read_critical[j] && !read_critical[i]) || ((read_critical[j] == read_critical[i]) && ((entry_urgent[j] && !entry_urgent[i]) || ((entry_urgent[j] == entry_urgent[i]) && entry_older[i*N+j])));
        end
      end

      assign beaten_by = ready & outranked_by;
      assign grant[i] = ready[i] && !(|beaten_by);
    end
  endgenerate

  // refresh and closing of all banks
  wire any_started;
  wire close_all;
  wire refresh_now;
  wire special_ok;

  assign any_started = |entry_started;
  assign special_ok = init_done && (resume_wait_q == 3'd0);
  assign close_all = special_ok && (refresh_due || (cfg_halt && !any_started)) && (|bank_open) && all_pre_ok;
  assign refresh_now = special_ok && refresh_due && refresh_ok;

  // the granted command
  wire       any_grant;
  wire       grant_pre;
  reg  [7:0] grant_bank;

  integer k;

  always @(*) begin
    grant_bank = 8'd0;
    for (k = 0; k < N; k = k + 1) begin
      grant_bank = grant_bank | (entry_bank[8*k +: 8] & {8{grant[k]}});
    end
  end

  assign any_grant = |grant;
  assign pick_grant = grant;
  assign pick_column = |(grant & entry_hit);
  assign pick_act = |(grant & ~open_vec);
  assign grant_pre = |(grant & open_vec & ~entry_hit);
  assign pick_close = close_all ? 8'hff : (grant_pre ? grant_bank : 8'd0);

  assign issue_act = pick_act;
  assign issue_read = pick_column && !pick_write;
  assign issue_write = pick_column && pick_write;
  assign issue_pre = grant_pre;
  assign issue_prea = close_all;
  assign issue_ref = refresh_now;
  assign issue_bank = grant_bank;
  assign issue_row = pick_row;

  // command register
  reg [2:0]  kind_next;
  reg [13:0] addr_next;

  always @(*) begin
    kind_next = KIND_REF;
    addr_next = 14'd0;
    if (pick_act) begin
      kind_next = KIND_ACT;
      addr_next = {1'b0, pick_row};
    end else if (issue_read) begin
      kind_next = KIND_READ;
      addr_next = {4'd0, pick_col, 3'd0};
    end else if (issue_write) begin
      kind_next = KIND_WRITE;
      addr_next = {4'd0, pick_col, 3'd0};
    end else if (grant_pre) begin
      kind_next = KIND_PRE;
    end else if (close_all) begin
      kind_next = KIND_PREA;
      addr_next = 14'h0400;
    end
  end

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cmd_valid <= 1'b0;
      cmd_kind <= 3'd0;
      cmd_phase <= 1'b0;
      cmd_bank <= 3'd0;
      cmd_addr <= 14'd0;
      cmd_port <= 1'b0;
      cmd_epoch <= 1'b0;
      cmd_crit <= 1'b0;
      cmd_tag <= 8'd0;
      cmd_block <= 4'd0;
      cmd_burst <= 3'd0;
      cmd_last <= 1'b0;
    end else begin
      cmd_valid <= any_grant || close_all || refresh_now;
      cmd_kind <= kind_next;
      cmd_phase <= issue_write && write_phase;
      cmd_bank <= pick_bank;
      cmd_addr <= addr_next;
      cmd_port <= pick_port;
      cmd_epoch <= pick_epoch;
      cmd_crit <= pick_crit;
      cmd_tag <= pick_tag;
      cmd_block <= pick_block;
      cmd_burst <= pick_burst;
      cmd_last <= pick_last;
    end
  end

  // write drain and its suspension
  wire read_live;
  wire read_blocked;
  wire write_live;
  wire above_high;
  wire above_low;
  wire buffer_full;
  wire queue_crowded;
  wire drain_reason;
  wire drain_next;
  wire crit_read_waiting;
  wire suspend_next;
  wire suspend_start;

  assign read_live = |(entry_valid & ~entry_write & ~entry_blocked & room_vec);
  assign read_blocked = |(entry_valid & ~entry_write & entry_blocked);
  assign write_live = |(entry_valid & entry_write & entry_data_ready);
  assign above_high = (write_bursts > cfg_drain_high);
  assign above_low = (write_bursts > cfg_drain_low);
  assign buffer_full = (write_entries >= 5'd16);
  assign queue_crowded = ({27'd0, write_entries} >= WRITES_CROWD);
  assign drain_reason = read_blocked || !read_live || write_aged || buffer_full || queue_crowded;
  assign drain_next = write_live && (drain_q ? (above_low || drain_reason) : (above_high || drain_reason));

  assign crit_read_waiting = (|(entry_valid & read_urgent & ~entry_blocked & room_vec)) || arrive_crit_read;
  // A suspension ends once the oldest write has reached the age limit and
  // a read burst went out under it, so that a flood of critical reads
  // still lets one write burst through between two suspensions.
  wire suspend_hold;
  wire crit_read_queued;

  assign suspend_hold = !(write_aged && suspend_read_q);

  // Only a burst of the read that the suspension serves first counts as that
  // read burst: the oldest queued critical read that may issue while a
  // critical read waits, else the oldest urgent read that may issue. A
  // younger read, or an aged or promoted read while a critical read waits,
  // may still pass that read while it changes rows, but the suspension
  // stays, so no owed write burst can reopen the write's row in its bank.
  wire [N-1:0] crit_live;
  wire [N-1:0] urgent_live;
  wire [N-1:0] served_live;
  wire [N-1:0] served_first;
  wire         served_first_read;

  assign crit_live = entry_valid & read_critical & ~entry_blocked & room_vec;
  assign urgent_live = entry_valid & read_urgent & ~entry_blocked & room_vec;
  assign crit_read_queued = (|crit_live) || arrive_crit_read;
  assign served_live = crit_read_queued ? crit_live : urgent_live;

  generate
    for (i = 0; i < N; i = i + 1) begin : g_served_first
      assign served_first[i] = served_live[i] && !(|(served_live & entry_older[i*N +: N]));
    end
  endgenerate

  assign served_first_read = |(grant & served_first);

  // A drain that starts while a critical read waits starts suspended.
  // Otherwise its first cycle could precharge the read's open row for a
  // write, which costs the read tRP and tRCD. The pick of the owed write
  // burst starts the suspension for a read that already waits, so that no
  // other command of the drain goes out between that burst and the read.
  assign suspend_next = drain_next && crit_read_waiting && (suspend_q ? suspend_hold : (suspend_allowed_q || issue_write));
  assign suspend_start = suspend_next && !suspend_q;

  // banks held for a precharge, one cycle late, which can only let one
  // more column command through before the block
  reg [7:0] stuck_bank;
  wire      top_critical;
  wire [7:0] ahead_takes;

  // A critical read in the port register outranks a top candidate that is
  // not a critical read, so from the next cycle it holds its bank in place
  // of that candidate. Behind a critical read it holds nothing, so that it
  // cannot stop the older read's row hit.
  assign top_critical = |(top_candidate & read_critical);
  assign ahead_takes = top_critical ? 8'd0 : ahead_bank;

  always @(*) begin
    stuck_bank = 8'd0;
    hit_bank = 8'd0;
    for (k = 0; k < N; k = k + 1) begin
      stuck_bank = stuck_bank | (entry_bank[8*k +: 8] & {8{stuck_pre[k]}});
      hit_bank = hit_bank | (entry_bank[8*k +: 8] & {8{top_hit[k]}});
    end
  end

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      drain_q <= 1'b0;
      suspend_q <= 1'b0;
      suspend_allowed_q <= 1'b1;
      suspend_read_q <= 1'b0;
      held_bank_q <= 8'd0;
      pre_held_q <= 8'd0;
      halt_q <= 1'b0;
      resume_wait_q <= 3'd0;
    end else begin
      drain_q <= drain_next;
      suspend_q <= suspend_next;

      // At least one write burst between two suspensions of one drain. The
      // burst owed is let off when the drain ends, so that a suspension cut
      // short by the drain's end cannot hold off the next drain's.
      if (suspend_start) begin
        suspend_allowed_q <= 1'b0;
      end else if (issue_write || !drain_next) begin
        suspend_allowed_q <= 1'b1;
      end

      if (!suspend_q) begin
        suspend_read_q <= 1'b0;
      end else if (issue_read && (served_first_read || !crit_read_waiting)) begin
        suspend_read_q <= 1'b1;
      end

      // the look-ahead hold covers the cycle before the read's own entry
      // can hold its bank
      held_bank_q <= (stuck_bank & ~ahead_takes) | (ahead_takes & ahead_miss);
      pre_held_q <= (hit_bank & ~ahead_takes) | (ahead_takes & ~ahead_miss);

      // after halt, give the mode register rewrite time to take init_done
      halt_q <= cfg_halt;
      if (halt_q && !cfg_halt) begin
        resume_wait_q <= 3'd4;
      end else if (resume_wait_q != 3'd0) begin
        resume_wait_q <= resume_wait_q - 3'd1;
      end
    end
  end

  // status
  wire idle_next;

  assign idle_next = cfg_halt && !any_started && refresh_ok && !refresh_due && !any_grant;

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      sched_idle <= 1'b0;
      stat_read_burst <= 1'b0;
      stat_write_burst <= 1'b0;
      stat_refresh <= 1'b0;
      stat_suspend <= 1'b0;
    end else begin
      sched_idle <= idle_next;
      stat_read_burst <= issue_read;
      stat_write_burst <= issue_write;
      stat_refresh <= refresh_now;
      stat_suspend <= suspend_start;
    end
  end

endmodule
