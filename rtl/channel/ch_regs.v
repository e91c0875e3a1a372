// Channel registers and event counters on the ring's register port.
// Timing registers take a write only while the channel is halted and
// idle, and CL and WR only inside their legal ranges; any other write to
// them, a write to a read-only register and any access to an unknown
// address are answered with the error bit. Every access completes in the
// cycle after its request, and a counter read returns the value of that
// cycle.
module ch_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_done,
  output reg  [31:0] reg_rdata,
  output reg         reg_error,

  input  wire        init_done,
  input  wire        sched_idle,
  input  wire [7:0]  bank_open,

  input  wire        stat_read_burst,
  input  wire        stat_write_burst,
  input  wire        stat_refresh,
  input  wire        stat_suspend,
  input  wire        stat_ecc_corrected,
  input  wire        stat_ecc_uncorrected,
  input  wire        ecc_inject_clear,

  output reg         cfg_halt,
  output reg  [2:0]  cfg_cl,
  output reg  [2:0]  cfg_wr,
  output reg  [5:0]  cfg_t_rcd,
  output reg  [5:0]  cfg_t_rp,
  output reg  [5:0]  cfg_t_ras,
  output reg  [5:0]  cfg_t_rc,
  output reg  [5:0]  cfg_t_rrd,
  output reg  [5:0]  cfg_t_faw,
  output reg  [5:0]  cfg_t_wtr,
  output reg  [5:0]  cfg_t_rtp,
  output reg  [7:0]  cfg_t_rfc,
  output reg  [15:0] cfg_t_refi,
  output reg  [5:0]  cfg_t_rtw,
  output reg  [7:0]  cfg_drain_high,
  output reg  [7:0]  cfg_drain_low,
  output reg  [15:0] cfg_write_age_limit,
  output reg  [15:0] cfg_ecc_inject
);

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_CONTROL = 8'h04;
  localparam [7:0] ADDR_STATUS = 8'h05;
  localparam [7:0] ADDR_CL = 8'h08;
  localparam [7:0] ADDR_WR = 8'h09;
  localparam [7:0] ADDR_T_RCD = 8'h0a;
  localparam [7:0] ADDR_T_RP = 8'h0b;
  localparam [7:0] ADDR_T_RAS = 8'h0c;
  localparam [7:0] ADDR_T_RC = 8'h0d;
  localparam [7:0] ADDR_T_RRD = 8'h0e;
  localparam [7:0] ADDR_T_FAW = 8'h0f;
  localparam [7:0] ADDR_T_WTR = 8'h10;
  localparam [7:0] ADDR_T_RTP = 8'h11;
  localparam [7:0] ADDR_T_RFC = 8'h12;
  localparam [7:0] ADDR_T_REFI = 8'h13;
  localparam [7:0] ADDR_T_RTW = 8'h14;
  localparam [7:0] ADDR_DRAIN_HIGH = 8'h18;
  localparam [7:0] ADDR_DRAIN_LOW = 8'h19;
  localparam [7:0] ADDR_WRITE_AGE_LIMIT = 8'h1a;
  localparam [7:0] ADDR_ECC_INJECT = 8'h1c;
  localparam [7:0] ADDR_READ_BURSTS = 8'h20;
  localparam [7:0] ADDR_WRITE_BURSTS = 8'h21;
  localparam [7:0] ADDR_REFRESHES = 8'h22;
  localparam [7:0] ADDR_ECC_CORRECTED = 8'h23;
  localparam [7:0] ADDR_ECC_UNCORRECTED = 8'h24;
  localparam [7:0] ADDR_SUSPENDS = 8'h25;

  localparam [31:0] CHANNEL_ID = 32'h44434831;

  wire halted_idle = cfg_halt & sched_idle & (bank_open == 8'd0);

  // Address decode
  wire is_timing = (reg_addr >= ADDR_CL) & (reg_addr <= ADDR_T_RTW);
  wire is_tuning = (reg_addr == ADDR_DRAIN_HIGH) | (reg_addr == ADDR_DRAIN_LOW)
                 | (reg_addr == ADDR_WRITE_AGE_LIMIT) | (reg_addr == ADDR_ECC_INJECT);
  wire is_counter = (reg_addr >= ADDR_READ_BURSTS) & (reg_addr <= ADDR_SUSPENDS);
  wire is_readonly = (reg_addr == ADDR_ID) | (reg_addr == ADDR_STATUS) | is_counter;
  wire is_known = is_timing | is_tuning | is_readonly | (reg_addr == ADDR_CONTROL);

  wire cl_legal = (reg_wdata >= 32'd4) & (reg_wdata <= 32'd6);
  wire wr_legal = (reg_wdata >= 32'd2) & (reg_wdata <= 32'd6);
  wire value_legal = ((reg_addr == ADDR_CL) & cl_legal)
                   | ((reg_addr == ADDR_WR) & wr_legal)
                   | ((reg_addr != ADDR_CL) & (reg_addr != ADDR_WR));

  wire timing_ok = halted_idle & value_legal;
  wire accept = reg_valid & reg_write & is_known & ~is_readonly & (~is_timing | timing_ok);
  wire refuse = reg_valid & (~is_known | (reg_write & (is_readonly | (is_timing & ~timing_ok))));

  // Configuration registers behind one clock gate. The gates of this file
  // stay open during reset, so that the registers also take their reset
  // values at a clock edge: a simulator may miss a reset that is already
  // low at time zero.
  wire config_clk;

  dmc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (accept | ecc_inject_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_halt <= 1'b0;
      cfg_cl <= 3'd5;
      cfg_wr <= 3'd5;
      cfg_t_rcd <= 6'd5;
      cfg_t_rp <= 6'd5;
      cfg_t_ras <= 6'd13;
      cfg_t_rc <= 6'd17;
      cfg_t_rrd <= 6'd3;
      cfg_t_faw <= 6'd14;
      cfg_t_wtr <= 6'd3;
      cfg_t_rtp <= 6'd3;
      cfg_t_rfc <= 8'd36;
      cfg_t_refi <= 16'd2184;
      cfg_t_rtw <= 6'd6;
      cfg_drain_high <= 8'd96;
      cfg_drain_low <= 8'd32;
      cfg_write_age_limit <= 16'd1024;
      cfg_ecc_inject <= 16'd0;
    end else begin
      if (accept) begin
        case (reg_addr)
          ADDR_CONTROL: cfg_halt <= reg_wdata[0];
          ADDR_CL: cfg_cl <= reg_wdata[2:0];
          ADDR_WR: cfg_wr <= reg_wdata[2:0];
          ADDR_T_RCD: cfg_t_rcd <= reg_wdata[5:0];
          ADDR_T_RP: cfg_t_rp <= reg_wdata[5:0];
          ADDR_T_RAS: cfg_t_ras <= reg_wdata[5:0];
          ADDR_T_RC: cfg_t_rc <= reg_wdata[5:0];
          ADDR_T_RRD: cfg_t_rrd <= reg_wdata[5:0];
          ADDR_T_FAW: cfg_t_faw <= reg_wdata[5:0];
          ADDR_T_WTR: cfg_t_wtr <= reg_wdata[5:0];
          ADDR_T_RTP: cfg_t_rtp <= reg_wdata[5:0];
          ADDR_T_RFC: cfg_t_rfc <= reg_wdata[7:0];
          ADDR_T_REFI: cfg_t_refi <= reg_wdata[15:0];
          ADDR_T_RTW: cfg_t_rtw <= reg_wdata[5:0];
          ADDR_DRAIN_HIGH: cfg_drain_high <= reg_wdata[7:0];
          ADDR_DRAIN_LOW: cfg_drain_low <= reg_wdata[7:0];
          ADDR_WRITE_AGE_LIMIT: cfg_write_age_limit <= reg_wdata[15:0];
          ADDR_ECC_INJECT: cfg_ecc_inject <= reg_wdata[15:0];
          default: cfg_halt <= cfg_halt;
        endcase
      end
      // A ring write in the same cycle wins over the clear
      if (ecc_inject_clear & ~(accept & (reg_addr == ADDR_ECC_INJECT))) begin
        cfg_ecc_inject <= 16'd0;
      end
    end
  end

  // Event counters, each on its own gated clock
  wire [5:0]  events = {stat_suspend, stat_ecc_uncorrected, stat_ecc_corrected,
                        stat_refresh, stat_write_burst, stat_read_burst};
  wire [31:0] count_q [0:5];

  genvar counter;
  generate
    for (counter = 0; counter < 6; counter = counter + 1) begin : g_counter
      wire       count_clk;
      reg [31:0] count;

      dmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (events[counter] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      // The carry into each byte comes from a flag register that is set
      // when all bits below it are ones, so that no carry ripples through
      // more than one byte.
      reg        low_full;
      reg        middle_full;
      reg        high_full;

      always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 32'd0;
          low_full <= 1'b0;
          middle_full <= 1'b0;
          high_full <= 1'b0;
        end else begin
          count[7:0] <= count[7:0] + 8'd1;
          count[15:8] <= count[15:8] + {7'd0, low_full};
          count[23:16] <= count[23:16] + {7'd0, middle_full};
          count[31:24] <= count[31:24] + {7'd0, high_full};
          low_full <= (count[7:0] == 8'hfe);
          middle_full <= (count[15:0] == 16'hfffe);
          high_full <= (count[23:0] == 24'hfffffe);
        end
      end

      assign count_q[counter] = count;
    end
  endgenerate

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    case (reg_addr)
      ADDR_ID: read_value = CHANNEL_ID;
      ADDR_CONTROL: read_value = {31'd0, cfg_halt};
      ADDR_STATUS: read_value = {30'd0, halted_idle, init_done};
      ADDR_CL: read_value = {29'd0, cfg_cl};
      ADDR_WR: read_value = {29'd0, cfg_wr};
      ADDR_T_RCD: read_value = {26'd0, cfg_t_rcd};
      ADDR_T_RP: read_value = {26'd0, cfg_t_rp};
      ADDR_T_RAS: read_value = {26'd0, cfg_t_ras};
      ADDR_T_RC: read_value = {26'd0, cfg_t_rc};
      ADDR_T_RRD: read_value = {26'd0, cfg_t_rrd};
      ADDR_T_FAW: read_value = {26'd0, cfg_t_faw};
      ADDR_T_WTR: read_value = {26'd0, cfg_t_wtr};
      ADDR_T_RTP: read_value = {26'd0, cfg_t_rtp};
      ADDR_T_RFC: read_value = {24'd0, cfg_t_rfc};
      ADDR_T_REFI: read_value = {16'd0, cfg_t_refi};
      ADDR_T_RTW: read_value = {26'd0, cfg_t_rtw};
      ADDR_DRAIN_HIGH: read_value = {24'd0, cfg_drain_high};
      ADDR_DRAIN_LOW: read_value = {24'd0, cfg_drain_low};
      ADDR_WRITE_AGE_LIMIT: read_value = {16'd0, cfg_write_age_limit};
      ADDR_ECC_INJECT: read_value = {16'd0, cfg_ecc_inject};
      ADDR_READ_BURSTS: read_value = count_q[0];
      ADDR_WRITE_BURSTS: read_value = count_q[1];
      ADDR_REFRESHES: read_value = count_q[2];
      ADDR_ECC_CORRECTED: read_value = count_q[3];
      ADDR_ECC_UNCORRECTED: read_value = count_q[4];
      ADDR_SUSPENDS: read_value = count_q[5];
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_error <= refuse;
        reg_rdata <= reg_write ? reg_wdata : read_value;
      end
    end
  end

endmodule
