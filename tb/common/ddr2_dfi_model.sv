// DFI 3.1 PHY at 1:2 and x16 1 Gb DDR2 device, with timing checks
`timescale 1ns/1ps

module ddr2_dfi_model (
  input  logic        ctl_clk,
  input  logic [1:0]  channel_index,
  input  logic [13:0] dfi_address_p0,
  input  logic [13:0] dfi_address_p1,
  input  logic [2:0]  dfi_bank_p0,
  input  logic [2:0]  dfi_bank_p1,
  input  logic        dfi_ras_n_p0,
  input  logic        dfi_ras_n_p1,
  input  logic        dfi_cas_n_p0,
  input  logic        dfi_cas_n_p1,
  input  logic        dfi_we_n_p0,
  input  logic        dfi_we_n_p1,
  input  logic        dfi_cs_n_p0,
  input  logic        dfi_cs_n_p1,
  input  logic        dfi_cke_p0,
  input  logic        dfi_cke_p1,
  input  logic        dfi_odt_p0,
  input  logic        dfi_odt_p1,
  input  logic        dfi_wrdata_en_p0,
  input  logic        dfi_wrdata_en_p1,
  input  logic [31:0] dfi_wrdata_p0,
  input  logic [31:0] dfi_wrdata_p1,
  input  logic [3:0]  dfi_wrdata_mask_p0,
  input  logic [3:0]  dfi_wrdata_mask_p1,
  input  logic        dfi_rddata_en_p0,
  input  logic        dfi_rddata_en_p1,
  input  logic        dfi_init_start,
  output logic [31:0] dfi_rddata_w0,
  output logic [31:0] dfi_rddata_w1,
  output logic        dfi_rddata_valid_w0,
  output logic        dfi_rddata_valid_w1,
  output logic        dfi_init_complete
);

  // Datasheet values in DRAM clocks (667 MT/s 5-5-5 part run at 560 MT/s)
  localparam int T_RCD = 5;
  localparam int T_RP = 5;
  localparam int T_RPA = 6;
  localparam int T_RAS = 13;
  localparam int T_RC = 17;
  localparam int T_RRD = 3;
  localparam int T_FAW = 14;
  localparam int T_CCD = 4;
  localparam int T_WR = 5;
  localparam int T_WTR = 3;
  localparam int T_RTP = 3;
  localparam int T_RTW = 6;
  localparam int T_RFC = 36;
  localparam int T_REFI = 2184;
  localparam int T_MRD = 2;
  localparam int BURST_CLOCKS = 4;
  localparam int CL_MIN = 5;
  localparam int CL_MAX = 6;
  localparam int WR_MIN = 5;
  localparam int REFRESH_POSTPONE = 8;
  localparam int PHY_RDLAT = 8;

  // READ to PRE is BL/2 - 2 + max(tRTP, 2)
  localparam int READ_TO_PRE = BURST_CLOCKS - 2 + ((T_RTP > 2) ? T_RTP : 2);

  // Initialization waits: 200 us and 400 ns at tCK = 3.5714 ns (140 MHz ctl_clk)
  localparam int INIT_CKE_LOW = 56000;
  localparam int INIT_CKE_HIGH = 112;
  localparam int DLL_LOCK = 200;

  // Command kinds, also used by the history functions
  localparam int CMD_ACT = 0;
  localparam int CMD_READ = 1;
  localparam int CMD_WRITE = 2;
  localparam int CMD_PRE = 3;
  localparam int CMD_PREA = 4;
  localparam int CMD_REF = 5;
  localparam int CMD_MRS = 6;
  localparam int CMD_EMRS1 = 7;
  localparam int CMD_EMRS2 = 8;
  localparam int CMD_EMRS3 = 9;
  localparam int CMD_ILLEGAL = 10;
  localparam int CMD_KINDS = 11;

  localparam longint NEVER = -64'sd1000000;

  // Initialization states
  localparam int INIT_RESET = 0;
  localparam int INIT_PHY = 1;
  localparam int INIT_CKE_WAIT = 2;
  localparam int INIT_SEQUENCE = 3;
  localparam int INIT_READY = 4;

  // Clock count
  longint cycle;
  longint dram_clock_now;

  // WRITE to READ is held to the controller's T_WTR register once a bench
  // sets it, and never to less than the datasheet's tWTR
  int t_wtr;

  // Mode registers
  int cl;
  int wl;
  int wr;
  int mrs_value;
  int emrs1_value;
  bit dll_reset_pending;
  longint dll_reset_clock;

  // Initialization progress
  int init_state;
  int init_step;
  int phy_delay;
  longint init_complete_clock;
  longint cke_high_clock;
  bit init_done;

  // Bank state and timers
  bit bank_open [8];
  int bank_row [8];
  longint last_act [8];
  longint last_pre [8];
  longint last_read [8];
  longint last_write [8];
  longint act_history [4];
  longint last_act_any;
  longint last_read_any;
  longint last_write_any;
  longint last_column_any;
  longint last_ref;
  longint last_mode;
  longint last_prea;

  // Refresh
  longint refresh_start;
  int refresh_debt;
  int refresh_debt_max;
  longint refresh_gap_max;
  longint previous_refresh;
  bit refresh_tracking;

  // Counters for the benches
  int command_count [CMD_KINDS];
  int error_count;
  int mode_rewrites;

  // Command history
  typedef struct {
    longint clock;
    int kind;
    int bank;
    int row;
    int column;
    int address;
  } command_record_t;
  command_record_t history [$];

  // Sparse burst storage: key is {bank, row, column burst}
  logic [127:0] memory [int];

  // Data bus and enable expectations, keyed by DRAM clock
  int dq_owner [longint];
  int write_word_due [longint];
  int read_word_due [longint];
  longint write_command_of [longint];
  longint read_command_of [longint];

  // PHY read return queue
  typedef struct {
    logic [31:0] data;
    longint earliest;
    longint deadline;
  } return_word_t;
  return_word_t return_queue [$];
  int latency_mode;
  int burst_latency;
  int word_count_in_burst;

  // Pseudo-random state, seeded from +seed
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      CMD_ACT: return "ACT";
      CMD_READ: return "READ";
      CMD_WRITE: return "WRITE";
      CMD_PRE: return "PRE";
      CMD_PREA: return "PREA";
      CMD_REF: return "REF";
      CMD_MRS: return "MRS";
      CMD_EMRS1: return "EMRS1";
      CMD_EMRS2: return "EMRS2";
      CMD_EMRS3: return "EMRS3";
      default: return "illegal";
    endcase
  endfunction

  function automatic void violation(string rule, string text);
    error_count++;
    $error("ddr2 channel %0d: %s violated at DRAM clock %0d (ctl_clk cycle %0d, %0t): %s",
           channel_index, rule, dram_clock_now, dram_clock_now / 2, $realtime, text);
  endfunction

  function automatic int burst_key(int bank, int row, int column_burst);
    return (bank << 20) | (row << 7) | column_burst;
  endfunction

  // Unwritten bursts read back a pattern made from their address
  function automatic logic [127:0] default_burst(int key);
    logic [127:0] value;
    for (int j = 0; j < 4; j++) begin
      value[32*j +: 32] = {8'hD0 | 8'(j), 24'(key)} ^ 32'h5A00_0000;
    end
    return value;
  endfunction

  // A read of a missing key inserts it in some simulators, even one guarded
  // by a conditional expression, so every read goes through this test.
  function automatic logic [127:0] stored_burst(int key);
    logic [127:0] value;
    value = default_burst(key);
    if (memory.exists(key)) begin
      value = memory[key];
    end
    return value;
  endfunction

  // Burst access for the benches
  function automatic logic [127:0] peek_burst(int bank, int row, int column_burst);
    return stored_burst(burst_key(bank, row, column_burst));
  endfunction

  function automatic void poke_burst(int bank, int row, int column_burst, logic [127:0] value);
    memory[burst_key(bank, row, column_burst)] = value;
  endfunction

  function automatic bit burst_written(int bank, int row, int column_burst);
    return memory.exists(burst_key(bank, row, column_burst));
  endfunction

  // Status for the benches
  function automatic longint current_cycle();
    return cycle;
  endfunction

  function automatic int commands(int kind);
    return command_count[kind];
  endfunction

  function automatic int errors();
    return error_count;
  endfunction

  function automatic bit initialized();
    return init_done;
  endfunction

  function automatic int mode_cl();
    return cl;
  endfunction

  function automatic int mode_wr();
    return wr;
  endfunction

  function automatic void hold_t_wtr(int clocks);
    t_wtr = (clocks > T_WTR) ? clocks : T_WTR;
  endfunction

  function automatic int write_to_read();
    return wl + BURST_CLOCKS + t_wtr;
  endfunction

  function automatic int mode_register();
    return mrs_value;
  endfunction

  function automatic int mode_rewrite_count();
    return mode_rewrites;
  endfunction

  function automatic int worst_refresh_debt();
    return refresh_debt_max;
  endfunction

  function automatic longint worst_refresh_gap();
    return refresh_gap_max;
  endfunction

  function automatic int history_size();
    return history.size();
  endfunction

  function automatic longint history_clock(int index);
    return history[index].clock;
  endfunction

  function automatic int history_kind(int index);
    return history[index].kind;
  endfunction

  function automatic int history_bank(int index);
    return history[index].bank;
  endfunction

  function automatic int history_row(int index);
    return history[index].row;
  endfunction

  function automatic int history_column(int index);
    return history[index].column;
  endfunction

  // First command of a kind at or after a DRAM clock; bank and column
  // burst of -1 match any. Returns the DRAM clock, or -1.
  function automatic longint find_command(int kind, int bank, int column_burst, longint from_clock);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].clock < from_clock) begin
        for (int k = i + 1; k < history.size(); k++) begin
          if (history[k].kind == kind && (bank < 0 || history[k].bank == bank) &&
              (column_burst < 0 || history[k].column == column_burst)) return history[k].clock;
        end
        return -1;
      end
    end
    foreach (history[k]) begin
      if (history[k].kind == kind && (bank < 0 || history[k].bank == bank) &&
          (column_burst < 0 || history[k].column == column_burst)) return history[k].clock;
    end
    return -1;
  endfunction

  // The same, matching the row too (row -1 matches any). The history is in
  // clock order, so the search starts at the first record at or after
  // from_clock.
  function automatic longint find_access(int kind, int bank, int row, int column_burst, longint from_clock);
    int low;
    int high;
    low = 0;
    high = history.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (history[middle].clock < from_clock) low = middle + 1;
      else high = middle;
    end
    for (int k = low; k < history.size(); k++) begin
      if (history[k].kind == kind && (bank < 0 || history[k].bank == bank) &&
          (row < 0 || history[k].row == row) && (column_burst < 0 || history[k].column == column_burst))
        return history[k].clock;
    end
    return -1;
  endfunction

  function automatic int count_commands(int kind, longint from_clock, longint to_clock);
    int count;
    count = 0;
    for (int i = history.size() - 1; i >= 0 && history[i].clock >= from_clock; i--) begin
      if (history[i].clock <= to_clock && history[i].kind == kind) count++;
    end
    return count;
  endfunction

  function automatic longint latest(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Earliest DRAM clock at which a READ to this bank and row could be on the
  // bus, given only the commands seen so far. Its own PRE and ACT go at their
  // earliest legal clocks at or after open_from_clock, and the READ itself at
  // or after read_from_clock.
  function automatic longint earliest_read_after(int bank, int row, longint open_from_clock, longint read_from_clock);
    longint any_command;
    longint pre_clock;
    longint act_clock;
    longint read_clock;
    longint pre_of_bank;
    longint from_clock;
    any_command = latest(last_ref + T_RFC, last_mode + T_MRD);
    pre_of_bank = last_pre[bank];
    act_clock = NEVER;
    from_clock = read_from_clock;
    if (bank_open[bank] && bank_row[bank] != row) begin
      pre_clock = latest(open_from_clock, any_command);
      pre_clock = latest(pre_clock, last_act[bank] + T_RAS);
      pre_clock = latest(pre_clock, last_read[bank] + READ_TO_PRE);
      pre_clock = latest(pre_clock, last_write[bank] + wl + BURST_CLOCKS + wr);
      pre_of_bank = pre_clock;
      open_from_clock = pre_clock + 1;
      from_clock = latest(from_clock, open_from_clock);
    end
    if (!(bank_open[bank] && bank_row[bank] == row)) begin
      act_clock = latest(open_from_clock, any_command);
      act_clock = latest(act_clock, pre_of_bank + T_RP);
      act_clock = latest(act_clock, last_prea + T_RPA);
      act_clock = latest(act_clock, last_act[bank] + T_RC);
      act_clock = latest(act_clock, last_act_any + T_RRD);
      act_clock = latest(act_clock, act_history[3] + T_FAW);
      from_clock = latest(from_clock, act_clock + 1);
    end
    read_clock = latest(from_clock, any_command);
    read_clock = latest(read_clock, (act_clock == NEVER ? last_act[bank] : act_clock) + T_RCD);
    read_clock = latest(read_clock, last_column_any + T_CCD);
    read_clock = latest(read_clock, last_write_any + wl + BURST_CLOCKS + t_wtr);
    if (dll_reset_pending) read_clock = latest(read_clock, dll_reset_clock + DLL_LOCK);
    return read_clock;
  endfunction

  // The same with one lower bound for all three commands
  function automatic longint earliest_read_clock(int bank, int row, longint from_clock);
    return earliest_read_after(bank, row, from_clock, from_clock);
  endfunction

  // Called by a bench before it asserts ctl_rst_n, so that the commands and
  // enables cut short by the reset are not taken for violations.
  function automatic void controller_reset();
    restart();
    init_state = INIT_RESET;
    t_wtr = T_WTR;
  endfunction

  function automatic void restart();
    init_state = INIT_RESET;
    init_step = 0;
    init_done = 0;
    refresh_tracking = 0;
    dll_reset_pending = 0;
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = 0;
      bank_row[b] = 0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_read[b] = NEVER;
      last_write[b] = NEVER;
    end
    for (int i = 0; i < 4; i++) act_history[i] = NEVER;
    last_act_any = NEVER;
    last_read_any = NEVER;
    last_write_any = NEVER;
    last_column_any = NEVER;
    last_ref = NEVER;
    last_mode = NEVER;
    last_prea = NEVER;
    dq_owner.delete();
    write_word_due.delete();
    read_word_due.delete();
    write_command_of.delete();
    read_command_of.delete();
    return_queue.delete();
  endfunction

  initial begin
    int seed;
    cycle = 0;
    dram_clock_now = 0;
    cl = CL_MIN;
    wl = CL_MIN - 1;
    wr = WR_MIN;
    t_wtr = T_WTR;
    mrs_value = 0;
    emrs1_value = 0;
    error_count = 0;
    mode_rewrites = 0;
    refresh_debt = 0;
    refresh_debt_max = 0;
    refresh_gap_max = 0;
    refresh_start = 0;
    for (int k = 0; k < CMD_KINDS; k++) command_count[k] = 0;
    restart();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    void'(next_random());
    latency_mode = next_random() % 3;
    void'($value$plusargs("phy_latency_mode=%d", latency_mode));
    burst_latency = 1 + next_random() % PHY_RDLAT;
    word_count_in_burst = 0;
    phy_delay = 0;
    dfi_rddata_w0 = '0;
    dfi_rddata_w1 = '0;
    dfi_rddata_valid_w0 = 0;
    dfi_rddata_valid_w1 = 0;
    dfi_init_complete = 0;
  end

  // Decode
  function automatic int decode(logic cs_n, logic ras_n, logic cas_n, logic we_n, logic [2:0] bank);
    case ({ras_n, cas_n, we_n})
      3'b011: return CMD_ACT;
      3'b101: return CMD_READ;
      3'b100: return CMD_WRITE;
      3'b010: return CMD_PRE;
      3'b001: return CMD_REF;
      3'b000: begin
        case (bank[1:0])
          2'd0: return CMD_MRS;
          2'd1: return CMD_EMRS1;
          2'd2: return CMD_EMRS2;
          default: return CMD_EMRS3;
        endcase
      end
      default: return CMD_ILLEGAL;
    endcase
  endfunction

  function automatic void need(longint since, int gap, string rule, string text);
    if (dram_clock_now - since < gap)
      violation(rule, $sformatf("%s, %0d clocks after DRAM clock %0d, needs %0d",
                                text, dram_clock_now - since, since, gap));
  endfunction

  function automatic void check_any_command(string name);
    need(last_ref, T_RFC, "tRFC", {"REF to ", name});
    need(last_mode, T_MRD, "tMRD", {"MRS or EMRS to ", name});
  endfunction

  function automatic void check_all_idle(string name);
    for (int b = 0; b < 8; b++) begin
      if (bank_open[b]) violation("bank state", $sformatf("%s with bank %0d open", name, b));
      need(last_pre[b], T_RP, "tRP", $sformatf("PRE of bank %0d to %s", b, name));
    end
    need(last_prea, T_RPA, "tRPA", {"PREA to ", name});
  endfunction

  function automatic void check_precharge(int b, string name);
    if (!bank_open[b]) return;
    need(last_act[b], T_RAS, "tRAS", $sformatf("ACT to %s, bank %0d", name, b));
    need(last_read[b], READ_TO_PRE, "tRTP", $sformatf("READ to %s, bank %0d", name, b));
    need(last_write[b], wl + BURST_CLOCKS + wr, "tWR", $sformatf("WRITE to %s, bank %0d", name, b));
  endfunction

  function automatic void reserve_bus(longint first, int owner_kind, longint command_clock);
    for (int j = 0; j < BURST_CLOCKS; j++) begin
      if (dq_owner.exists(first + j))
        violation("data-bus collision",
                  $sformatf("%s at DRAM clock %0d wants DQ at %0d, already held by a %s",
                            kind_name(owner_kind), command_clock, first + j, kind_name(dq_owner[first + j])));
      else
        dq_owner[first + j] = owner_kind;
    end
  endfunction

  // Mode registers
  function automatic void take_mode(int kind, logic [13:0] address, logic [2:0] bank);
    if (bank[2] !== 1'b0) violation("mode register", $sformatf("%s with BA2 set", kind_name(kind)));
    case (kind)
      CMD_MRS: begin
        int new_cl;
        int wr_code;
        new_cl = int'(address[6:4]);
        wr_code = int'(address[11:9]);
        if (address[2:0] != 3'b011) violation("mode register", $sformatf("MRS burst length code %0d, BL8 is 3", address[2:0]));
        if (address[7]) violation("mode register", "MRS test mode set");
        if (address[13]) violation("mode register", "MRS A13 set");
        if (new_cl < CL_MIN || new_cl > CL_MAX)
          violation("mode register", $sformatf("MRS CL %0d, the part needs %0d to %0d", new_cl, CL_MIN, CL_MAX));
        if (wr_code < WR_MIN - 1 || wr_code > 5)
          violation("mode register", $sformatf("MRS WR code %0d (WR %0d), the part needs WR %0d to 6", wr_code, wr_code + 1, WR_MIN));
        cl = new_cl;
        wl = new_cl - 1;
        wr = wr_code + 1;
        mrs_value = int'(address);
        if (address[8]) begin
          dll_reset_pending = 1;
          dll_reset_clock = dram_clock_now;
        end
      end
      CMD_EMRS1: begin
        if (address[0]) violation("mode register", "EMRS1 disables the DLL");
        if (address[5:3] != 3'd0) violation("mode register", $sformatf("EMRS1 additive latency %0d, AL is 0", address[5:3]));
        if (address[9:7] != 3'd0 && address[9:7] != 3'd7)
          violation("mode register", $sformatf("EMRS1 OCD code %0d", address[9:7]));
        if (address[11]) violation("mode register", "EMRS1 RDQS enabled on an x16 part");
        if (address[12]) violation("mode register", "EMRS1 outputs disabled (Qoff)");
        emrs1_value = int'(address);
      end
      default: ;
    endcase
  endfunction

  // Initialization sequence
  function automatic void init_command(int kind, logic [13:0] address);
    string expected;
    bit ok;
    case (init_step)
      0: begin ok = (kind == CMD_PREA); expected = "PREA"; end
      1: begin ok = (kind == CMD_EMRS2); expected = "EMRS2"; end
      2: begin ok = (kind == CMD_EMRS3); expected = "EMRS3"; end
      3: begin ok = (kind == CMD_EMRS1); expected = "EMRS1 with the DLL on"; end
      4: begin ok = (kind == CMD_MRS && address[8]); expected = "MRS with DLL reset"; end
      5: begin ok = (kind == CMD_PREA); expected = "PREA"; end
      6: begin ok = (kind == CMD_REF); expected = "first REF"; end
      7: begin ok = (kind == CMD_REF); expected = "second REF"; end
      8: begin ok = (kind == CMD_MRS && !address[8]); expected = "MRS without DLL reset"; end
      9: begin ok = (kind == CMD_EMRS1 && address[9:7] == 3'd7); expected = "EMRS1 with OCD default"; end
      default: begin ok = (kind == CMD_EMRS1 && address[9:7] == 3'd0); expected = "EMRS1 with OCD exit"; end
    endcase
    if (!ok) begin
      violation("initialization sequence",
                $sformatf("step %0d expects %s, got %s (address 0x%04h)", init_step, expected, kind_name(kind), address));
      return;
    end
    if (init_step == 9 && dram_clock_now - dll_reset_clock < DLL_LOCK)
      violation("initialization wait", $sformatf("EMRS1 OCD default %0d clocks after the DLL reset, needs %0d",
                                                 dram_clock_now - dll_reset_clock, DLL_LOCK));
    if (init_step == 7) begin
      refresh_start = dram_clock_now;
      previous_refresh = dram_clock_now;
      refresh_debt = 0;
    end
    init_step++;
    if (init_step == 11) begin
      init_state = INIT_READY;
      init_done = 1;
      refresh_tracking = 1;
      $display("ddr2 channel %0d: initialized at DRAM clock %0d, CL %0d WL %0d WR %0d",
               channel_index, dram_clock_now, cl, wl, wr);
    end
  endfunction

  // One command slot (one DRAM clock)
  function automatic void take_slot(logic cs_n, logic ras_n, logic cas_n, logic we_n, logic cke,
                                    logic [2:0] bank, logic [13:0] address);
    int kind;
    int b;
    int column_burst;
    int row;
    command_record_t record;

    // Clock enable
    case (init_state)
      INIT_PHY, INIT_CKE_WAIT: begin
        if (cke === 1'b1 && init_state == INIT_PHY)
          violation("initialization wait", "CKE high before dfi_init_complete");
        if (cke === 1'b1 && init_state == INIT_CKE_WAIT) begin
          if (dram_clock_now - init_complete_clock < INIT_CKE_LOW)
            violation("initialization wait", $sformatf("CKE high %0d clocks after dfi_init_complete, needs %0d (200 us)",
                                                       dram_clock_now - init_complete_clock, INIT_CKE_LOW));
          init_state = INIT_SEQUENCE;
          cke_high_clock = dram_clock_now;
        end
      end
      INIT_SEQUENCE, INIT_READY: begin
        if (cke !== 1'b1) violation("clock enable", "CKE low after it was raised");
      end
      default: ;
    endcase

    if (cs_n === 1'b1) return;
    if (cs_n !== 1'b0 || $isunknown({ras_n, cas_n, we_n})) begin
      if (init_state != INIT_RESET) violation("command bus", "unknown level on cs_n, ras_n, cas_n or we_n");
      return;
    end
    if ({ras_n, cas_n, we_n} == 3'b111) return;

    kind = decode(cs_n, ras_n, cas_n, we_n, bank);
    if (kind == CMD_PRE && address[10]) kind = CMD_PREA;
    b = int'(bank);
    row = int'(address[12:0]);
    column_burst = int'(address[9:3]);

    if (init_state == INIT_RESET && cycle < 2) return;
    if (init_state != INIT_SEQUENCE && init_state != INIT_READY) begin
      violation("command before initialization",
                $sformatf("%s (bank %0d, address 0x%04h) in initialization state %0d", kind_name(kind), b, address, init_state));
      return;
    end
    if (init_step == 0) need(cke_high_clock, INIT_CKE_HIGH, "initialization wait", "CKE high to the first command (400 ns)");
    if ($isunknown({bank, address})) violation("command bus", $sformatf("%s with an unknown bank or address", kind_name(kind)));

    check_any_command(kind_name(kind));

    case (kind)
      CMD_ACT: begin
        if (bank_open[b]) violation("bank state", $sformatf("ACT to bank %0d with row %0d open", b, bank_row[b]));
        if (address[13]) violation("address", "ACT with A13 set, the part has 8192 rows");
        need(last_act[b], T_RC, "tRC", $sformatf("ACT to ACT, bank %0d", b));
        need(last_pre[b], T_RP, "tRP", $sformatf("PRE to ACT, bank %0d", b));
        need(last_prea, T_RPA, "tRPA", "PREA to ACT");
        need(last_act_any, T_RRD, "tRRD", "ACT to ACT");
        need(act_history[3], T_FAW, "tFAW", "fifth ACT in the window");
        bank_open[b] = 1;
        bank_row[b] = row;
        last_act[b] = dram_clock_now;
        last_act_any = dram_clock_now;
        for (int i = 3; i > 0; i--) act_history[i] = act_history[i - 1];
        act_history[0] = dram_clock_now;
      end

      CMD_READ, CMD_WRITE: begin
        bit is_read;
        int key;
        is_read = (kind == CMD_READ);
        if (!bank_open[b]) violation("bank state", $sformatf("%s to closed bank %0d", kind_name(kind), b));
        if (address[2:0] != 3'd0) violation("address", $sformatf("%s column 0x%03h is not burst aligned", kind_name(kind), address[9:0]));
        if (address[10]) violation("address", $sformatf("%s with auto-precharge", kind_name(kind)));
        if (address[13:11] != 3'd0) violation("address", $sformatf("%s with A13:A11 set", kind_name(kind)));
        need(last_act[b], T_RCD, "tRCD", $sformatf("ACT to %s, bank %0d", kind_name(kind), b));
        need(last_column_any, T_CCD, "tCCD", {"column command to ", kind_name(kind)});
        row = bank_row[b];
        key = burst_key(b, row, column_burst);
        if (is_read) begin
          reserve_bus(dram_clock_now + cl, kind, dram_clock_now);
          need(last_write_any, wl + BURST_CLOCKS + t_wtr, "tWTR", $sformatf("WRITE to READ with tWTR %0d", t_wtr));
          if (dll_reset_pending) need(dll_reset_clock, DLL_LOCK, "initialization wait", "DLL reset to READ");
          for (int j = 0; j < BURST_CLOCKS; j++) begin
            read_word_due[dram_clock_now + cl + j] = key * 4 + j;
            read_command_of[dram_clock_now + cl + j] = dram_clock_now;
          end
          last_read[b] = dram_clock_now;
          last_read_any = dram_clock_now;
        end else begin
          reserve_bus(dram_clock_now + wl, kind, dram_clock_now);
          need(last_read_any, T_RTW, "tRTW", "READ to WRITE");
          for (int j = 0; j < BURST_CLOCKS; j++) begin
            write_word_due[dram_clock_now + wl + j] = key * 4 + j;
            write_command_of[dram_clock_now + wl + j] = dram_clock_now;
          end
          last_write[b] = dram_clock_now;
          last_write_any = dram_clock_now;
        end
        last_column_any = dram_clock_now;
      end

      CMD_PRE: begin
        if (bank_open[b]) begin
          check_precharge(b, "PRE");
          bank_open[b] = 0;
          last_pre[b] = dram_clock_now;
        end
      end

      CMD_PREA: begin
        for (int k = 0; k < 8; k++) begin
          check_precharge(k, "PREA");
          bank_open[k] = 0;
        end
        last_prea = dram_clock_now;
      end

      CMD_REF: begin
        check_all_idle("REF");
        last_ref = dram_clock_now;
        if (refresh_tracking) begin
          if (dram_clock_now - previous_refresh > refresh_gap_max) refresh_gap_max = dram_clock_now - previous_refresh;
          previous_refresh = dram_clock_now;
          refresh_debt--;
          if (refresh_debt < -REFRESH_POSTPONE) refresh_debt = -REFRESH_POSTPONE;
        end
      end

      CMD_MRS, CMD_EMRS1, CMD_EMRS2, CMD_EMRS3: begin
        check_all_idle(kind_name(kind));
        take_mode(kind, address, bank);
        last_mode = dram_clock_now;
        if (init_state == INIT_READY) mode_rewrites++;
      end

      default: violation("command encoding", $sformatf("unknown command %b%b%b%b", cs_n, ras_n, cas_n, we_n));
    endcase

    if (init_state == INIT_SEQUENCE) init_command(kind, address);

    command_count[kind]++;
    record.clock = dram_clock_now;
    record.kind = kind;
    record.bank = b;
    record.row = (kind == CMD_ACT) ? row : ((kind == CMD_READ || kind == CMD_WRITE) ? bank_row[b] : 0);
    record.column = (kind == CMD_READ || kind == CMD_WRITE) ? column_burst : -1;
    record.address = int'(address);
    history.push_back(record);
  endfunction

  // Write data and read enables of one DRAM clock
  function automatic void take_data(logic wrdata_en, logic [31:0] wrdata, logic [3:0] mask, logic rddata_en);
    if (write_word_due.exists(dram_clock_now)) begin
      int word;
      int key;
      int j;
      word = write_word_due[dram_clock_now];
      key = word / 4;
      j = word % 4;
      if (wrdata_en !== 1'b1) begin
        violation("tphy_wrlat", $sformatf("dfi_wrdata_en low for word %0d of the WRITE at DRAM clock %0d (WL %0d)",
                                          j, write_command_of[dram_clock_now], wl));
      end else begin
        logic [127:0] value;
        value = stored_burst(key);
        for (int k = 0; k < 4; k++) begin
          if (mask[k] === 1'b0) value[32*j + 8*k +: 8] = wrdata[8*k +: 8];
          else if (mask[k] !== 1'b1) violation("write mask", "unknown dfi_wrdata_mask bit");
        end
        memory[key] = value;
      end
      write_word_due.delete(dram_clock_now);
      write_command_of.delete(dram_clock_now);
    end else if (wrdata_en === 1'b1) begin
      violation("tphy_wrlat", "dfi_wrdata_en high with no write data due");
    end

    if (read_word_due.exists(dram_clock_now)) begin
      int word;
      int key;
      int j;
      word = read_word_due[dram_clock_now];
      key = word / 4;
      j = word % 4;
      if (rddata_en !== 1'b1) begin
        violation("trddata_en", $sformatf("dfi_rddata_en low for word %0d of the READ at DRAM clock %0d (RL %0d)",
                                          j, read_command_of[dram_clock_now], cl));
      end else begin
        return_word_t item;
        logic [127:0] value;
        value = stored_burst(key);
        if (j == 0) begin
          if (latency_mode == 1) burst_latency = 1 + next_random() % PHY_RDLAT;
        end
        item.data = value[32*j +: 32];
        item.earliest = dram_clock_now + burst_latency;
        item.deadline = dram_clock_now + PHY_RDLAT;
        return_queue.push_back(item);
      end
      read_word_due.delete(dram_clock_now);
      read_command_of.delete(dram_clock_now);
    end else if (rddata_en === 1'b1) begin
      violation("trddata_en", "dfi_rddata_en high with no read data due");
    end

    if (dq_owner.exists(dram_clock_now - 1)) dq_owner.delete(dram_clock_now - 1);
  endfunction

  // Returned word for a DRAM clock of the next ctl_clk cycle. Mode 2 holds
  // words back at random, short of their deadline.
  function automatic bit return_slot(longint slot, output logic [31:0] data);
    data = 32'h0;
    if (return_queue.size() == 0) return 0;
    if (return_queue[0].earliest > slot && return_queue[0].deadline > slot) return 0;
    if (latency_mode == 2 && return_queue[0].deadline > slot && next_random() % 3 == 0) return 0;
    data = return_queue[0].data;
    void'(return_queue.pop_front());
    return 1;
  endfunction

  // Refresh interval
  function automatic void refresh_clock();
    if (!refresh_tracking) return;
    if (dram_clock_now > refresh_start && (dram_clock_now - refresh_start) % T_REFI == 0) begin
      refresh_debt++;
      if (refresh_debt > refresh_debt_max) refresh_debt_max = refresh_debt;
      if (refresh_debt > REFRESH_POSTPONE)
        violation("tREFI", $sformatf("%0d refreshes owed, at most %0d may be postponed", refresh_debt, REFRESH_POSTPONE));
    end
  endfunction

  // Cycle
  always @(posedge ctl_clk) begin
    logic [31:0] word0;
    logic [31:0] word1;
    bit valid0;
    bit valid1;

    // PHY initialization handshake
    if (dfi_init_start === 1'b1 && (init_state == INIT_RESET)) begin
      restart();
      init_state = INIT_PHY;
      phy_delay = 8 + next_random() % 24;
    end
    if (init_state == INIT_PHY) begin
      if (phy_delay == 0) begin
        dfi_init_complete <= 1;
        init_state = INIT_CKE_WAIT;
        init_complete_clock = 2 * cycle + 2;
      end else begin
        phy_delay--;
      end
    end else if (init_state == INIT_RESET) begin
      dfi_init_complete <= 0;
    end

    // Phase p0
    dram_clock_now = 2 * cycle;
    refresh_clock();
    take_slot(dfi_cs_n_p0, dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0, dfi_cke_p0, dfi_bank_p0, dfi_address_p0);
    take_data(dfi_wrdata_en_p0, dfi_wrdata_p0, dfi_wrdata_mask_p0, dfi_rddata_en_p0);

    // Phase p1
    dram_clock_now = 2 * cycle + 1;
    refresh_clock();
    take_slot(dfi_cs_n_p1, dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1, dfi_cke_p1, dfi_bank_p1, dfi_address_p1);
    take_data(dfi_wrdata_en_p1, dfi_wrdata_p1, dfi_wrdata_mask_p1, dfi_rddata_en_p1);

    // Read data for the next cycle
    valid0 = return_slot(2 * cycle + 2, word0);
    valid1 = return_slot(2 * cycle + 3, word1);
    dfi_rddata_w0 <= word0;
    dfi_rddata_w1 <= word1;
    dfi_rddata_valid_w0 <= valid0;
    dfi_rddata_valid_w1 <= valid1;

    cycle++;
  end

endmodule
