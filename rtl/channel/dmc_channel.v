// Channel partition: one DDR2 channel behind the request, write data,
// acknowledge and return ports, with its node of the configuration ring
module dmc_channel #(
  parameter CQ_DEPTH = 8
) (
  input  wire         ctl_clk,
  input  wire         ring_clk,
  input  wire         ctl_rst_n,
  input  wire         ring_rst_n,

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
  output wire         req_credit,
  output wire         req_credit_rsv,

  input  wire         wdat_valid,
  input  wire [127:0] wdat_data,
  input  wire [15:0]  wdat_strb,
  output wire         wdat_credit,
  output wire         wdat_buf_credit,

  output wire         wack_valid,
  output wire         wack_port,
  output wire         wack_epoch,
  output wire [7:0]   wack_tag,

  output wire         rret_valid,
  output wire         rret_port,
  output wire         rret_crit,
  output wire         rret_epoch,
  output wire [7:0]   rret_tag,
  output wire [127:0] rret_data,
  input  wire [1:0]   rret_credit,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  output wire [13:0]  dfi_address_p0,
  output wire [13:0]  dfi_address_p1,
  output wire [2:0]   dfi_bank_p0,
  output wire [2:0]   dfi_bank_p1,
  output wire         dfi_ras_n_p0,
  output wire         dfi_ras_n_p1,
  output wire         dfi_cas_n_p0,
  output wire         dfi_cas_n_p1,
  output wire         dfi_we_n_p0,
  output wire         dfi_we_n_p1,
  output wire         dfi_cs_n_p0,
  output wire         dfi_cs_n_p1,
  output wire         dfi_cke_p0,
  output wire         dfi_cke_p1,
  output wire         dfi_odt_p0,
  output wire         dfi_odt_p1,
  output wire         dfi_wrdata_en_p0,
  output wire         dfi_wrdata_en_p1,
  output wire [31:0]  dfi_wrdata_p0,
  output wire [31:0]  dfi_wrdata_p1,
  output wire [3:0]   dfi_wrdata_mask_p0,
  output wire [3:0]   dfi_wrdata_mask_p1,
  output wire         dfi_rddata_en_p0,
  output wire         dfi_rddata_en_p1,
  input  wire [31:0]  dfi_rddata_w0,
  input  wire [31:0]  dfi_rddata_w1,
  input  wire         dfi_rddata_valid_w0,
  input  wire         dfi_rddata_valid_w1,
  output wire         dfi_init_start,
  input  wire         dfi_init_complete,

  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [5:0]   scan_in,
  output wire [5:0]   scan_out
);

  localparam N = CQ_DEPTH;

  // Chains are stitched in the layout
  wire unused_scan_in = ^scan_in;

  assign scan_out = 6'd0;

  // Resets
  wire ctl_rst_sync_n;
  wire ring_rst_sync_n;

  dmc_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctl_rst_sync_n)
  );

  dmc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Configuration
  wire        cfg_halt;
  wire        sched_halt;
  wire [2:0]  cfg_cl;
  wire [2:0]  cfg_wr;
  wire [5:0]  cfg_t_rcd;
  wire [5:0]  cfg_t_rp;
  wire [5:0]  cfg_t_ras;
  wire [5:0]  cfg_t_rc;
  wire [5:0]  cfg_t_rrd;
  wire [5:0]  cfg_t_faw;
  wire [5:0]  cfg_t_wtr;
  wire [5:0]  cfg_t_rtp;
  wire [7:0]  cfg_t_rfc;
  wire [15:0] cfg_t_refi;
  wire [5:0]  cfg_t_rtw;
  wire [7:0]  cfg_drain_high;
  wire [7:0]  cfg_drain_low;
  wire [15:0] cfg_write_age_limit;
  wire [15:0] cfg_ecc_inject;

  // Status and events
  wire init_done;
  wire sched_idle;
  wire stat_read_burst;
  wire stat_write_burst;
  wire stat_refresh;
  wire stat_suspend;
  wire stat_ecc_corrected;
  wire stat_ecc_uncorrected;
  wire ecc_inject_clear;

  // Enqueue
  wire         enq_valid;
  wire         enq_write;
  wire         enq_crit;
  wire         enq_rsv;
  wire         enq_port;
  wire         enq_epoch;
  wire [7:0]   enq_tag;
  wire [2:0]   enq_len;
  wire [2:0]   enq_bank;
  wire [12:0]  enq_row;
  wire [6:0]   enq_col;
  wire [3:0]   enq_block;
  wire         wdone_valid;
  wire [3:0]   wdone_block;
  wire         entry_free;
  wire         entry_free_rsv;

  // Staging to write buffer
  wire         stage_row_valid;
  wire [7:0]   stage_row_addr;
  wire [63:0]  stage_row_data;
  wire [7:0]   stage_row_mask;
  wire         blk_free_valid;
  wire [3:0]   blk_free_block;

  // Queue, pick and bank state
  wire [N-1:0]   entry_valid;
  wire [N-1:0]   entry_write;
  wire [N-1:0]   entry_crit;
  wire [N-1:0]   entry_urgent;
  wire [N-1:0]   entry_port;
  wire [N*8-1:0] entry_bank;
  wire [N-1:0]   entry_hit;
  wire [N-1:0]   entry_data_ready;
  wire [N-1:0]   entry_started;
  wire [N-1:0]   entry_blocked;
  wire [N-1:0]   entry_blocks_write;
  wire [N-1:0]   entry_oldest_write;
  wire [N*N-1:0] entry_older;
  wire           arrive_crit_read;
  wire [7:0]     ahead_bank;
  wire [7:0]     ahead_miss;
  wire [12:0]    pick_row;
  wire [2:0]     pick_bank;
  wire [6:0]     pick_col;
  wire [7:0]     pick_tag;
  wire [3:0]     pick_block;
  wire [2:0]     pick_burst;
  wire           pick_port;
  wire           pick_epoch;
  wire           pick_crit;
  wire           pick_write;
  wire           pick_last;
  wire [7:0]     write_bursts;
  wire [4:0]     write_entries;
  wire           write_aged;
  wire [N-1:0]   pick_grant;
  wire           pick_act;
  wire           pick_column;
  wire [7:0]     pick_close;
  wire           issue_act;
  wire           issue_read;
  wire           issue_write;
  wire           issue_pre;
  wire           issue_prea;
  wire           issue_ref;
  wire [7:0]     issue_bank;
  wire [12:0]    issue_row;
  wire [7:0]     bank_open;
  wire [7:0]     bank_col_ok;
  wire [7:0]     bank_pre_ok;
  wire [7:0]     bank_act_ok;
  wire [103:0]   open_row;
  wire           act_dev_ok;
  wire           read_dev_ok;
  wire           write_dev_ok;
  wire           all_pre_ok;
  wire           refresh_ok;
  wire           refresh_due;
  wire           write_phase;

  // Command register
  wire         cmd_valid;
  wire [2:0]   cmd_kind;
  wire         cmd_phase;
  wire [2:0]   cmd_bank;
  wire [13:0]  cmd_addr;
  wire         cmd_port;
  wire         cmd_epoch;
  wire         cmd_crit;
  wire [7:0]   cmd_tag;
  wire [3:0]   cmd_block;
  wire [2:0]   cmd_burst;
  wire         cmd_last;

  // Data towards and from the DFI
  wire         wb_row_valid;
  wire [63:0]  wb_row_data;
  wire [7:0]   wb_row_mask;
  wire         rd_burst_valid;
  wire [127:0] rd_burst_data;
  wire [4:0]   rr_free_p0;
  wire [4:0]   rr_free_p1;
  wire [1:0]   rr_crit_free;

  // Register port of the ring node
  wire         reg_valid;
  wire         reg_write;
  wire [7:0]   reg_addr;
  wire [31:0]  reg_wdata;
  wire         reg_done;
  wire [31:0]  reg_rdata;
  wire         reg_error;

  ch_ingress #(
    .CQ_DEPTH (CQ_DEPTH)
  ) u_ingress (
    .clk             (ctl_clk),
    .rst_n           (ctl_rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_crit        (req_crit),
    .req_rsv         (req_rsv),
    .req_port        (req_port),
    .req_epoch       (req_epoch),
    .req_tag         (req_tag),
    .req_len         (req_len),
    .req_bank        (req_bank),
    .req_row         (req_row),
    .req_col         (req_col),
    .req_credit      (req_credit),
    .req_credit_rsv  (req_credit_rsv),
    .wdat_valid      (wdat_valid),
    .wdat_data       (wdat_data),
    .wdat_strb       (wdat_strb),
    .wdat_credit     (wdat_credit),
    .wdat_buf_credit (wdat_buf_credit),
    .wack_valid      (wack_valid),
    .wack_port       (wack_port),
    .wack_epoch      (wack_epoch),
    .wack_tag        (wack_tag),
    .enq_valid       (enq_valid),
    .enq_write       (enq_write),
    .enq_crit        (enq_crit),
    .enq_rsv         (enq_rsv),
    .enq_port        (enq_port),
    .enq_epoch       (enq_epoch),
    .enq_tag         (enq_tag),
    .enq_len         (enq_len),
    .enq_bank        (enq_bank),
    .enq_row         (enq_row),
    .enq_col         (enq_col),
    .enq_block       (enq_block),
    .wdone_valid     (wdone_valid),
    .wdone_block     (wdone_block),
    .entry_free      (entry_free),
    .entry_free_rsv  (entry_free_rsv),
    .init_done       (init_done),
    .blk_free_valid  (blk_free_valid),
    .blk_free_block  (blk_free_block),
    .stage_row_valid (stage_row_valid),
    .stage_row_addr  (stage_row_addr),
    .stage_row_data  (stage_row_data),
    .stage_row_mask  (stage_row_mask)
  );

  cmd_queue #(
    .CQ_DEPTH (CQ_DEPTH)
  ) u_queue (
    .ctl_clk             (ctl_clk),
    .ctl_rst_n           (ctl_rst_sync_n),
    .enq_valid           (enq_valid),
    .enq_write           (enq_write),
    .enq_crit            (enq_crit),
    .enq_rsv             (enq_rsv),
    .enq_port            (enq_port),
    .enq_epoch           (enq_epoch),
    .enq_tag             (enq_tag),
    .enq_len             (enq_len),
    .enq_bank            (enq_bank),
    .enq_row             (enq_row),
    .enq_col             (enq_col),
    .enq_block           (enq_block),
    .wdone_valid         (wdone_valid),
    .wdone_block         (wdone_block),
    .entry_free          (entry_free),
    .entry_free_rsv      (entry_free_rsv),
    .cfg_write_age_limit (cfg_write_age_limit),
    .bank_open           (bank_open),
    .open_row            (open_row),
    .pick_grant          (pick_grant),
    .pick_act            (pick_act),
    .pick_column         (pick_column),
    .pick_close          (pick_close),
    .entry_valid         (entry_valid),
    .entry_write         (entry_write),
    .entry_crit          (entry_crit),
    .entry_urgent        (entry_urgent),
    .entry_port          (entry_port),
    .entry_bank          (entry_bank),
    .entry_hit           (entry_hit),
    .entry_data_ready    (entry_data_ready),
    .entry_started       (entry_started),
    .entry_blocked       (entry_blocked),
    .entry_blocks_write  (entry_blocks_write),
    .entry_oldest_write  (entry_oldest_write),
    .entry_older         (entry_older),
    .arrive_crit_read    (arrive_crit_read),
    .ahead_bank          (ahead_bank),
    .ahead_miss          (ahead_miss),
    .pick_row            (pick_row),
    .pick_bank           (pick_bank),
    .pick_col            (pick_col),
    .pick_tag            (pick_tag),
    .pick_block          (pick_block),
    .pick_burst          (pick_burst),
    .pick_port           (pick_port),
    .pick_epoch          (pick_epoch),
    .pick_crit           (pick_crit),
    .pick_write          (pick_write),
    .pick_last           (pick_last),
    .write_bursts        (write_bursts),
    .write_entries       (write_entries),
    .write_aged          (write_aged)
  );

  bank_ctrl u_banks (
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_sync_n),
    .cfg_cl       (cfg_cl),
    .cfg_wr       (cfg_wr),
    .cfg_t_rcd    (cfg_t_rcd),
    .cfg_t_rp     (cfg_t_rp),
    .cfg_t_ras    (cfg_t_ras),
    .cfg_t_rc     (cfg_t_rc),
    .cfg_t_rrd    (cfg_t_rrd),
    .cfg_t_faw    (cfg_t_faw),
    .cfg_t_wtr    (cfg_t_wtr),
    .cfg_t_rtp    (cfg_t_rtp),
    .cfg_t_rfc    (cfg_t_rfc),
    .cfg_t_refi   (cfg_t_refi),
    .cfg_t_rtw    (cfg_t_rtw),
    .init_done    (init_done),
    .issue_act    (issue_act),
    .issue_read   (issue_read),
    .issue_write  (issue_write),
    .issue_pre    (issue_pre),
    .issue_prea   (issue_prea),
    .issue_ref    (issue_ref),
    .issue_bank   (issue_bank),
    .issue_row    (issue_row),
    .bank_open    (bank_open),
    .bank_col_ok  (bank_col_ok),
    .bank_pre_ok  (bank_pre_ok),
    .bank_act_ok  (bank_act_ok),
    .open_row     (open_row),
    .act_dev_ok   (act_dev_ok),
    .read_dev_ok  (read_dev_ok),
    .write_dev_ok (write_dev_ok),
    .all_pre_ok   (all_pre_ok),
    .refresh_ok   (refresh_ok),
    .refresh_due  (refresh_due),
    .write_phase  (write_phase)
  );

  sched #(
    .CQ_DEPTH (CQ_DEPTH)
  ) u_sched (
    .ctl_clk            (ctl_clk),
    .ctl_rst_n          (ctl_rst_sync_n),
    .init_done          (init_done),
    .cfg_halt           (sched_halt),
    .cfg_drain_high     (cfg_drain_high),
    .cfg_drain_low      (cfg_drain_low),
    .rr_free_p0         (rr_free_p0),
    .rr_free_p1         (rr_free_p1),
    .rr_crit_free       (rr_crit_free),
    .entry_valid        (entry_valid),
    .entry_write        (entry_write),
    .entry_crit         (entry_crit),
    .entry_urgent       (entry_urgent),
    .entry_port         (entry_port),
    .entry_bank         (entry_bank),
    .entry_hit          (entry_hit),
    .entry_data_ready   (entry_data_ready),
    .entry_started      (entry_started),
    .entry_blocked      (entry_blocked),
    .entry_blocks_write (entry_blocks_write),
    .entry_oldest_write (entry_oldest_write),
    .entry_older        (entry_older),
    .arrive_crit_read   (arrive_crit_read),
    .ahead_bank         (ahead_bank),
    .ahead_miss         (ahead_miss),
    .pick_row           (pick_row),
    .pick_bank          (pick_bank),
    .pick_col           (pick_col),
    .pick_tag           (pick_tag),
    .pick_block         (pick_block),
    .pick_burst         (pick_burst),
    .pick_port          (pick_port),
    .pick_epoch         (pick_epoch),
    .pick_crit          (pick_crit),
    .pick_write         (pick_write),
    .pick_last          (pick_last),
    .write_bursts       (write_bursts),
    .write_entries      (write_entries),
    .write_aged         (write_aged),
    .bank_open          (bank_open),
    .bank_col_ok        (bank_col_ok),
    .bank_pre_ok        (bank_pre_ok),
    .bank_act_ok        (bank_act_ok),
    .act_dev_ok         (act_dev_ok),
    .read_dev_ok        (read_dev_ok),
    .write_dev_ok       (write_dev_ok),
    .all_pre_ok         (all_pre_ok),
    .refresh_ok         (refresh_ok),
    .refresh_due        (refresh_due),
    .write_phase        (write_phase),
    .pick_grant         (pick_grant),
    .pick_act           (pick_act),
    .pick_column        (pick_column),
    .pick_close         (pick_close),
    .issue_act          (issue_act),
    .issue_read         (issue_read),
    .issue_write        (issue_write),
    .issue_pre          (issue_pre),
    .issue_prea         (issue_prea),
    .issue_ref          (issue_ref),
    .issue_bank         (issue_bank),
    .issue_row          (issue_row),
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_phase          (cmd_phase),
    .cmd_bank           (cmd_bank),
    .cmd_addr           (cmd_addr),
    .cmd_port           (cmd_port),
    .cmd_epoch          (cmd_epoch),
    .cmd_crit           (cmd_crit),
    .cmd_tag            (cmd_tag),
    .cmd_block          (cmd_block),
    .cmd_burst          (cmd_burst),
    .cmd_last           (cmd_last),
    .sched_idle         (sched_idle),
    .stat_read_burst    (stat_read_burst),
    .stat_write_burst   (stat_write_burst),
    .stat_refresh       (stat_refresh),
    .stat_suspend       (stat_suspend)
  );

  wr_buf u_wbuf (
    .clk                  (ctl_clk),
    .rst_n                (ctl_rst_sync_n),
    .stage_row_valid      (stage_row_valid),
    .stage_row_addr       (stage_row_addr),
    .stage_row_data       (stage_row_data),
    .stage_row_mask       (stage_row_mask),
    .cfg_ecc_inject       (cfg_ecc_inject),
    .ecc_inject_clear     (ecc_inject_clear),
    .cmd_valid            (cmd_valid),
    .cmd_kind             (cmd_kind),
    .cmd_block            (cmd_block),
    .cmd_burst            (cmd_burst),
    .cmd_last             (cmd_last),
    .wb_row_valid         (wb_row_valid),
    .wb_row_data          (wb_row_data),
    .wb_row_mask          (wb_row_mask),
    .blk_free_valid       (blk_free_valid),
    .blk_free_block       (blk_free_block),
    .stat_ecc_corrected   (stat_ecc_corrected),
    .stat_ecc_uncorrected (stat_ecc_uncorrected)
  );

  dfi_ctrl u_dfi (
    .clk                 (ctl_clk),
    .rst_n               (ctl_rst_sync_n),
    .cfg_cl              (cfg_cl),
    .cfg_wr              (cfg_wr),
    .cfg_t_rp            (cfg_t_rp),
    .cfg_t_rfc           (cfg_t_rfc),
    .cfg_halt            (cfg_halt),
    .sched_halt          (sched_halt),
    .sched_idle          (sched_idle),
    .bank_open           (bank_open),
    .init_done           (init_done),
    .cmd_valid           (cmd_valid),
    .cmd_kind            (cmd_kind),
    .cmd_phase           (cmd_phase),
    .cmd_bank            (cmd_bank),
    .cmd_addr            (cmd_addr),
    .wb_row_valid        (wb_row_valid),
    .wb_row_data         (wb_row_data),
    .wb_row_mask         (wb_row_mask),
    .rd_burst_valid      (rd_burst_valid),
    .rd_burst_data       (rd_burst_data),
    .dfi_address_p0      (dfi_address_p0),
    .dfi_address_p1      (dfi_address_p1),
    .dfi_bank_p0         (dfi_bank_p0),
    .dfi_bank_p1         (dfi_bank_p1),
    .dfi_ras_n_p0        (dfi_ras_n_p0),
    .dfi_ras_n_p1        (dfi_ras_n_p1),
    .dfi_cas_n_p0        (dfi_cas_n_p0),
    .dfi_cas_n_p1        (dfi_cas_n_p1),
    .dfi_we_n_p0         (dfi_we_n_p0),
    .dfi_we_n_p1         (dfi_we_n_p1),
    .dfi_cs_n_p0         (dfi_cs_n_p0),
    .dfi_cs_n_p1         (dfi_cs_n_p1),
    .dfi_cke_p0          (dfi_cke_p0),
    .dfi_cke_p1          (dfi_cke_p1),
    .dfi_odt_p0          (dfi_odt_p0),
    .dfi_odt_p1          (dfi_odt_p1),
    .dfi_wrdata_en_p0    (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi_wrdata_p0),
    .dfi_wrdata_p1       (dfi_wrdata_p1),
    .dfi_wrdata_mask_p0  (dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0    (dfi_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi_rddata_en_p1),
    .dfi_rddata_w0       (dfi_rddata_w0),
    .dfi_rddata_w1       (dfi_rddata_w1),
    .dfi_rddata_valid_w0 (dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi_rddata_valid_w1),
    .dfi_init_start      (dfi_init_start),
    .dfi_init_complete   (dfi_init_complete)
  );

  rd_return u_return (
    .clk            (ctl_clk),
    .rst_n          (ctl_rst_sync_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_port       (cmd_port),
    .cmd_epoch      (cmd_epoch),
    .cmd_crit       (cmd_crit),
    .cmd_tag        (cmd_tag),
    .rd_burst_valid (rd_burst_valid),
    .rd_burst_data  (rd_burst_data),
    .rr_free_p0     (rr_free_p0),
    .rr_free_p1     (rr_free_p1),
    .rr_crit_free   (rr_crit_free),
    .rret_valid     (rret_valid),
    .rret_port      (rret_port),
    .rret_crit      (rret_crit),
    .rret_epoch     (rret_epoch),
    .rret_tag       (rret_tag),
    .rret_data      (rret_data),
    .rret_credit    (rret_credit)
  );

  ch_regs u_regs (
    .clk                  (ctl_clk),
    .rst_n                (ctl_rst_sync_n),
    .scan_en              (scan_en),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_done             (reg_done),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .init_done            (init_done),
    .sched_idle           (sched_idle),
    .bank_open            (bank_open),
    .stat_read_burst      (stat_read_burst),
    .stat_write_burst     (stat_write_burst),
    .stat_refresh         (stat_refresh),
    .stat_suspend         (stat_suspend),
    .stat_ecc_corrected   (stat_ecc_corrected),
    .stat_ecc_uncorrected (stat_ecc_uncorrected),
    .ecc_inject_clear     (ecc_inject_clear),
    .cfg_halt             (cfg_halt),
    .cfg_cl               (cfg_cl),
    .cfg_wr               (cfg_wr),
    .cfg_t_rcd            (cfg_t_rcd),
    .cfg_t_rp             (cfg_t_rp),
    .cfg_t_ras            (cfg_t_ras),
    .cfg_t_rc             (cfg_t_rc),
    .cfg_t_rrd            (cfg_t_rrd),
    .cfg_t_faw            (cfg_t_faw),
    .cfg_t_wtr            (cfg_t_wtr),
    .cfg_t_rtp            (cfg_t_rtp),
    .cfg_t_rfc            (cfg_t_rfc),
    .cfg_t_refi           (cfg_t_refi),
    .cfg_t_rtw            (cfg_t_rtw),
    .cfg_drain_high       (cfg_drain_high),
    .cfg_drain_low        (cfg_drain_low),
    .cfg_write_age_limit  (cfg_write_age_limit),
    .cfg_ecc_inject       (cfg_ecc_inject)
  );

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_clk        (ctl_clk),
    .reg_rst_n      (ctl_rst_sync_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

endmodule
