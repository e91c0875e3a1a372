diff -ruN a/rtl/channel/cmd_queue.v b/rtl/channel/cmd_queue.v
--- a/rtl/channel/cmd_queue.v
+++ b/rtl/channel/cmd_queue.v
@@ -48,6 +48,7 @@
   output wire [CQ_DEPTH-1:0]          entry_started,
   output wire [CQ_DEPTH-1:0]          entry_blocked,
   output wire [CQ_DEPTH-1:0]          entry_blocks_write,
+  output wire [CQ_DEPTH-1:0]          entry_oldest_write,
   output wire [CQ_DEPTH*CQ_DEPTH-1:0] entry_older,
   output wire                         arrive_crit_read,
   output wire [7:0]                   ahead_bank,
@@ -329,6 +330,7 @@
   assign entry_hit = hit_q;
   assign entry_data_ready = data_ready_q;
   assign entry_older = older_q;
+  assign entry_oldest_write = oldest_write;
 
   generate
     for (i = 0; i < N; i = i + 1) begin : g_started
diff -ruN a/rtl/channel/dmc_channel.v b/rtl/channel/dmc_channel.v
--- a/rtl/channel/dmc_channel.v
+++ b/rtl/channel/dmc_channel.v
@@ -178,6 +178,7 @@
   wire [N-1:0]   entry_started;
   wire [N-1:0]   entry_blocked;
   wire [N-1:0]   entry_blocks_write;
+  wire [N-1:0]   entry_oldest_write;
   wire [N*N-1:0] entry_older;
   wire           arrive_crit_read;
   wire [7:0]     ahead_bank;
@@ -346,6 +347,7 @@
     .entry_started       (entry_started),
     .entry_blocked       (entry_blocked),
     .entry_blocks_write  (entry_blocks_write),
+    .entry_oldest_write  (entry_oldest_write),
     .entry_older         (entry_older),
     .arrive_crit_read    (arrive_crit_read),
     .ahead_bank          (ahead_bank),
@@ -428,6 +430,7 @@
     .entry_started      (entry_started),
     .entry_blocked      (entry_blocked),
     .entry_blocks_write (entry_blocks_write),
+    .entry_oldest_write (entry_oldest_write),
     .entry_older        (entry_older),
     .arrive_crit_read   (arrive_crit_read),
     .ahead_bank         (ahead_bank),
diff -ruN a/rtl/channel/sched.v b/rtl/channel/sched.v
--- a/rtl/channel/sched.v
+++ b/rtl/channel/sched.v
@@ -1,7 +1,8 @@
 // Pick of one DRAM command a cycle and the command register behind it.
 // Each entry turns the state of its bank into one wanted command (a column
 // command on a page hit, PRE on another open row, ACT on a closed bank), and
-// the pick grants the oldest ready urgent entry, else the oldest ready one.
+// the pick grants the oldest ready critical read, else the oldest ready
+// urgent entry, else the oldest ready one.
 // The grant loads the bank timers, the queue's progress and the command
 // register at the same edge, so the next pick never sees a stale bank state.
 // Batch mode, write drain, suspension for critical reads, refresh and halt
@@ -32,6 +33,7 @@
   input  wire [CQ_DEPTH-1:0]          entry_started,
   input  wire [CQ_DEPTH-1:0]          entry_blocked,
   input  wire [CQ_DEPTH-1:0]          entry_blocks_write,
+  input  wire [CQ_DEPTH-1:0]          entry_oldest_write,
   input  wire [CQ_DEPTH*CQ_DEPTH-1:0] entry_older,
   input  wire                         arrive_crit_read,
   input  wire [7:0]                   ahead_bank,
@@ -152,13 +154,25 @@
   wire [N-1:0] ready;
   wire [N-1:0] grant;
   wire [N-1:0] candidate;
+  wire [N-1:0] top_candidate;
   wire [N-1:0] stuck_pre;
   wire [N-1:0] read_urgent;
+  wire [N-1:0] read_critical;
+  wire         aged_write_owed;
 
   // An urgent read (critical, promoted or past the age limit) suspends a
   // drain like a critical read.
   assign read_urgent = entry_urgent & ~entry_write;
 
