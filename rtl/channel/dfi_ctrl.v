// DFI 3.1 control at a 1:2 ratio: DDR2 initialization and mode rewrite,
// the DFI output registers, write data placement and read data gathering.
// A command from the scheduler is copied into the output registers of its
// phase, so it is on the DFI one cycle after the command register. Read
// and ODT enables are kept in a shift register of DRAM clocks, and read
// words are gathered by their valid bits into 128-bit bursts.
module dfi_ctrl (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [2:0]   cfg_cl,
  input  wire [2:0]   cfg_wr,
  input  wire [5:0]   cfg_t_rp,
  input  wire [7:0]   cfg_t_rfc,
  input  wire         cfg_halt,
  output wire         sched_halt,
  input  wire         sched_idle,
  input  wire [7:0]   bank_open,
  output wire         init_done,

  input  wire         cmd_valid,
  input  wire [2:0]   cmd_kind,
  input  wire         cmd_phase,
  input  wire [2:0]   cmd_bank,
  input  wire [13:0]  cmd_addr,

  input  wire         wb_row_valid,
  input  wire [63:0]  wb_row_data,
  input  wire [7:0]   wb_row_mask,

  output reg          rd_burst_valid,
  output reg  [127:0] rd_burst_data,

  output reg  [13:0]  dfi_address_p0,
  output reg  [13:0]  dfi_address_p1,
  output reg  [2:0]   dfi_bank_p0,
  output reg  [2:0]   dfi_bank_p1,
  output reg          dfi_ras_n_p0,
  output reg          dfi_ras_n_p1,
  output reg          dfi_cas_n_p0,
  output reg          dfi_cas_n_p1,
  output reg          dfi_we_n_p0,
  output reg          dfi_we_n_p1,
  output reg          dfi_cs_n_p0,
  output reg          dfi_cs_n_p1,
  output reg          dfi_cke_p0,
  output reg          dfi_cke_p1,
  output reg          dfi_odt_p0,
  output reg          dfi_odt_p1,
  output reg          dfi_wrdata_en_p0,
  output reg          dfi_wrdata_en_p1,
  output reg  [31:0]  dfi_wrdata_p0,
  output reg  [31:0]  dfi_wrdata_p1,
  output reg  [3:0]   dfi_wrdata_mask_p0,
  output reg  [3:0]   dfi_wrdata_mask_p1,
  output reg          dfi_rddata_en_p0,
  output reg          dfi_rddata_en_p1,
  input  wire [31:0]  dfi_rddata_w0,
  input  wire [31:0]  dfi_rddata_w1,
  input  wire         dfi_rddata_valid_w0,
  input  wire         dfi_rddata_valid_w1,
  output reg          dfi_init_start,
  input  wire         dfi_init_complete
);

  localparam [2:0] KIND_ACT = 3'd0;
  localparam [2:0] KIND_READ = 3'd1;
  localparam [2:0] KIND_WRITE = 3'd2;
  localparam [2:0] KIND_PRE = 3'd3;
  localparam [2:0] KIND_PREA = 3'd4;
  localparam [2:0] KIND_REF = 3'd5;

  // ras_n, cas_n, we_n with cs_n low
  localparam [2:0] CODE_NOP = 3'b111;
  localparam [2:0] CODE_ACT = 3'b011;
  localparam [2:0] CODE_READ = 3'b101;
  localparam [2:0] CODE_WRITE = 3'b100;
  localparam [2:0] CODE_PRE = 3'b010;
  localparam [2:0] CODE_REF = 3'b001;
  localparam [2:0] CODE_MODE = 3'b000;

  // 200 us and 400 ns at 7.1428 ns, rounded up
  localparam [14:0] CKE_LOW_CYCLES = 15'd28001;
  localparam [14:0] CKE_HIGH_CYCLES = 15'd57;
  // 200 DRAM clocks from the DLL reset
  localparam [6:0] DLL_CYCLES = 7'd100;

  // Input port registers
  reg        init_complete_q;
  reg        rd_valid0_q;
  reg        rd_valid1_q;
  reg [31:0] rd_word0_q;
  reg [31:0] rd_word1_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_complete_q <= 1'b0;
      rd_valid0_q <= 1'b0;
      rd_valid1_q <= 1'b0;
    end else begin
      init_complete_q <= dfi_init_complete;
      rd_valid0_q <= dfi_rddata_valid_w0;
      rd_valid1_q <= dfi_rddata_valid_w1;
    end
  end

  always @(posedge clk) begin
    rd_word0_q <= dfi_rddata_w0;
    rd_word1_q <= dfi_rddata_w1;
  end

  // Mode register values
  wire [2:0]  wr_code = cfg_wr - 3'd1;
  wire [13:0] mrs_dll_reset = {2'b00, wr_code, 1'b1, 1'b0, cfg_cl, 1'b0, 3'b011};
  wire [13:0] mrs_normal = {2'b00, wr_code, 1'b0, 1'b0, cfg_cl, 1'b0, 3'b011};
  // EMRS1: DLL on, full drive, Rtt 75 ohm, AL 0, DQS# on
  wire [13:0] emrs1_ocd_exit = 14'b00_0000_0000_0100;
  wire [13:0] emrs1_ocd_default = 14'b00_0011_1000_0100;

  // Waits in cycles, less the cycle of the command itself
  wire [6:0]  rpa_clocks = {1'b0, cfg_t_rp} + 7'd1;
  wire [7:0]  rpa_cycles = {2'b00, rpa_clocks[6:1]} + {7'd0, rpa_clocks[0]};
  wire [7:0]  rfc_cycles = {1'b0, cfg_t_rfc[7:1]} + {7'd0, cfg_t_rfc[0]};
  wire [7:0]  wait_rpa = rpa_cycles - 8'd1;
  wire [7:0]  wait_rfc = (rfc_cycles == 8'd0) ? 8'd0 : rfc_cycles - 8'd1;
  wire [7:0]  wait_quiet = (wait_rfc > wait_rpa) ? wait_rfc : wait_rpa;

  // Initialization sequencer
  localparam [4:0] STEP_START = 5'd0;
  localparam [4:0] STEP_CKE_LOW = 5'd1;
  localparam [4:0] STEP_CKE_HIGH = 5'd2;
  localparam [4:0] STEP_PREA_FIRST = 5'd3;
  localparam [4:0] STEP_EMRS2 = 5'd4;
  localparam [4:0] STEP_EMRS3 = 5'd5;
  localparam [4:0] STEP_EMRS1_DLL = 5'd6;
  localparam [4:0] STEP_MRS_DLL = 5'd7;
  localparam [4:0] STEP_PREA_SECOND = 5'd8;
  localparam [4:0] STEP_REF_FIRST = 5'd9;
  localparam [4:0] STEP_REF_SECOND = 5'd10;
  localparam [4:0] STEP_MRS = 5'd11;
  localparam [4:0] STEP_DLL_WAIT = 5'd12;
  localparam [4:0] STEP_OCD_DEFAULT = 5'd13;
  localparam [4:0] STEP_OCD_EXIT = 5'd14;
  localparam [4:0] STEP_FINISH = 5'd15;
  localparam [4:0] STEP_DONE = 5'd16;
  localparam [4:0] STEP_REWRITE = 5'd17;

  reg  [4:0]  step;
  reg  [14:0] wait_count;
  reg  [6:0]  dll_count;
  reg  [7:0]  quiet_count;
  reg         cke_on;
  reg         halt_q;
  reg         seq_valid;
  reg  [2:0]  seq_code;
  reg  [2:0]  seq_bank;
  reg  [13:0] seq_addr;

  reg         initialized;
  reg         idle_reached;

  // The end of a wait is kept in a register of its own, so that the
  // sequencer never waits on a compare of the whole count.
  reg  waited;
  wire banks_closed = (bank_open == 8'd0);

  // A rewrite follows only a halt that reached idle, since no timing
  // register can change before that. The scheduler sees halt one cycle
  // late, so that init_done is already low when it sees halt clear.
  wire rewrite_start = (step == STEP_DONE) & halt_q & ~cfg_halt & idle_reached;

  assign init_done = initialized;
  assign sched_halt = halt_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_START;
      wait_count <= 15'd0;
      waited <= 1'b1;
      dll_count <= 7'd0;
      quiet_count <= 8'd0;
      cke_on <= 1'b0;
      halt_q <= 1'b0;
      initialized <= 1'b0;
      idle_reached <= 1'b0;
      dfi_init_start <= 1'b0;
      seq_valid <= 1'b0;
      seq_code <= CODE_NOP;
      seq_bank <= 3'd0;
      seq_addr <= 14'd0;
    end else begin
      halt_q <= cfg_halt;
      seq_valid <= 1'b0;
      seq_code <= CODE_NOP;
      seq_bank <= 3'd0;
      seq_addr <= 14'd0;

      if (!waited) begin
        wait_count <= wait_count - 15'd1;
        waited <= (wait_count == 15'd1);
      end
      if (dll_count != 7'd0) begin
        dll_count <= dll_count - 7'd1;
      end
      if (cmd_valid) begin
        quiet_count <= wait_quiet;
      end else if (quiet_count != 8'd0) begin
        quiet_count <= quiet_count - 8'd1;
      end

      case (step)
        STEP_START: begin
          dfi_init_start <= 1'b1;
          if (init_complete_q) begin
            dfi_init_start <= 1'b0;
            wait_count <= CKE_LOW_CYCLES;
            waited <= 1'b0;
            step <= STEP_CKE_LOW;
          end
        end
        STEP_CKE_LOW: begin
          if (waited) begin
            cke_on <= 1'b1;
            wait_count <= CKE_HIGH_CYCLES;
            waited <= 1'b0;
            step <= STEP_CKE_HIGH;
          end
        end
        STEP_CKE_HIGH: begin
          if (waited) begin
            step <= STEP_PREA_FIRST;
          end
        end
        STEP_PREA_FIRST: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_PRE;
            seq_addr <= 14'h0400;
            wait_count <= {7'd0, wait_rpa};
            waited <= (wait_rpa == 8'd0);
            step <= STEP_EMRS2;
          end
        end
        STEP_EMRS2: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_MODE;
            seq_bank <= 3'd2;
            step <= STEP_EMRS3;
          end
        end
        STEP_EMRS3: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_MODE;
            seq_bank <= 3'd3;
            step <= STEP_EMRS1_DLL;
          end
        end
        STEP_EMRS1_DLL: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_MODE;
            seq_bank <= 3'd1;
            seq_addr <= emrs1_ocd_exit;
            step <= STEP_MRS_DLL;
          end
        end
        STEP_MRS_DLL: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_MODE;
            seq_addr <= mrs_dll_reset;
            dll_count <= DLL_CYCLES;
            step <= STEP_PREA_SECOND;
          end
        end
        STEP_PREA_SECOND: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_PRE;
            seq_addr <= 14'h0400;
            wait_count <= {7'd0, wait_rpa};
            waited <= (wait_rpa == 8'd0);
            step <= STEP_REF_FIRST;
          end
        end
        STEP_REF_FIRST: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_REF;
            wait_count <= {7'd0, wait_rfc};
            waited <= (wait_rfc == 8'd0);
            step <= STEP_REF_SECOND;
          end
        end
        STEP_REF_SECOND: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_REF;
            wait_count <= {7'd0, wait_rfc};
            waited <= (wait_rfc == 8'd0);
            step <= STEP_MRS;
          end
        end
        STEP_MRS: begin
          if (waited) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_MODE;
            seq_addr <= mrs_normal;
            step <= STEP_DLL_WAIT;
          end
        end
        STEP_DLL_WAIT: begin
          if (dll_count == 7'd0) begin
            step <= STEP_OCD_DEFAULT;
          end
        end
        STEP_OCD_DEFAULT: begin
          seq_valid <= 1'b1;
          seq_code <= CODE_MODE;
          seq_bank <= 3'd1;
          seq_addr <= emrs1_ocd_default;
          step <= STEP_OCD_EXIT;
        end
        STEP_OCD_EXIT: begin
          seq_valid <= 1'b1;
          seq_code <= CODE_MODE;
          seq_bank <= 3'd1;
          seq_addr <= emrs1_ocd_exit;
          step <= STEP_FINISH;
        end
        STEP_FINISH: begin
          initialized <= 1'b1;
          step <= STEP_DONE;
        end
        STEP_DONE: begin
          if (cfg_halt & sched_idle & banks_closed) begin
            idle_reached <= 1'b1;
          end
          if (rewrite_start) begin
            initialized <= 1'b0;
            idle_reached <= 1'b0;
            step <= STEP_REWRITE;
          end
        end
        STEP_REWRITE: begin
          // The banks must be closed and tRP or tRFC past the last
          // command before the mode register is written.
          if (banks_closed & ~cmd_valid & (quiet_count == 8'd0)) begin
            seq_valid <= 1'b1;
            seq_code <= CODE_MODE;
            seq_addr <= mrs_normal;
            step <= STEP_FINISH;
          end
        end
        default: begin
          step <= STEP_START;
        end
      endcase
    end
  end

  // Scheduler command decode
  reg [2:0]  sched_code;
  reg [13:0] sched_addr;

  always @(*) begin
    sched_addr = cmd_addr;
    case (cmd_kind)
      KIND_ACT: sched_code = CODE_ACT;
      KIND_READ: sched_code = CODE_READ;
      KIND_WRITE: sched_code = CODE_WRITE;
      KIND_PRE: sched_code = CODE_PRE;
      KIND_PREA: sched_code = CODE_PRE;
      KIND_REF: sched_code = CODE_REF;
      default: sched_code = CODE_NOP;
    endcase
    if (cmd_kind == KIND_PRE) begin
      sched_addr[10] = 1'b0;
    end
    if (cmd_kind == KIND_PREA) begin
      sched_addr[10] = 1'b1;
    end
  end

  wire       on_p0 = seq_valid | (cmd_valid & ~cmd_phase);
  wire       on_p1 = ~seq_valid & cmd_valid & cmd_phase;
  wire [2:0] issue_code = seq_valid ? seq_code : sched_code;
  wire [2:0] issue_bank = seq_valid ? seq_bank : cmd_bank;
  wire [13:0] issue_addr = seq_valid ? seq_addr : sched_addr;

  // Read and ODT enables in DRAM clocks. Bit k stands for DRAM clock
  // 2(n+1)+k in cycle n, the first clock of the next output cycle.
  wire        issue_read = ~seq_valid & cmd_valid & (cmd_kind == KIND_READ);
  wire        issue_write = cmd_valid & (cmd_kind == KIND_WRITE);
  wire [3:0]  read_start = {3'd0, cmd_phase} + {1'b0, cfg_cl};
  wire [3:0]  odt_start = {3'd0, cmd_phase} + {1'b0, cfg_cl} - 4'd4;
  wire [11:0] read_new = issue_read ? (12'h00f << read_start) : 12'd0;
  wire [11:0] odt_new = issue_write ? (12'h07f << odt_start) : 12'd0;
  reg  [11:0] read_lane;
  reg  [11:0] odt_lane;
  wire [11:0] read_pending = read_lane | read_new;
  wire [11:0] odt_pending = odt_lane | odt_new;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lane <= 12'd0;
      odt_lane <= 12'd0;
    end else begin
      read_lane <= {2'b00, read_pending[11:2]};
      odt_lane <= {2'b00, odt_pending[11:2]};
    end
  end

  // Write data offset in phases from p0 of the third cycle after the
  // command: WL + phase - 4, so 0 to 2 for CL 4 to 6.
  wire [1:0] write_offset = cfg_cl[1:0] + {1'b0, cmd_phase} - 2'd1;
  reg        write_stage1;
  reg        write_stage2;
  reg  [1:0] offset_stage1;
  reg  [1:0] offset_stage2;
  reg  [1:0] offset_stage3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage1 <= 1'b0;
      write_stage2 <= 1'b0;
      offset_stage1 <= 2'd0;
      offset_stage2 <= 2'd0;
      offset_stage3 <= 2'd0;
    end else begin
      write_stage1 <= issue_write;
      write_stage2 <= write_stage1;
      offset_stage1 <= write_offset;
      offset_stage2 <= offset_stage1;
      offset_stage3 <= offset_stage2;
    end
  end

  wire [1:0]  row_offset = write_stage2 ? offset_stage2 : offset_stage3;
  wire [31:0] row_low = wb_row_data[31:0];
  wire [31:0] row_high = wb_row_data[63:32];
  wire [3:0]  mask_low = wb_row_mask[3:0];
  wire [3:0]  mask_high = wb_row_mask[7:4];
  wire        row_at0 = wb_row_valid & (row_offset == 2'd0);
  wire        row_at1 = wb_row_valid & (row_offset == 2'd1);
  wire        row_at2 = wb_row_valid & (row_offset == 2'd2);

  reg         carry_valid0;
  reg         carry_valid1;
  reg  [31:0] carry_data0;
  reg  [31:0] carry_data1;
  reg  [3:0]  carry_mask0;
  reg  [3:0]  carry_mask1;

  wire        slot_valid0 = carry_valid0 | row_at0;
  wire        slot_valid1 = carry_valid1 | row_at0 | row_at1;
  wire [31:0] slot_data0 = row_at0 ? row_low : carry_data0;
  wire [3:0]  slot_mask0 = row_at0 ? mask_low : carry_mask0;
  wire [31:0] slot_data1 = row_at0 ? row_high : (row_at1 ? row_low : carry_data1);
  wire [3:0]  slot_mask1 = row_at0 ? mask_high : (row_at1 ? mask_low : carry_mask1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid0 <= 1'b0;
      carry_valid1 <= 1'b0;
    end else begin
      carry_valid0 <= row_at1 | row_at2;
      carry_valid1 <= row_at2;
    end
  end

  always @(posedge clk) begin
    carry_data0 <= row_at1 ? row_high : row_low;
    carry_mask0 <= row_at1 ? mask_high : mask_low;
    carry_data1 <= row_high;
    carry_mask1 <= mask_high;
  end

  // DFI output registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_cs_n_p0 <= 1'b1;
      dfi_cs_n_p1 <= 1'b1;
      dfi_ras_n_p0 <= 1'b1;
      dfi_ras_n_p1 <= 1'b1;
      dfi_cas_n_p0 <= 1'b1;
      dfi_cas_n_p1 <= 1'b1;
      dfi_we_n_p0 <= 1'b1;
      dfi_we_n_p1 <= 1'b1;
      dfi_bank_p0 <= 3'd0;
      dfi_bank_p1 <= 3'd0;
      dfi_address_p0 <= 14'd0;
      dfi_address_p1 <= 14'd0;
      dfi_cke_p0 <= 1'b0;
      dfi_cke_p1 <= 1'b0;
      dfi_odt_p0 <= 1'b0;
      dfi_odt_p1 <= 1'b0;
      dfi_rddata_en_p0 <= 1'b0;
      dfi_rddata_en_p1 <= 1'b0;
      dfi_wrdata_en_p0 <= 1'b0;
      dfi_wrdata_en_p1 <= 1'b0;
      dfi_wrdata_p0 <= 32'd0;
      dfi_wrdata_p1 <= 32'd0;
      dfi_wrdata_mask_p0 <= 4'd0;
      dfi_wrdata_mask_p1 <= 4'd0;
    end else begin
      dfi_cs_n_p0 <= 1'b0;
      dfi_cs_n_p1 <= 1'b0;
      {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} <= on_p0 ? issue_code : CODE_NOP;
      {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} <= on_p1 ? issue_code : CODE_NOP;
      dfi_bank_p0 <= on_p0 ? issue_bank : 3'd0;
      dfi_bank_p1 <= on_p1 ? issue_bank : 3'd0;
      dfi_address_p0 <= on_p0 ? issue_addr : 14'd0;
      dfi_address_p1 <= on_p1 ? issue_addr : 14'd0;
      dfi_cke_p0 <= cke_on;
      dfi_cke_p1 <= cke_on;
      dfi_odt_p0 <= odt_pending[0];
      dfi_odt_p1 <= odt_pending[1];
      dfi_rddata_en_p0 <= read_pending[0];
      dfi_rddata_en_p1 <= read_pending[1];
      dfi_wrdata_en_p0 <= slot_valid0;
      dfi_wrdata_en_p1 <= slot_valid1;
      dfi_wrdata_p0 <= slot_valid0 ? slot_data0 : 32'd0;
      dfi_wrdata_p1 <= slot_valid1 ? slot_data1 : 32'd0;
      dfi_wrdata_mask_p0 <= slot_valid0 ? slot_mask0 : 4'd0;
      dfi_wrdata_mask_p1 <= slot_valid1 ? slot_mask1 : 4'd0;
    end
  end

  // Read gathering by valid bits, in command order
  reg  [1:0]  gather_count;
  reg  [31:0] gather_word0;
  reg  [31:0] gather_word1;
  reg  [31:0] gather_word2;
  wire        two_words = rd_valid0_q & rd_valid1_q;
  wire        one_word = rd_valid0_q ^ rd_valid1_q;
  wire [31:0] first_word = rd_valid0_q ? rd_word0_q : rd_word1_q;
  wire        burst_complete = (one_word & (gather_count == 2'd3))
                             | (two_words & gather_count[1]);
  wire [127:0] burst_words = (gather_count == 2'd3)
                           ? {first_word, gather_word2, gather_word1, gather_word0}
                           : {rd_word1_q, rd_word0_q, gather_word1, gather_word0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_count <= 2'd0;
      rd_burst_valid <= 1'b0;
    end else begin
      rd_burst_valid <= burst_complete;
      if (one_word) begin
        gather_count <= gather_count + 2'd1;
      end
      if (two_words) begin
        gather_count <= gather_count + 2'd2;
      end
    end
  end

  always @(posedge clk) begin
    if (burst_complete) begin
      rd_burst_data <= burst_words;
    end
    if (one_word) begin
      case (gather_count)
        2'd0: gather_word0 <= first_word;
        2'd1: gather_word1 <= first_word;
        2'd2: gather_word2 <= first_word;
        default: gather_word0 <= gather_word0;
      endcase
    end
    if (two_words) begin
      case (gather_count)
        2'd0: begin
          gather_word0 <= rd_word0_q;
          gather_word1 <= rd_word1_q;
        end
        2'd1: begin
          gather_word1 <= rd_word0_q;
          gather_word2 <= rd_word1_q;
        end
        2'd3: gather_word0 <= rd_word1_q;
        default: gather_word0 <= gather_word0;
      endcase
    end
  end

endmodule
