// Bank and device timing state of one DDR2 device, and the refresh timer.
// Every timer counts ctl_clk cycles down to zero and is loaded at the edge
// that ends the pick cycle of the command that starts it, so the next pick
// already sees it. A constraint of T DRAM clocks becomes ceil((T + p) / 2)
// cycles, where p is 1 when the starting command sits on phase p1.
module bank_ctrl (
  input  wire         ctl_clk,
  input  wire         ctl_rst_n,

  input  wire [2:0]   cfg_cl,
  input  wire [2:0]   cfg_wr,
  input  wire [5:0]   cfg_t_rcd,
  input  wire [5:0]   cfg_t_rp,
  input  wire [5:0]   cfg_t_ras,
  input  wire [5:0]   cfg_t_rc,
  input  wire [5:0]   cfg_t_rrd,
  input  wire [5:0]   cfg_t_faw,
  input  wire [5:0]   cfg_t_wtr,
  input  wire [5:0]   cfg_t_rtp,
  input  wire [7:0]   cfg_t_rfc,
  input  wire [15:0]  cfg_t_refi,
  input  wire [5:0]   cfg_t_rtw,
  input  wire         init_done,

  input  wire         issue_act,
  input  wire         issue_read,
  input  wire         issue_write,
  input  wire         issue_pre,
  input  wire         issue_prea,
  input  wire         issue_ref,
  input  wire [7:0]   issue_bank,
  input  wire [12:0]  issue_row,

  output reg  [7:0]   bank_open,
  output wire [7:0]   bank_col_ok,
  output wire [7:0]   bank_pre_ok,
  output wire [7:0]   bank_act_ok,
  output wire [103:0] open_row,
  output wire         act_dev_ok,
  output wire         read_dev_ok,
  output wire         write_dev_ok,
  output wire         all_pre_ok,
  output wire         refresh_ok,
  output wire         refresh_due,
  output reg          write_phase
);

  // cycle counts, less one, from the timing registers
  reg [5:0]  load_rcd;
  reg [5:0]  load_ras;
  reg [5:0]  load_rtp;
  reg [5:0]  load_wr;
  reg [5:0]  load_rc;
  reg [5:0]  load_rp;
  reg [5:0]  load_rpa;
  reg [5:0]  load_rrd;
  reg [5:0]  load_faw;
  reg [5:0]  load_wtr;
  reg [5:0]  load_rtw;
  reg [6:0]  load_rfc;

  wire [6:0] rtp_clocks;
  wire [6:0] wr_clocks;
  wire [6:0] wtr_clocks;
  wire [6:0] rpa_clocks;
  wire [6:0] rfc_cycles;
  wire       cl_is_4;

  assign cl_is_4 = (cfg_cl == 3'd4);
  assign rtp_clocks = 7'd2 + ((cfg_t_rtp < 6'd2) ? 7'd2 : {1'b0, cfg_t_rtp});
  assign wr_clocks = {4'd0, cfg_cl} + 7'd3 + {4'd0, cfg_wr} + {6'd0, cl_is_4};
  assign wtr_clocks = {4'd0, cfg_cl} + 7'd3 + {1'b0, cfg_t_wtr} + {6'd0, cl_is_4};
  assign rpa_clocks = {1'b0, cfg_t_rp} + 7'd1;
  assign rfc_cycles = (cfg_t_rfc == 8'd0) ? 7'd0 : (cfg_t_rfc[7:1] + {6'd0, cfg_t_rfc[0]} - 7'd1);

  // ceil(t / 2) - 1, never below zero
  function [5:0] cycles_less_one;
    input [6:0] clocks;
    begin
      if (clocks == 7'd0) begin
        cycles_less_one = 6'd0;
      end else begin
        cycles_less_one = clocks[6:1] + {5'd0, clocks[0]} - 6'd1;
      end
    end
  endfunction

  wire [5:0] cycles_rcd;
  wire [5:0] cycles_ras;
  wire [5:0] cycles_rtp;
  wire [5:0] cycles_wr;
  wire [5:0] cycles_rc;
  wire [5:0] cycles_rp;
  wire [5:0] cycles_rpa;
  wire [5:0] cycles_rrd;
  wire [5:0] cycles_faw;
  wire [5:0] cycles_wtr;
  wire [5:0] cycles_rtw;

  assign cycles_rcd = cycles_less_one({1'b0, cfg_t_rcd});
  assign cycles_ras = cycles_less_one({1'b0, cfg_t_ras});
  assign cycles_rtp = cycles_less_one(rtp_clocks);
  assign cycles_wr = cycles_less_one(wr_clocks);
  assign cycles_rc = cycles_less_one({1'b0, cfg_t_rc});
  assign cycles_rp = cycles_less_one({1'b0, cfg_t_rp});
  assign cycles_rpa = cycles_less_one(rpa_clocks);
  assign cycles_rrd = cycles_less_one({1'b0, cfg_t_rrd});
  assign cycles_faw = cycles_less_one({1'b0, cfg_t_faw});
  assign cycles_wtr = cycles_less_one(wtr_clocks);
  assign cycles_rtw = cycles_less_one({1'b0, cfg_t_rtw});

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      load_rcd <= 6'd0;
      load_ras <= 6'd0;
      load_rtp <= 6'd0;
      load_wr <= 6'd0;
      load_rc <= 6'd0;
      load_rp <= 6'd0;
      load_rpa <= 6'd0;
      load_rrd <= 6'd0;
      load_faw <= 6'd0;
      load_wtr <= 6'd0;
      load_rtw <= 6'd0;
      load_rfc <= 7'd0;
      write_phase <= 1'b0;
    end else begin
      load_rcd <= cycles_rcd;
      load_ras <= cycles_ras;
      load_rtp <= cycles_rtp;
      load_wr <= cycles_wr;
      load_rc <= cycles_rc;
      load_rp <= cycles_rp;
      load_rpa <= cycles_rpa;
      load_rrd <= cycles_rrd;
      load_faw <= cycles_faw;
      load_wtr <= cycles_wtr;
      load_rtw <= cycles_rtw;
      load_rfc <= rfc_cycles;
      write_phase <= cl_is_4;
    end
  end

  // per-bank state and timers
  reg [5:0] rcd_count [0:7];
  reg [5:0] pre_count [0:7];
  reg [5:0] act_count [0:7];
  reg [12:0] row_q [0:7];

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire hit_bank;
      wire rtp_longer;
      wire wr_longer;
      wire rp_longer;
      wire rpa_longer;
      wire [5:0] rcd_down;
      wire [5:0] pre_down;
      wire [5:0] act_down;

      assign hit_bank = issue_bank[b];
      assign rtp_longer = (load_rtp >= pre_count[b]);
      assign wr_longer = (load_wr >= pre_count[b]);
      assign rp_longer = (load_rp >= act_count[b]);
      assign rpa_longer = (load_rpa >= act_count[b]);
      assign rcd_down = rcd_count[b] - {5'd0, (rcd_count[b] != 6'd0)};
      assign pre_down = pre_count[b] - {5'd0, (pre_count[b] != 6'd0)};
      assign act_down = act_count[b] - {5'd0, (act_count[b] != 6'd0)};

      assign bank_col_ok[b] = (rcd_count[b] == 6'd0);
      assign bank_pre_ok[b] = (pre_count[b] == 6'd0);
      assign bank_act_ok[b] = (act_count[b] == 6'd0);
      assign open_row[13*b+12:13*b] = row_q[b];

      always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
          bank_open[b] <= 1'b0;
          rcd_count[b] <= 6'd0;
          pre_count[b] <= 6'd0;
          act_count[b] <= 6'd0;
          row_q[b] <= 13'd0;
        end else begin
          if (issue_act && hit_bank) begin
            bank_open[b] <= 1'b1;
          end else if ((issue_pre && hit_bank) || issue_prea) begin
            bank_open[b] <= 1'b0;
          end

          if (issue_act && hit_bank) begin
            row_q[b] <= issue_row;
          end

          if (issue_act && hit_bank) begin
            rcd_count[b] <= load_rcd;
          end else begin
            rcd_count[b] <= rcd_down;
          end

          // tRAS from ACT, then the longest of read and write recovery
          if (issue_act && hit_bank) begin
            pre_count[b] <= load_ras;
          end else if (issue_read && hit_bank && rtp_longer) begin
            pre_count[b] <= load_rtp;
          end else if (issue_write && hit_bank && wr_longer) begin
            pre_count[b] <= load_wr;
          end else begin
            pre_count[b] <= pre_down;
          end

          // tRC from ACT, tRP from PRE and tRP + 1 from PREA
          if (issue_act && hit_bank) begin
            act_count[b] <= load_rc;
          end else if (issue_pre && hit_bank && rp_longer) begin
            act_count[b] <= load_rp;
          end else if (issue_prea && rpa_longer) begin
            act_count[b] <= load_rpa;
          end else begin
            act_count[b] <= act_down;
          end
        end
      end
    end
  endgenerate

  // device timers
  reg [5:0] rrd_count;
  reg [5:0] ccd_count;
  reg [5:0] wtr_count;
  reg [5:0] rtw_count;
  reg [6:0] rfc_count;
  reg [5:0] faw_count [0:3];

  wire [3:0] faw_free;
  wire [3:0] faw_take;
  wire       issue_column;

  assign issue_column = issue_read || issue_write;

  genvar f;
  generate
    for (f = 0; f < 4; f = f + 1) begin : g_faw
      assign faw_free[f] = (faw_count[f] == 6'd0);
      if (f == 0) begin : g_first
        assign faw_take[f] = faw_free[f];
      end else begin : g_next
        assign faw_take[f] = faw_free[f] && !(|faw_free[f-1:0]);
      end

      always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
          faw_count[f] <= 6'd0;
        end else if (issue_act && faw_take[f]) begin
          faw_count[f] <= load_faw;
        end else if (!faw_free[f]) begin
          faw_count[f] <= faw_count[f] - 6'd1;
        end
      end
    end
  endgenerate

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      rrd_count <= 6'd0;
      ccd_count <= 6'd0;
      wtr_count <= 6'd0;
      rtw_count <= 6'd0;
      rfc_count <= 7'd0;
    end else begin
      if (issue_act) begin
        rrd_count <= load_rrd;
      end else if (rrd_count != 6'd0) begin
        rrd_count <= rrd_count - 6'd1;
      end

      // BL8 holds the data bus for two cycles
      if (issue_column) begin
        ccd_count <= 6'd1;
      end else if (ccd_count != 6'd0) begin
        ccd_count <= ccd_count - 6'd1;
      end

      if (issue_write) begin
        wtr_count <= load_wtr;
      end else if (wtr_count != 6'd0) begin
        wtr_count <= wtr_count - 6'd1;
      end

      if (issue_read) begin
        rtw_count <= load_rtw;
      end else if (rtw_count != 6'd0) begin
        rtw_count <= rtw_count - 6'd1;
      end

      if (issue_ref) begin
        rfc_count <= load_rfc;
      end else if (rfc_count != 7'd0) begin
        rfc_count <= rfc_count - 7'd1;
      end
    end
  end

  wire rfc_done;

  assign rfc_done = (rfc_count == 7'd0);
  assign act_dev_ok = (rrd_count == 6'd0) && (|faw_free) && rfc_done;
  assign read_dev_ok = (ccd_count == 6'd0) && (wtr_count == 6'd0);
  assign write_dev_ok = (ccd_count == 6'd0) && (rtw_count == 6'd0);
  assign all_pre_ok = &(~bank_open | bank_pre_ok);
  assign refresh_ok = !(|bank_open) && (&bank_act_ok) && rfc_done;

  // refresh interval and postponed refreshes
  // The interval counts DRAM clocks, two a cycle, and carries the remainder
  // into the next interval, so an odd tREFI keeps its average.
  reg        refresh_running;
  reg [15:0] refi_reload;
  reg [15:0] refi_count;
  reg [3:0]  refresh_owed;

  wire refi_end;

  // At the end of an interval the count is below 3, so only its two low
  // bits carry into the next one.
  assign refi_end = refresh_running && (refi_count[15:2] == 14'd0) && (refi_count[1:0] != 2'd3);
  assign refresh_due = (refresh_owed != 4'd0);

  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      refresh_running <= 1'b0;
      refi_reload <= 16'd0;
      refi_count <= 16'd0;
      refresh_owed <= 4'd0;
    end else begin
      refi_reload <= cfg_t_refi - 16'd2;

      if (init_done && !refresh_running) begin
        refresh_running <= 1'b1;
        refi_count <= cfg_t_refi;
      end else if (refi_end) begin
        refi_count <= refi_reload + {14'd0, refi_count[1:0]};
      end else if (refresh_running) begin
        refi_count <= refi_count - 16'd2;
      end

      // at most eight owed, as the device allows
      if (refi_end && !issue_ref && (refresh_owed != 4'd8)) begin
        refresh_owed <= refresh_owed + 4'd1;
      end else if (issue_ref && !refi_end && refresh_due) begin
        refresh_owed <= refresh_owed - 4'd1;
      end
    end
  end

endmodule