+  // Reads critical on arrival rank above every other urgent entry, so that
+  // an entry urgent for its age or by promotion never holds one back.
+  assign read_critical = entry_crit & ~entry_write;
+
+  // Once the oldest write has waited the age limit, the burst owed after a
+  // suspension must be its own. Other writes wait meanwhile, so that they
+  // cannot pay the burst while the old write waits for its row.
+  assign aged_write_owed = write_aged && !suspend_allowed_q;
+
   // No other entry starts a command on the bank of a critical read in the
   // port register. The bank alone decides, because a row compare here would
   // lengthen the loop. From the next cycle held_bank_q stops only the column
@@ -166,16 +180,25 @@
   wire [7:0] bank_col_free;
   wire [7:0] bank_pre_free;
   wire [7:0] bank_act_free;
-
-  assign bank_col_free = bank_col_ok & ~held_bank_q & ~ahead_bank;
-  assign bank_pre_free = bank_pre_ok & ~ahead_bank;
-  assign bank_act_free = bank_act_ok & ~ahead_bank;
+  wire [N-1:0] top_hit;
+  reg  [7:0] hit_bank;
+  reg  [7:0] pre_held_q;
+
+  // While the candidate of highest priority is a page hit that may issue,
+  // no other entry precharges its bank. Otherwise a lower entry could close
+  // the row of a critical read that waits for tWTR or tCCD. The hold is one
+  // cycle late to keep it off the loop, and the look-ahead covers the first
+  // cycle of a critical read in the queue.
+  assign bank_col_free = bank_col_ok & ~held_bank_q;
+  assign bank_pre_free = bank_pre_ok & ~pre_held_q;
+  assign bank_act_free = bank_act_ok;
 
   genvar i;
   genvar j;
   generate
     for (i = 0; i < N; i = i + 1) begin : g_entry
       wire [7:0]   bank_hot;
+      wire [7:0]   ahead_stop;
       wire         col_ok;
       wire         pre_ok;
       wire         act_ok;
@@ -186,16 +209,20 @@
 
       assign bank_hot = entry_bank[8*i +: 8];
       assign open_vec[i] = |(bank_hot & bank_open);
-      assign col_ok = |(bank_hot & bank_col_free);
-      assign pre_ok = |(bank_hot & bank_pre_free);
-      assign act_ok = |(bank_hot & bank_act_free) && act_dev_ok;
+
+      // A queued critical read is older than the one in the port register,
+      // so that one never stops it.
+      assign ahead_stop = read_critical[i] ? 8'd0 : ahead_bank;
+      assign col_ok = |(bank_hot & bank_col_free & ~ahead_stop);
+      assign pre_ok = |(bank_hot & bank_pre_free & ~ahead_stop);
+      assign act_ok = |(bank_hot & bank_act_free & ~ahead_stop) && act_dev_ok;
 
       assign room_vec[i] = entry_port[i] ? (room_ordinary[1] || (entry_crit[i] && room_kept[1])) : (room_ordinary[0] || (entry_crit[i] && room_kept[0]));
 
       assign column_ready = col_ok && (entry_write[i] ? (write_dev_ok && entry_data_ready[i]) : (read_dev_ok && room_vec[i]));
 
       // under halt only requests already started may go on
-      assign eligible[i] = cfg_halt ? entry_started[i] : (entry_write[i] ? (write_mode && !(write_stop && entry_hit[i])) : (read_mode || (suspend_q && read_urgent[i]) || entry_blocks_write[i]));
+      assign eligible[i] = cfg_halt ? entry_started[i] : (entry_write[i] ? (write_mode && !(write_stop && entry_hit[i]) && !(aged_write_owed && !entry_oldest_write[i])) : (read_mode || (suspend_q && read_urgent[i]) || entry_blocks_write[i]));
 
       assign base = entry_valid[i] && eligible[i] && !entry_blocked[i] && allow;
       assign ready[i] = base && (entry_hit[i] ? column_ready : (open_vec[i] ? pre_ok : act_ok));
@@ -205,14 +232,16 @@
       // for ever. Taking only the top one keeps two such entries from
       // closing each other's row in turn.
       assign candidate[i] = entry_valid[i] && eligible[i] && !entry_blocked[i];
-      assign stuck_pre[i] = candidate[i] && !(|(candidate & outranked_by)) && open_vec[i] && !entry_hit[i];
+      assign top_candidate[i] = candidate[i] && !(|(candidate & outranked_by));
+      assign stuck_pre[i] = top_candidate[i] && open_vec[i] && !entry_hit[i];
+      assign top_hit[i] = top_candidate[i] && entry_hit[i] && (entry_write[i] ? entry_data_ready[i] : room_vec[i]);
 
-      // j wins over i: urgent first, then older
+      // j wins over i: critical reads first, then urgent, then older
       for (j = 0; j < N; j = j + 1) begin : g_beat
         if (i == j) begin : g_self
           assign outranked_by[j] = 1'b0;
         end else begin : g_other
-          assign outranked_by[j] = (entry_urgent[j] && !entry_urgent[i]) || ((entry_urgent[j] == entry_urgent[i]) && entry_older[i*N+j]);
+          assign outranked_by[j] = (read_critical[j] && !read_critical[i]) || ((read_critical[j] == read_critical[i]) && ((entry_urgent[j] && !entry_urgent[i]) || ((entry_urgent[j] == entry_urgent[i]) && entry_older[i*N+j])));
         end
       end
 
@@ -345,9 +374,15 @@
   // a read burst went out under it, so that a flood of critical reads
   // still lets one write burst through between two suspensions.
   wire suspend_hold;
+  wire crit_read_queued;
 
   assign suspend_hold = !(write_aged && suspend_read_q);
 
+  // While a critical read waits, only a critical read's burst counts as that
+  // read burst, so that an aged or promoted read cannot end the suspension
+  // ahead of it.
+  assign crit_read_queued = (|(entry_valid & read_critical & ~entry_blocked & room_vec)) || arrive_crit_read;
+
   // A drain that starts while a critical read waits starts suspended.
   // Otherwise its first cycle could precharge the read's open row for a
   // write, which costs the read tRP and tRCD.
@@ -357,11 +392,22 @@
   // banks held for a precharge, one cycle late, which can only let one
   // more column command through before the block
   reg [7:0] stuck_bank;
+  wire      top_critical;
+  wire [7:0] ahead_takes;
+
+  // A critical read in the port register outranks a top candidate that is
+  // not a critical read, so from the next cycle it holds its bank in place
+  // of that candidate. Behind a critical read it holds nothing, so that it
+  // cannot stop the older read's row hit.
+  assign top_critical = |(top_candidate & read_critical);
+  assign ahead_takes = top_critical ? 8'd0 : ahead_bank;
 
   always @(*) begin
     stuck_bank = 8'd0;
+    hit_bank = 8'd0;
     for (k = 0; k < N; k = k + 1) begin
       stuck_bank = stuck_bank | (entry_bank[8*k +: 8] & {8{stuck_pre[k]}});
+      hit_bank = hit_bank | (entry_bank[8*k +: 8] & {8{top_hit[k]}});
     end
   end
 
@@ -372,6 +418,7 @@
       suspend_allowed_q <= 1'b1;
       suspend_read_q <= 1'b0;
       held_bank_q <= 8'd0;
+      pre_held_q <= 8'd0;
       halt_q <= 1'b0;
       resume_wait_q <= 3'd0;
     end else begin
@@ -389,13 +436,14 @@
 
       if (!suspend_q) begin
         suspend_read_q <= 1'b0;
-      end else if (issue_read) begin
+      end else if (issue_read && (pick_crit || !crit_read_queued)) begin
         suspend_read_q <= 1'b1;
       end
 
       // the look-ahead hold covers the cycle before the read's own entry
       // can hold its bank
-      held_bank_q <= stuck_bank | ahead_miss;
+      held_bank_q <= (stuck_bank & ~ahead_takes) | (ahead_takes & ahead_miss);
+      pre_held_q <= (hit_bank & ~ahead_takes) | (ahead_takes & ~ahead_miss);
 
       // after halt, give the mode register rewrite time to take init_done
       halt_q <= cfg_halt;
