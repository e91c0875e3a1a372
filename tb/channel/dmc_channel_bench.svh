// Channel testbench body, shared by dmc_channel_tb and dmc_channel_cq_tb

  // Interface sizes
  localparam int WDAT_PLACES = 8;
  localparam int WBUF_BLOCKS = 16;
  localparam int RRET_PLACES = 3;

  // Channel registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_CL = 8'h08;
  localparam logic [7:0] REG_WR = 8'h09;
  localparam logic [7:0] REG_T_RCD = 8'h0A;
  localparam logic [7:0] REG_T_RP = 8'h0B;
  localparam logic [7:0] REG_T_RRD = 8'h0E;
  localparam logic [7:0] REG_T_WTR = 8'h10;
  localparam logic [7:0] REG_T_RTP = 8'h11;
  localparam logic [7:0] REG_T_RFC = 8'h12;
  localparam logic [7:0] REG_T_RTW = 8'h14;
  localparam logic [7:0] REG_DRAIN_HIGH = 8'h18;
  localparam logic [7:0] REG_DRAIN_LOW = 8'h19;
  localparam logic [7:0] REG_WRITE_AGE_LIMIT = 8'h1A;
  localparam logic [7:0] REG_ECC_INJECT = 8'h1C;
  localparam logic [7:0] REG_READ_BURSTS = 8'h20;
  localparam logic [7:0] REG_WRITE_BURSTS = 8'h21;
  localparam logic [7:0] REG_REFRESHES = 8'h22;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h23;
  localparam logic [7:0] REG_ECC_UNCORRECTED = 8'h24;
  localparam logic [7:0] REG_SUSPENDS = 8'h25;
  localparam int REGISTER_COUNT = 26;

  // Model command kinds
  localparam int CMD_ACT = 0;
  localparam int CMD_READ = 1;
  localparam int CMD_WRITE = 2;
  localparam int CMD_PRE = 3;
  localparam int CMD_PREA = 4;
  localparam int CMD_REF = 5;
  localparam int CMD_MRS = 6;

  localparam int T_REFI_CLOCKS = 2184;

  // Ports
  logic         ctl_clk;
  logic         ring_clk;
  logic         ctl_rst_n;
  logic         ring_rst_n;
  logic         req_valid;
  logic         req_write;
  logic         req_crit;
  logic         req_rsv;
  logic         req_port;
  logic         req_epoch;
  logic [7:0]   req_tag;
  logic [2:0]   req_len;
  logic [2:0]   req_bank;
  logic [12:0]  req_row;
  logic [6:0]   req_col;
  logic         req_credit;
  logic         req_credit_rsv;
  logic         wdat_valid;
  logic [127:0] wdat_data;
  logic [15:0]  wdat_strb;
  logic         wdat_credit;
  logic         wdat_buf_credit;
  logic         wack_valid;
  logic         wack_port;
  logic         wack_epoch;
  logic [7:0]   wack_tag;
  logic         rret_valid;
  logic         rret_port;
  logic         rret_crit;
  logic         rret_epoch;
  logic [7:0]   rret_tag;
  logic [127:0] rret_data;
  logic [1:0]   rret_credit;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [13:0]  dfi_address_p0;
  logic [13:0]  dfi_address_p1;
  logic [2:0]   dfi_bank_p0;
  logic [2:0]   dfi_bank_p1;
  logic         dfi_ras_n_p0;
  logic         dfi_ras_n_p1;
  logic         dfi_cas_n_p0;
  logic         dfi_cas_n_p1;
  logic         dfi_we_n_p0;
  logic         dfi_we_n_p1;
  logic         dfi_cs_n_p0;
  logic         dfi_cs_n_p1;
  logic         dfi_cke_p0;
  logic         dfi_cke_p1;
  logic         dfi_odt_p0;
  logic         dfi_odt_p1;
  logic         dfi_wrdata_en_p0;
  logic         dfi_wrdata_en_p1;
  logic [31:0]  dfi_wrdata_p0;
  logic [31:0]  dfi_wrdata_p1;
  logic [3:0]   dfi_wrdata_mask_p0;
  logic [3:0]   dfi_wrdata_mask_p1;
  logic         dfi_rddata_en_p0;
  logic         dfi_rddata_en_p1;
  logic [31:0]  dfi_rddata_w0;
  logic [31:0]  dfi_rddata_w1;
  logic         dfi_rddata_valid_w0;
  logic         dfi_rddata_valid_w1;
  logic         dfi_init_start;
  logic         dfi_init_complete;
  logic         scan_mode;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  ddr2_dfi_model u_ddr (.channel_index(2'd0), .*);

  // Run control
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int failures;
  longint cycle;
  longint max_cycles;
  real ctl_period_ns;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_burst();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void fail(string text);
    failures++;
    $error("bench: %s (cycle %0d)", text, cycle);
  endfunction

  // Clocks
  initial begin
    ctl_period_ns = 7.1428;
    void'($value$plusargs("period_ns=%f", ctl_period_ns));
    ctl_clk = 0;
    forever #(ctl_period_ns / 2.0) ctl_clk = ~ctl_clk;
  end

  initial begin
    ring_clk = 0;
    #3;
    forever #25 ring_clk = ~ring_clk;
  end

  // Requests as the top would send them
  typedef struct {
    bit write;
    bit crit;
    bit port;
    int len;
    int bank;
    int row;
    int col;
    bit measure;
    bit kept_only;
    logic [7:0][127:0] data;
    logic [7:0][15:0] strb;
  } request_t;

  request_t critical_queue [$];
  request_t ordinary_queue [$];

  typedef struct {
    logic [127:0] data;
    logic [15:0] strb;
    longint after;
  } burst_t;
  burst_t wdat_queue [$];

  // Credits held on the top's side
  int ordinary_credits;
  int kept_credits;
  int staging_credits;
  int block_credits;
  int granted_ordinary;
  int granted_kept;
  bit credits_open;
  longint first_credit_cycle;
  longint first_request_cycle;
  longint last_arrival;
  longint arrival_of [int];

  // Return places held by the bench for each port, with their release cycles
  longint held_return [2][$];
  bit hold_returns [2];
  bit log_returns;
  int return_log [$];
  int return_delay_min;
  int return_delay_max;

  // Tags
  bit read_slot_busy [2][256];
  logic [7:0] next_read_tag [2];
  bit write_tag_busy [2][256];
  logic [7:0] next_write_tag [2];
  bit port_epoch [2];

  // Expected returns and acknowledges
  typedef struct {
    logic [127:0] data;
    bit crit;
    bit epoch;
    longint sent;
    int key;
  } expected_return_t;
  expected_return_t expected_return [int];

  typedef struct {
    bit epoch;
    longint last_burst;
    int bursts_left;
  } expected_wack_t;
  expected_wack_t expected_wack [int];
  int wack_order [$];

  // Reference memory of the channel, keyed as the model keys bursts
  logic [127:0] reference [int];
  bit reference_uncertain [int];

  // Statistics
  int requests_sent;
  int reads_sent;
  int writes_sent;
  int crit_sent;
  int returns_seen;
  int wacks_seen;
  longint last_progress;
  longint return_cycles [$];

  function automatic int burst_key(int bank, int row, int column_burst);
    return (bank << 20) | (row << 7) | column_burst;
  endfunction

  function automatic logic [127:0] reference_burst(int key);
    logic [127:0] value;
    value = u_ddr.peek_burst(key >> 20, (key >> 7) & 8191, key & 127);
    if (reference.exists(key)) begin
      value = reference[key];
    end
    return value;
  endfunction

  function automatic logic [127:0] merge(logic [127:0] old, logic [127:0] data, logic [15:0] strb);
    logic [127:0] value;
    value = old;
    for (int k = 0; k < 16; k++) begin
      if (strb[k]) value[8*k +: 8] = data[8*k +: 8];
    end
    return value;
  endfunction

  // Request builders
  function automatic request_t read_request(bit port, bit crit, int bank, int row, int col, int len);
    request_t request;
    request.write = 0;
    request.crit = crit;
    request.port = port;
    request.len = len;
    request.bank = bank;
    request.row = row;
    request.col = col;
    request.measure = 0;
    request.kept_only = 0;
    request.data = '0;
    request.strb = '0;
    if ((col & 7) + len > 7) fail($sformatf("bench error: read crosses a block (col %0d len %0d)", col, len));
    return request;
  endfunction

  function automatic request_t write_request(bit port, bit crit, int bank, int row, int col, int len, bit partial);
    request_t request;
    request = read_request(port, crit, bank, row, col, len);
    request.write = 1;
    for (int i = 0; i <= len; i++) begin
      request.data[i] = random_burst();
      request.strb[i] = partial ? 16'(random32()) : 16'hFFFF;
    end
    return request;
  endfunction

  function automatic void push(request_t request);
    if (request.crit) critical_queue.push_back(request);
    else ordinary_queue.push_back(request);
  endfunction

  function automatic bit read_slots_free(bit port, int len);
    for (int i = 0; i <= len; i++) begin
      if (read_slot_busy[port][8'(next_read_tag[port] + i)]) return 0;
    end
    return 1;
  endfunction

  function automatic bit can_send(request_t request, bit use_kept);
    if (!credits_open) return 0;
    if (use_kept ? (kept_credits == 0) : (ordinary_credits == 0)) return 0;
    if (request.write) begin
      if (block_credits == 0) return 0;
      if (write_tag_busy[request.port][next_write_tag[request.port]]) return 0;
    end else begin
      if (!read_slots_free(request.port, request.len)) return 0;
    end
    return 1;
  endfunction

  // Critical reads being measured
  typedef struct {
    longint arrival;
    int bank;
    int row;
    int col;
    longint earliest;
    longint committed_earliest;
    bit committed_taken;
    bit read_committed;
    bit may_owe;
    longint owed_write;
    longint owed_earliest;
    string phase;
  } crit_sample_t;
  crit_sample_t crit_arrivals [$];
  crit_sample_t crit_open [$];
  string crit_phase;
  int crit_worst;
  int crit_samples;
  int crit_refresh_samples;
  int crit_worst_early_rule;
  int owed_samples;
  int last_latency;
  bit last_owed;
  bit last_refreshed;

  // Samples measured from an owed WRITE, judged again without that excuse
  bit owed_strict_on;
  int owed_strict [$];
  int owed_excused_worst;
  int crit_phase_samples [string];
  int crit_phase_refresh [string];
  int crit_phase_worst [string];
  longint crit_phase_first [string];
  longint crit_phase_last [string];

  // Every sample of the owed phases under the strict measure
  typedef struct {
    string phase;
    longint arrival;
    int latency;
    bit refreshed;
    bit passed;
  } strict_sample_t;
  bit strict_log_on;
  strict_sample_t strict_log [$];
  int last_strict;
  longint last_sample_arrival;
  longint last_crit_arrival;
  longint crit_read_arrival [$];

  // Read bursts sent and READs seen, per burst
  int read_bursts_sent [int];
  int read_bursts_served [int];
  int served_scan;

  // Sends one request on req_ in the next cycle and books everything it expects
  function automatic void send(request_t request, bit use_kept);
    logic [7:0] tag;
    int index;
    longint arrival;
    arrival = cycle + 1;
    if (use_kept) kept_credits--;
    else ordinary_credits--;
    if (request.write) begin
      tag = next_write_tag[request.port];
      next_write_tag[request.port] = tag + 1;
      write_tag_busy[request.port][tag] = 1;
      block_credits--;
      index = {request.port, tag};
      expected_wack[index].epoch = port_epoch[request.port];
      expected_wack[index].bursts_left = request.len + 1;
      expected_wack[index].last_burst = 0;
      wack_order.push_back(index);
      for (int i = 0; i <= request.len; i++) begin
        burst_t burst;
        int key;
        key = burst_key(request.bank, request.row, request.col + i);
        reference[key] = merge(reference_burst(key), request.data[i], request.strb[i]);
        burst.data = request.data[i];
        burst.strb = request.strb[i];
        burst.after = arrival;
        wdat_queue.push_back(burst);
      end
      writes_sent++;
    end else begin
      tag = next_read_tag[request.port];
      next_read_tag[request.port] = tag + 8'(request.len + 1);
      for (int i = 0; i <= request.len; i++) begin
        int key;
        logic [7:0] slot;
        slot = tag + 8'(i);
        key = burst_key(request.bank, request.row, request.col + i);
        read_slot_busy[request.port][slot] = 1;
        index = {request.port, slot};
        expected_return[index].data = reference_burst(key);
        expected_return[index].crit = request.crit;
        expected_return[index].epoch = port_epoch[request.port];
        expected_return[index].sent = arrival;
        expected_return[index].key = key;
        if (read_bursts_sent.exists(key)) read_bursts_sent[key]++;
        else read_bursts_sent[key] = 1;
      end
      reads_sent++;
      if (request.crit) last_crit_arrival = arrival;
      if (request.crit && strict_log_on) crit_read_arrival.push_back(arrival);
      if (request.measure) begin
        crit_sample_t sample;
        sample.arrival = arrival;
        sample.bank = request.bank;
        sample.row = request.row;
        sample.col = request.col;
        sample.earliest = 0;
        sample.committed_earliest = 0;
        sample.committed_taken = 0;
        sample.read_committed = 0;
        sample.may_owe = 0;
        sample.owed_write = -1;
        sample.owed_earliest = 0;
        sample.phase = crit_phase;
        crit_arrivals.push_back(sample);
      end
    end
    if (request.crit) crit_sent++;
    if (first_request_cycle < 0) first_request_cycle = arrival;
    last_arrival = arrival;
    arrival_of[requests_sent] = arrival;
    requests_sent++;
    req_valid <= 1;
    req_write <= request.write;
    req_crit <= request.crit;
    req_rsv <= use_kept;
    req_port <= request.port;
    req_epoch <= port_epoch[request.port];
    req_tag <= tag;
    req_len <= 3'(request.len);
    req_bank <= 3'(request.bank);
    req_row <= 13'(request.row);
    req_col <= 7'(request.col);
  endfunction

  // Bench-side state cleared by a ctl_clk reset
  function automatic void clear_traffic();
    ordinary_credits = 0;
    kept_credits = 0;
    granted_ordinary = 0;
    granted_kept = 0;
    staging_credits = WDAT_PLACES;
    block_credits = WBUF_BLOCKS;
    credits_open = 0;
    wdat_queue.delete();
    expected_return.delete();
    expected_wack.delete();
    wack_order.delete();
    crit_arrivals.delete();
    crit_open.delete();
    for (int p = 0; p < 2; p++) begin
      held_return[p].delete();
      hold_returns[p] = 0;
      next_read_tag[p] = 0;
      next_write_tag[p] = 0;
      for (int t = 0; t < 256; t++) begin
        read_slot_busy[p][t] = 0;
        write_tag_busy[p][t] = 0;
      end
    end
  endfunction

  // Drivers and monitors on ctl_clk
  always @(posedge ctl_clk) begin
    bit sent;
    bit credit_pulse [2];

    req_valid <= 0;
    wdat_valid <= 0;
    rret_credit <= 2'b00;

    if (ctl_rst_n) begin
      // Credits from the channel
      if (req_credit === 1'b1) begin
        ordinary_credits++;
        granted_ordinary++;
        if (!u_ddr.initialized()) fail("req_credit before the DDR2 initialization finished");
        if (ordinary_credits > CQ_DEPTH - 1) fail($sformatf("%0d ordinary credits held, more than CQ_DEPTH - 1", ordinary_credits));
      end
      if (req_credit_rsv === 1'b1) begin
        kept_credits++;
        granted_kept++;
        if (!u_ddr.initialized()) fail("req_credit_rsv before the DDR2 initialization finished");
        if (kept_credits > 1) fail("more than one kept credit held");
      end
      if (wdat_credit === 1'b1) begin
        staging_credits++;
        if (staging_credits > WDAT_PLACES) fail("more staging credits than WDAT_PLACES");
      end
      if (wdat_buf_credit === 1'b1) begin
        block_credits++;
        if (block_credits > WBUF_BLOCKS) fail("more block credits than WBUF_BLOCKS");
      end
      if ((req_credit === 1'b1 || req_credit_rsv === 1'b1) && first_credit_cycle < 0) first_credit_cycle = cycle;
      if (granted_ordinary > 0 || granted_kept > 0) credits_open = 1;

      // Returns
      if (rret_valid === 1'b1) begin
        int index;
        index = {rret_port, rret_tag};
        returns_seen++;
        last_progress = cycle;
        return_cycles.push_back(cycle);
        if (log_returns) return_log.push_back({rret_port, rret_crit});
        if (held_return[rret_port].size() >= RRET_PLACES)
          fail($sformatf("return on port %0d with no return credit", rret_port));
        held_return[rret_port].push_back(cycle + random_range(return_delay_min, return_delay_max));
        if (!expected_return.exists(index)) begin
          fail($sformatf("unexpected return, port %0d tag %0d", rret_port, rret_tag));
        end else begin
          if (rret_data !== expected_return[index].data)
            fail($sformatf("read data, port %0d tag %0d, burst 0x%06h: got %h expected %h", rret_port, rret_tag,
                           expected_return[index].key, rret_data, expected_return[index].data));
          if (rret_crit !== expected_return[index].crit) fail($sformatf("rret_crit wrong, port %0d tag %0d", rret_port, rret_tag));
          if (rret_epoch !== expected_return[index].epoch) fail($sformatf("rret_epoch wrong, port %0d tag %0d", rret_port, rret_tag));
          expected_return.delete(index);
          read_slot_busy[rret_port][rret_tag] = 0;
        end
      end

      // Write acknowledges
      if (wack_valid === 1'b1) begin
        int index;
        index = {wack_port, wack_tag};
        wacks_seen++;
        last_progress = cycle;
        if (!expected_wack.exists(index)) begin
          fail($sformatf("unexpected wack, port %0d tag %0d", wack_port, wack_tag));
        end else begin
          if (expected_wack[index].bursts_left != 0)
            fail($sformatf("wack for port %0d tag %0d before all of its bursts were sent", wack_port, wack_tag));
          if (wack_epoch !== expected_wack[index].epoch) fail($sformatf("wack_epoch wrong, port %0d tag %0d", wack_port, wack_tag));
          expected_wack.delete(index);
          write_tag_busy[wack_port][wack_tag] = 0;
        end
      end

      // Return credits back to the channel, one per port and cycle
      for (int p = 0; p < 2; p++) begin
        credit_pulse[p] = 0;
        if (held_return[p].size() > 0 && !hold_returns[p]) begin
          if (held_return[p][0] <= cycle) begin
            void'(held_return[p].pop_front());
            credit_pulse[p] = 1;
          end
        end
      end
      rret_credit <= {credit_pulse[1], credit_pulse[0]};

      // Write data, in request order
      if (wdat_queue.size() > 0 && staging_credits > 0) begin
        if (wdat_queue[0].after <= cycle + 1) begin
          burst_t burst;
          burst = wdat_queue.pop_front();
          staging_credits--;
          wdat_valid <= 1;
          wdat_data <= burst.data;
          wdat_strb <= burst.strb;
          foreach (wack_order[i]) begin
            if (expected_wack.exists(wack_order[i])) begin
              if (expected_wack[wack_order[i]].bursts_left > 0) begin
                expected_wack[wack_order[i]].bursts_left--;
                expected_wack[wack_order[i]].last_burst = cycle + 1;
                break;
              end
            end
          end
          while (wack_order.size() > 0 && !expected_wack.exists(wack_order[0])) void'(wack_order.pop_front());
        end
      end

      // Requests: critical first, then ordinary
      sent = 0;
      if (critical_queue.size() > 0) begin
        if (!critical_queue[0].kept_only && can_send(critical_queue[0], 0)) begin
          send(critical_queue.pop_front(), 0);
          sent = 1;
        end else if (can_send(critical_queue[0], 1)) begin
          send(critical_queue.pop_front(), 1);
          sent = 1;
        end
      end
      if (!sent && ordinary_queue.size() > 0) begin
        if (can_send(ordinary_queue[0], 0)) send(ordinary_queue.pop_front(), 0);
      end
    end

    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // A critical read is judged from the commands committed when the channel
  // captures it at the end of arrival cycle a, which are those on the DFI up
  // to cycle a + 2. The model has taken them by the negedge of cycle a + 3.
  // The earliest READ under the older rule, from the commands up to cycle
  // a - 1 only, is taken at the negedge of cycle a and logged beside it.
  localparam int CRIT_COMMITTED_CYCLES = 2;

  // The last column command before a DRAM clock is a READ, and the column
  // command before that READ is a WRITE
  function automatic bit read_after_write(longint before_clock);
    int kinds [2];
    int found;
    found = 0;
    for (int h = u_ddr.history_size() - 1; h >= 0 && found < 2; h--) begin
      if (u_ddr.history_clock(h) < before_clock &&
          (u_ddr.history_kind(h) == CMD_READ || u_ddr.history_kind(h) == CMD_WRITE)) begin
        if (found == 0 || u_ddr.history_kind(h) != kinds[0] || kinds[0] == CMD_WRITE) begin
          kinds[found] = u_ddr.history_kind(h);
          found++;
        end
      end
    end
    return found == 2 && kinds[0] == CMD_READ && kinds[1] == CMD_WRITE;
  endfunction

  always @(negedge ctl_clk) begin
    while (crit_arrivals.size() > 0) begin
      crit_sample_t sample;
      sample = crit_arrivals.pop_front();
      if (sample.arrival != u_ddr.current_cycle())
        fail($sformatf("bench error: crit sample of cycle %0d taken in cycle %0d", sample.arrival, u_ddr.current_cycle()));
      sample.earliest = u_ddr.earliest_read_clock(sample.bank, sample.row, 2 * sample.arrival);
      crit_open.push_back(sample);
    end
    foreach (crit_open[i]) begin
      if (!crit_open[i].committed_taken && u_ddr.current_cycle() >= crit_open[i].arrival + CRIT_COMMITTED_CYCLES + 1) begin
        longint open_from;
        open_from = 2 * (crit_open[i].arrival + CRIT_COMMITTED_CYCLES + 1);
        if (u_ddr.current_cycle() != crit_open[i].arrival + CRIT_COMMITTED_CYCLES + 1)
          fail($sformatf("bench error: committed commands of the crit sample of cycle %0d taken in cycle %0d",
                         crit_open[i].arrival, u_ddr.current_cycle()));
        crit_open[i].read_committed = u_ddr.find_access(CMD_READ, crit_open[i].bank, crit_open[i].row, crit_open[i].col,
                                                        2 * crit_open[i].arrival) >= 0;
        crit_open[i].committed_earliest = u_ddr.earliest_read_after(crit_open[i].bank, crit_open[i].row, open_from,
                                                                    2 * crit_open[i].arrival);
        crit_open[i].committed_taken = 1;
        crit_open[i].may_owe = read_after_write(2 * (crit_open[i].arrival + CRIT_COMMITTED_CYCLES + 1));
      end

      // A batch that a suspension has stopped owes one write burst. When the
      // last column command committed is a READ behind a WRITE, the first
      // WRITE after the committed cycles and ahead of the READ is taken as
      // that burst, and the commands up to it count as committed too.
      if (crit_open[i].committed_taken && crit_open[i].owed_write < 0 && crit_open[i].may_owe &&
          u_ddr.find_access(CMD_READ, crit_open[i].bank, crit_open[i].row, crit_open[i].col, 2 * crit_open[i].arrival) < 0) begin
        longint write_clock;
        write_clock = u_ddr.find_command(CMD_WRITE, -1, -1, 2 * (crit_open[i].arrival + CRIT_COMMITTED_CYCLES + 1));
        if (write_clock >= 0 && u_ddr.current_cycle() == write_clock / 2 + 1) begin
          crit_open[i].owed_write = write_clock / 2;
          crit_open[i].owed_earliest = u_ddr.earliest_read_after(crit_open[i].bank, crit_open[i].row, 2 * u_ddr.current_cycle(),
                                                                 2 * crit_open[i].arrival);
        end
      end
    end
    close_crit_samples();
  end

  // Latency of a critical read: the ctl_clk cycle r of its READ on the DFI
  // less the later of its arrival cycle a and the cycle of its earliest legal
  // READ. A refresh on the DFI after the committed cycles and up to the READ
  // keeps the sample out of the figure, because a refresh that falls due goes
  // first. A READ that is itself among the committed commands is charged
  // r - a, which is never less than the figure.
  function automatic void close_crit_samples();
    while (crit_open.size() > 0) begin
      crit_sample_t sample;
      longint read_clock;
      longint base;
      longint committed_base;
      longint strict_base;
      int latency;
      int early_latency;
      int refreshes;
      int early_refreshes;
      string note;
      sample = crit_open[0];
      if (!sample.committed_taken) break;
      read_clock = u_ddr.find_access(CMD_READ, sample.bank, sample.row, sample.col, 2 * sample.arrival);
      if (read_clock < 0) break;
      void'(crit_open.pop_front());

      base = sample.earliest / 2;
      if (base < sample.arrival) base = sample.arrival;
      early_latency = int'(read_clock / 2 - base);
      early_refreshes = u_ddr.count_commands(CMD_REF, 2 * sample.arrival, read_clock);
      $display("crit %s: arrival %0d, READ cycle %0d, committed to cycle a - 1: earliest READ cycle %0d, latency %0d, %0d refreshes",
               sample.phase, sample.arrival, read_clock / 2, sample.earliest / 2, early_latency, early_refreshes);

      committed_base = sample.read_committed ? sample.arrival : sample.committed_earliest / 2;
      note = sample.read_committed ? " (READ among the committed commands)" : "";
      if (sample.owed_write >= 0 && !sample.read_committed) begin
        committed_base = sample.owed_earliest / 2;
        note = $sformatf(" (after the owed WRITE in cycle %0d)", sample.owed_write);
        owed_samples++;
      end
      last_owed = sample.owed_write >= 0 && !sample.read_committed;
      if (committed_base < sample.arrival) committed_base = sample.arrival;
      latency = int'(read_clock / 2 - committed_base);
      refreshes = u_ddr.count_commands(CMD_REF, 2 * (sample.arrival + CRIT_COMMITTED_CYCLES + 1), read_clock);
      last_latency = latency;
      last_refreshed = refreshes > 0;
      strict_base = sample.read_committed ? sample.arrival : sample.committed_earliest / 2;
      if (strict_base < sample.arrival) strict_base = sample.arrival;
      last_strict = int'(read_clock / 2 - strict_base);
      last_sample_arrival = sample.arrival;
      if (owed_strict_on && last_owed && refreshes == 0) begin
        owed_strict.push_back(last_strict);
        if (latency > owed_excused_worst) owed_excused_worst = latency;
      end
      if (strict_log_on) begin
        strict_sample_t entry;
        entry.phase = sample.phase;
        entry.arrival = sample.arrival;
        entry.latency = last_strict;
        entry.refreshed = refreshes > 0;
        entry.passed = 0;
        foreach (crit_read_arrival[k])
          if (crit_read_arrival[k] > sample.arrival && crit_read_arrival[k] <= read_clock / 2) entry.passed = 1;
        strict_log.push_back(entry);
      end
      if (latency > 6 || sample.owed_write >= 0) begin
        $display("  commands from cycle %0d to the READ:", sample.arrival - 4);
        for (int h = 0; h < u_ddr.history_size(); h++) begin
          if (u_ddr.history_clock(h) >= 2 * (sample.arrival - 4) && u_ddr.history_clock(h) <= read_clock)
            $display("    cycle %0d clock %0d: kind %0d bank %0d row %0d column %0d", u_ddr.history_clock(h) / 2,
                     u_ddr.history_clock(h), u_ddr.history_kind(h), u_ddr.history_bank(h), u_ddr.history_row(h),
                     u_ddr.history_column(h));
        end
      end
      $display("crit %s: arrival %0d, READ cycle %0d, committed to cycle a + 2: earliest READ cycle %0d%s, latency %0d, %0d refreshes",
               sample.phase, sample.arrival, read_clock / 2, sample.committed_earliest / 2, note, latency, refreshes);

      if (!crit_phase_samples.exists(sample.phase)) begin
        crit_phase_samples[sample.phase] = 0;
        crit_phase_refresh[sample.phase] = 0;
        crit_phase_worst[sample.phase] = 0;
        crit_phase_first[sample.phase] = sample.arrival;
      end
      crit_phase_samples[sample.phase]++;
      crit_phase_last[sample.phase] = read_clock / 2;
      if (refreshes > 0) begin
        crit_refresh_samples++;
        crit_phase_refresh[sample.phase]++;
      end else begin
        crit_samples++;
        if (latency > crit_worst) crit_worst = latency;
        if (latency > crit_phase_worst[sample.phase]) crit_phase_worst[sample.phase] = latency;
      end
      if (early_refreshes == 0 && early_latency > crit_worst_early_rule) crit_worst_early_rule = early_latency;
    end
  endfunction

  // Ring master. Frames coming back are gathered apart from the sender,
  // because a forwarding node starts returning a frame before it has all of it.
  logic [47:0] ring_frames [$];
  logic [47:0] ring_gather;
  int ring_bytes;

  // Bytes to send, one a cycle; a gap of one cycle is 9'h000 with bit 8 clear
  logic [8:0] ring_send [$];
  int ring_frame_count;

  always @(posedge ring_clk) begin
    logic [8:0] item;
    item = 9'h000;
    if (ring_send.size() > 0) item = ring_send.pop_front();
    ring_in_valid <= item[8];
    ring_in_data <= item[7:0];
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_bytes = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_gather[8*ring_bytes +: 8] = ring_out_data;
      ring_bytes++;
      if (ring_bytes == 6) begin
        ring_frames.push_back(ring_gather);
        ring_bytes = 0;
      end
    end else if (ring_bytes != 0) begin
      fail($sformatf("ring frame came back with a gap after %0d bytes", ring_bytes));
      ring_bytes = 0;
    end
  end

  task automatic ring_frame(input bit write, input int hop, input logic [7:0] address, input logic [31:0] data,
                            output logic [7:0] head, output logic [31:0] result);
    logic [47:0] frame;
    logic [1:0] spare;
    int waited;
    // Bits 4:3 of the head byte carry no field and must come back as sent
    spare = 2'(ring_frame_count);
    ring_frame_count++;
    frame = {data, address, write, 1'b0, 1'b0, spare, 3'(hop)};
    ring_frames.delete();
    for (int i = 0; i < 6; i++) ring_send.push_back({1'b1, frame[8*i +: 8]});
    while (ring_send.size() > 0) @(posedge ring_clk);
    waited = 0;
    while (ring_frames.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring frame to 0x%02h never came back", address));
        head = 8'hFF;
        result = 32'hFFFF_FFFF;
        return;
      end
    end
    frame = ring_frames.pop_front();
    head = frame[7:0];
    result = frame[47:16];
    if (head[4:3] !== spare) fail($sformatf("ring head byte bits 4:3 came back as %b, sent %b", head[4:3], spare));
    if (frame[15:8] !== address) fail($sformatf("ring frame came back with address 0x%02h for 0x%02h", frame[15:8], address));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data, output bit error);
    logic [7:0] head;
    ring_frame(0, 0, address, 32'h0, head, data);
    if (head[6] !== 1'b1) fail($sformatf("ring read of 0x%02h came back without done", address));
    error = head[5];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output bit error);
    logic [7:0] head;
    logic [31:0] echo;
    ring_frame(1, 0, address, data, head, echo);
    if (head[6] !== 1'b1) fail($sformatf("ring write of 0x%02h came back without done", address));
    error = head[5];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    ring_read(address, data, error);
    if (error) fail($sformatf("register 0x%02h read with the error bit", address));
    if (data !== value) fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, value));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    bit error;
    ring_write(address, value, error);
    if (error) fail($sformatf("write of 0x%08h to register 0x%02h refused", value, address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit error;
    ring_read(address, value, error);
    if (error) fail($sformatf("register 0x%02h read with the error bit", address));
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge ctl_clk);
  endtask

  task automatic wait_for_init();
    longint start;
    start = cycle;
    while (!credits_open) begin
      @(posedge ctl_clk);
      if (cycle - start > 40000) begin
        fail("no credits 40000 cycles after reset");
        return;
      end
    end
    wait_cycles(CQ_DEPTH + 40);
    if (first_request_cycle >= 0) return;
    if (granted_ordinary != CQ_DEPTH - 1) fail($sformatf("%0d ordinary credits granted after init, expected %0d", granted_ordinary, CQ_DEPTH - 1));
    if (granted_kept != 1) fail($sformatf("%0d kept credits granted after init, expected 1", granted_kept));
    $display("channel initialized at cycle %0d with %0d + %0d credits", cycle, granted_ordinary, granted_kept);
  endtask

  function automatic void report_state();
    int shown;
    $display("  credits: %0d ordinary, %0d kept, %0d staging, %0d blocks; held returns %0d and %0d",
             ordinary_credits, kept_credits, staging_credits, block_credits, held_return[0].size(), held_return[1].size());
    shown = 0;
    foreach (expected_return[index]) begin
      if (shown < 4)
        $display("  return owed: port %0d tag %0d, burst 0x%06h, sent in cycle %0d", index >> 8, index & 255,
                 expected_return[index].key, expected_return[index].sent);
      shown++;
    end
    foreach (expected_wack[index]) begin
      if (shown < 8) $display("  wack owed: port %0d tag %0d", index >> 8, index & 255);
      shown++;
    end
    $display("  DRAM: %0d ACT, %0d READ, %0d WRITE, %0d REF, last command at DRAM clock %0d", u_ddr.commands(CMD_ACT),
             u_ddr.commands(CMD_READ), u_ddr.commands(CMD_WRITE), u_ddr.commands(CMD_REF),
             u_ddr.history_size() > 0 ? u_ddr.history_clock(u_ddr.history_size() - 1) : 0);
  endfunction

  function automatic bit traffic_done();
    return critical_queue.size() == 0 && ordinary_queue.size() == 0 && wdat_queue.size() == 0 &&
           expected_return.size() == 0 && expected_wack.size() == 0;
  endfunction

  task automatic wait_traffic(int limit);
    longint start;
    start = cycle;
    while (!traffic_done()) begin
      @(posedge ctl_clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d critical and %0d ordinary queued, %0d returns and %0d wacks owed",
                       limit, critical_queue.size(), ordinary_queue.size(), expected_return.size(), expected_wack.size()));
        report_state();
        return;
      end
    end
  endtask

  // Waits until every queued request has been sent
  task automatic wait_traffic_sent(int limit);
    longint start;
    start = cycle;
    while (critical_queue.size() > 0 || ordinary_queue.size() > 0 || wdat_queue.size() > 0) begin
      @(posedge ctl_clk);
      if (cycle - start > limit) begin
        fail($sformatf("requests not sent after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Every written burst must reach the DRAM once the writes drain
  task automatic wait_writes_in_dram(int limit);
    longint start;
    int mismatch;
    int first_key;
    start = cycle;
    forever begin
      mismatch = 0;
      foreach (reference[key]) begin
        if (!reference_uncertain.exists(key)) begin
          if (u_ddr.peek_burst(key >> 20, (key >> 7) & 8191, key & 127) !== reference[key]) begin
            if (mismatch == 0) first_key = key;
            mismatch++;
          end
        end
      end
      if (mismatch == 0) return;
      if (cycle - start > limit) begin
        fail($sformatf("%0d written bursts not in DRAM after %0d cycles, first 0x%06h: DRAM %h, expected %h", mismatch, limit,
                       first_key, u_ddr.peek_burst(first_key >> 20, (first_key >> 7) & 8191, first_key & 127), reference[first_key]));
        return;
      end
      wait_cycles(64);
    end
  endtask

  task automatic check_credits_restored();
    wait_cycles(32);
    if (ordinary_credits != CQ_DEPTH - 1) fail($sformatf("%0d ordinary credits back at rest, expected %0d", ordinary_credits, CQ_DEPTH - 1));
    if (kept_credits != 1) fail($sformatf("%0d kept credits back at rest, expected 1", kept_credits));
    if (staging_credits != WDAT_PLACES) fail($sformatf("%0d staging credits back at rest, expected %0d", staging_credits, WDAT_PLACES));
    if (block_credits != WBUF_BLOCKS) fail($sformatf("%0d block credits back at rest, expected %0d", block_credits, WBUF_BLOCKS));
  endtask

  task automatic finish_traffic(int limit);
    wait_traffic(limit);
    wait_writes_in_dram(limit);
    check_credits_restored();
  endtask

  // Counters against the model, at rest
  int reads_at_reset;
  int writes_at_reset;
  int refreshes_at_reset;

  // The counter is sampled while its frame is in the channel, so it is
  // held to the model's counts before and after the frame.
  task automatic check_counter(input logic [7:0] address, input int kind, input int base, input int slack, input string name);
    logic [31:0] value;
    int first;
    int last;
    first = u_ddr.commands(kind) - base;
    read_register(address, value);
    last = u_ddr.commands(kind) - base;
    if (!(int'(value) >= first - slack && int'(value) <= last))
      fail($sformatf("%s %0d, the DRAM saw %0d to %0d", name, value, first, last));
  endtask

  // REFRESHES may or may not count the two refreshes of the initialization
  task automatic check_counters();
    check_counter(REG_READ_BURSTS, CMD_READ, reads_at_reset, 0, "READ_BURSTS");
    check_counter(REG_WRITE_BURSTS, CMD_WRITE, writes_at_reset, 0, "WRITE_BURSTS");
    check_counter(REG_REFRESHES, CMD_REF, refreshes_at_reset, 2, "REFRESHES");
  endtask

  // Refresh gaps after the first regular refresh, in DRAM clocks
  function automatic longint worst_refresh_gap_since(longint from_clock);
    longint previous;
    longint worst;
    previous = -1;
    worst = 0;
    for (int i = 0; i < u_ddr.history_size(); i++) begin
      if (u_ddr.history_clock(i) >= from_clock && u_ddr.history_kind(i) == CMD_REF) begin
        if (previous >= 0 && u_ddr.history_clock(i) - previous > worst) worst = u_ddr.history_clock(i) - previous;
        previous = u_ddr.history_clock(i);
      end
    end
    return worst;
  endfunction

  // Resets
  task automatic ctl_reset_pulse();
    // Step off the rising edge, where the DDR2 model still samples the enables
    // of the cycle that just ended.
    @(negedge ctl_clk);
    u_ddr.controller_reset();
    ctl_rst_n = 0;
    clear_traffic();
    foreach (reference[key]) reference[key] = u_ddr.peek_burst(key >> 20, (key >> 7) & 8191, key & 127);
    reads_at_reset = u_ddr.commands(CMD_READ);
    writes_at_reset = u_ddr.commands(CMD_WRITE);
    refreshes_at_reset = u_ddr.commands(CMD_REF);
    wait_cycles(5);
    ctl_rst_n = 1;
  endtask

  // Write drain helper: n writes of 8 bursts over rows of one bank
  task automatic push_writes(int count, bit port, int bank, int first_row);
    for (int i = 0; i < count; i++) push(write_request(port, 0, bank, first_row + i / 16, (i % 16) * 8, 7, 0));
  endtask

  function automatic void push_measured_crit(bit port, int bank, int row, int col);
    request_t request;
    request = read_request(port, 1, bank, row, col, 0);
    request.measure = 1;
    push(request);
  endfunction

  task automatic crit_and_wait(bit port, int bank, int row, int col);
    longint start;
    push_measured_crit(port, bank, row, col);
    start = cycle;
    while (crit_open.size() > 0 || critical_queue.size() > 0 || crit_arrivals.size() > 0) begin
      @(posedge ctl_clk);
      if (cycle - start > 4000) begin
        fail("critical read not issued after 4000 cycles");
        return;
      end
    end
  endtask

  // Replays of the pick model's counterexamples (Protocol models, section
  // Counterexamples), with the real timers. Each waits for the command
  // before which its next request must arrive.

  task automatic wait_for_command(int kind, int bank, int row, longint from_clock, int limit, string what);
    longint start;
    start = cycle;
    while (u_ddr.find_access(kind, bank, row, -1, from_clock) < 0) begin
      @(posedge ctl_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no command of kind %0d to bank %0d row %0d after %0d cycles", what, kind, bank, row, limit));
        return;
      end
    end
  endtask

  task automatic wait_crit_done(int limit);
    longint start;
    start = cycle;
    while (crit_open.size() > 0 || critical_queue.size() > 0 || crit_arrivals.size() > 0) begin
      @(posedge ctl_clk);
      if (cycle - start > limit) begin
        fail("critical read not issued");
        return;
      end
    end
  endtask

  // P1: a younger critical read to another row of the bank must not cost
  // the older one its row
  task automatic replay_p1();
    longint from_clock;
    longint act_clock;
    longint read_clock;
    longint pre_clock;
    crit_phase = "P1";
    from_clock = 2 * cycle;
    push_measured_crit(0, 0, 200, 0);
    wait_for_command(CMD_ACT, 0, 200, from_clock, 500, "P1");
    push(read_request(1, 1, 0, 201, 0, 0));
    wait_crit_done(2000);
    wait_traffic(4000);
    act_clock = u_ddr.find_access(CMD_ACT, 0, 200, -1, from_clock);
    read_clock = u_ddr.find_access(CMD_READ, 0, 200, 0, from_clock);
    pre_clock = u_ddr.find_command(CMD_PRE, 0, -1, act_clock);
    if (read_clock < 0 || (pre_clock >= 0 && pre_clock < read_clock))
      fail($sformatf("P1: bank 0 precharged at DRAM clock %0d before the older critical READ at %0d", pre_clock, read_clock));
    else
      $display("P1: older critical READ %0d clocks after its ACT, PRE for the younger one after it", read_clock - act_clock);
  endtask

  // P2: a critical entry that may not issue in the present state must not
  // stop its bank
  task automatic replay_p2();
    longint from_clock;
    crit_phase = "P2";
    crit_and_wait(0, 1, 210, 8);
    from_clock = 2 * cycle;
    push(write_request(1, 0, 1, 210, 9, 0, 0));
    push(write_request(1, 0, 1, 211, 8, 0, 0));
    wait_for_command(CMD_WRITE, 1, 210, from_clock, 2000, "P2");
    push_measured_crit(0, 1, 210, 8);
    @(posedge ctl_clk);
    push(read_request(0, 1, 1, 211, 8, 0));
    wait_crit_done(2000);
    wait_traffic(4000);
    $display("P2: critical READ of the open row %0d cycles beyond DRAM timing (6 allowed), batch completed", last_latency);
  endtask

  // P4: a critical read that arrives while the batch owes its write burst
  // is measured from that burst
  task automatic replay_p4();
    longint from_clock;
    longint read_a;
    longint read_d;
    int writes_between;
    crit_phase = "P4";
    write_register(REG_DRAIN_LOW, 0);
    crit_and_wait(0, 2, 220, 8);
    from_clock = 2 * cycle;
    for (int i = 0; i < 2; i++) push(write_request(1, 0, 2, 221, 8 * i, 7, 0));
    wait_for_command(CMD_WRITE, 2, 221, from_clock, 2000, "P4");
    push_measured_crit(0, 2, 220, 16);
    wait_for_command(CMD_READ, 2, 220, from_clock, 2000, "P4");
    push_measured_crit(1, 3, 222, 8);
    wait_crit_done(2000);
    wait_traffic(4000);
    read_a = u_ddr.find_access(CMD_READ, 2, 220, 16, from_clock);
    read_d = u_ddr.find_access(CMD_READ, 3, 222, 8, from_clock);
    writes_between = u_ddr.count_commands(CMD_WRITE, read_a, read_d);
    $display("P4: %0d WRITE between the two critical READs, the second %0d cycles beyond DRAM timing%s", writes_between,
             last_latency, last_owed ? " from the owed burst" : "");
    if (writes_between > 1) fail($sformatf("P4: %0d write bursts between two critical reads, one is owed", writes_between));
    write_register(REG_DRAIN_LOW, 32);
  endtask

  // P3: read, write and critical read of one burst, one a cycle. Port 0
  // keeps its return credits and fills its return places first, so that
  // the read still waits when the critical read promotes the write.
  task automatic replay_p3();
    longint from_clock;
    longint read_first;
    longint write_clock;
    longint read_last;
    int reads_before;
    hold_returns[0] = 1;
    reads_before = u_ddr.commands(CMD_READ);
    push(read_request(0, 0, 4, 231, 0, 7));
    push(read_request(0, 0, 4, 231, 8, 2));
    from_clock = cycle;
    while (u_ddr.commands(CMD_READ) - reads_before < 11 && cycle - from_clock < 2000) @(posedge ctl_clk);
    wait_cycles(20);
    from_clock = 2 * cycle;
    push(read_request(0, 0, 4, 230, 0, 0));
    @(posedge ctl_clk);
    push(write_request(1, 0, 4, 230, 0, 0, 1));
    @(posedge ctl_clk);
    push(read_request(1, 1, 4, 230, 0, 0));
    wait_cycles(100);
    hold_returns[0] = 0;
    wait_traffic(4000);
    read_first = u_ddr.find_access(CMD_READ, 4, 230, 0, from_clock);
    write_clock = u_ddr.find_access(CMD_WRITE, 4, 230, 0, from_clock);
    read_last = u_ddr.find_access(CMD_READ, 4, 230, 0, read_first + 1);
    if (!(read_first >= 0 && write_clock > read_first && read_last > write_clock))
      fail($sformatf("P3: READ, WRITE and READ of one burst at DRAM clocks %0d, %0d and %0d", read_first, write_clock, read_last));
    else
      $display("P3: read, write and critical read of one burst issued in order");
  endtask

  // P6: writes that reach the age limit one after another must not keep
  // an older read from its row
  task automatic replay_p6();
    longint start;
    longint read_clock;
    int age_limit;
    age_limit = 32;
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    start = -1;

    // Page hits of bank 7 keep reads ready, so that the writes drain only
    // as they reach the age limit, one every 8 cycles.
    for (int i = 0; i < 1200; i++) begin
      if (i % 8 == 0 && ordinary_queue.size() < 4) push(write_request(1, 0, 6, 251, i % 128, 0, 0));
      if (i % 4 == 2 && ordinary_queue.size() < 4) push(read_request(i % 2, 0, 7, 252, (i / 4) % 128, 0));
      if (i == 150) begin
        push(read_request(0, 0, 6, 250, 0, 0));
        start = cycle;
      end
      @(posedge ctl_clk);
    end
    read_clock = u_ddr.find_access(CMD_READ, 6, 250, 0, 2 * start);
    wait_traffic(10000);
    if (read_clock < 0 || read_clock / 2 - start > age_limit + 64)
      fail($sformatf("P6: read of an old row issued %0d cycles after arrival under aging writes, age limit %0d",
                     read_clock < 0 ? -1 : read_clock / 2 - start, age_limit));
    else
      $display("P6: read issued %0d cycles after arrival under aging writes", read_clock / 2 - start);
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // P7: page hits of younger reads must not keep an older row miss waiting
  task automatic replay_p7();
    longint start;
    longint read_clock;
    int age_limit;
    age_limit = 32;
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    for (int i = 0; i < 4; i++) push(read_request(i % 2, 0, 7, 261, 0, 0));
    wait_for_command(CMD_READ, 7, 261, 2 * cycle, 2000, "P7");
    push(read_request(0, 0, 7, 260, 0, 0));
    start = cycle;
    for (int i = 0; cycle - start < 2000; i++) begin
      if (ordinary_queue.size() < 2) push(read_request(i % 2, 0, 7, 261, 0, 0));
      @(posedge ctl_clk);
    end
    read_clock = u_ddr.find_access(CMD_READ, 7, 260, 0, 2 * start);
    wait_traffic(10000);
    if (read_clock < 0 || read_clock / 2 - start > age_limit + 32)
      fail($sformatf("P7: row miss issued %0d cycles after arrival under page hits, age limit %0d",
                     read_clock < 0 ? -1 : read_clock / 2 - start, age_limit));
    else
      $display("P7: row miss issued %0d cycles after arrival under page hits", read_clock / 2 - start);
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // P7 by entry: a row miss must stop the page hits of its bank once it is
  // the first candidate, wherever it and the others sit in the queue. The
  // read X of bank 7 row 262 takes entry p behind p page hits of 8 bursts to
  // row 263. A read Y of port 1 takes entry q and stays a candidate all
  // through, because port 1 holds every return place. Younger page hits of
  // port 0 keep row 263 busy in the other entries. T_RTP is raised so that
  // READ to PRE (6 cycles) outlasts the gaps that port 0's return places
  // leave in the hits. X must be read within 2 cycles for each burst ahead
  // of it and 32 cycles for READ to PRE, tRP, tRCD and the path from the
  // port. A trial with a refresh in that window is run again.
  task automatic p7_entry_trial(int p, int q, output bit refreshed);
    longint start;
    longint read_clock;
    longint from_clock;
    int reads_before;
    int bound;
    int column;
    int miss_index;

    // Port 1 fills the channel's return places and the top's
    while (held_return[1].size() > 0) @(posedge ctl_clk);
    hold_returns[1] = 1;
    reads_before = u_ddr.commands(CMD_READ);
    push(read_request(1, 0, 5, 70, 0, 7));
    push(read_request(1, 0, 5, 70, 8, 2));
    start = cycle;
    while (u_ddr.commands(CMD_READ) - reads_before < 11 && cycle - start < 200) @(posedge ctl_clk);
    if (u_ddr.commands(CMD_READ) - reads_before != 11)
      fail($sformatf("P7 entries: %0d READs of port 1 with 11 return places, expected 11", u_ddr.commands(CMD_READ) - reads_before));
    wait_cycles(20);

    // Entries 0 to p - 1, then X, then the rest, with Y in entry q
    column = 0;
    miss_index = requests_sent + p;
    for (int i = 0; i < p; i++) push(read_request(0, 0, 7, 263, 8 * i, 7));
    push(read_request(0, 0, 7, 262, 8 * q, 0));
    for (int i = p + 1; i < CQ_DEPTH - 1; i++) begin
      if (i == q) push(read_request(1, 0, 5, 71, 8 * p, 0));
      else push(read_request(0, 0, 7, 263, 64 + 8 * (i - p - 1), 7));
    end

    // Entries freed ahead of X take the next requests in their order
    for (int i = 0; i < q; i++) begin
      push(read_request(0, 0, 7, 263, 120 + column % 8, 0));
      column++;
    end
    if (q < p) push(read_request(1, 0, 5, 71, 8 * p, 0));
    while (!arrival_of.exists(miss_index)) @(posedge ctl_clk);
    start = arrival_of[miss_index];
    from_clock = 2 * start;
    bound = 16 * p + 32;
    while (u_ddr.find_access(CMD_READ, 7, 262, 8 * q, from_clock) < 0 && cycle - start < bound + 300) begin
      if (ordinary_queue.size() < 2) begin
        push(read_request(0, 0, 7, 263, 120 + column % 8, 0));
        column++;
      end
      @(posedge ctl_clk);
    end
    ordinary_queue.delete();
    hold_returns[1] = 0;
    await_access(CMD_READ, 7, 262, 8 * q, from_clock);
    read_clock = u_ddr.find_access(CMD_READ, 7, 262, 8 * q, from_clock);
    wait_traffic(10000);
    refreshed = u_ddr.count_commands(CMD_REF, from_clock, read_clock < 0 ? 2 * cycle : read_clock) > 0;
    if (refreshed) return;
    if (read_clock < 0 || read_clock / 2 - start > bound)
      fail($sformatf("P7 entries: row miss in entry %0d, port 1 read waiting in entry %0d, read %0d cycles after arrival, bound %0d",
                     p, q, read_clock < 0 ? -1 : read_clock / 2 - start, bound));
    else
      $display("P7 entries: row miss in entry %0d, port 1 read waiting in entry %0d, read %0d cycles after arrival, bound %0d",
               p, q, read_clock / 2 - start, bound);
  endtask

  task automatic p7_entry_phase();
    int trials;
    bit refreshed;
    trials = 0;
    set_timing(REG_T_RTP, 10);
    push(read_request(0, 0, 7, 263, 0, 0));
    wait_traffic(4000);
    for (int p = 1; p < CQ_DEPTH - 1; p++) begin
      for (int q = 0; q < CQ_DEPTH - 1; q++) begin
        if (q == p) continue;
        refreshed = 1;
        for (int attempt = 0; attempt < 2 && refreshed; attempt++) p7_entry_trial(p, q, refreshed);
        if (refreshed) fail($sformatf("P7 entries: refresh in both trials of entries %0d and %0d", p, q));
        trials++;
      end
    end
    set_timing(REG_T_RTP, 3);
    $display("P7 entries: %0d placements of the row miss and the waiting read", trials);
  endtask

  // P5: one write against critical reads of another row of its bank at the
  // read rate; the write issues once it reaches the age limit
  task automatic replay_p5();
    longint start;
    longint write_clock;
    int age_limit;
    age_limit = 64;
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    push(write_request(0, 0, 5, 240, 0, 0, 0));
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = cycle;
    for (int i = 0; cycle - start < 400; i++) begin
      if (critical_queue.size() < 3) push(read_request(i % 2, 1, 5, 241, 8 * (i % 16), 0));
      @(posedge ctl_clk);
    end
    write_clock = u_ddr.find_access(CMD_WRITE, 5, 240, 0, 2 * start);
    wait_traffic(10000);
    if (write_clock < 0 || write_clock / 2 - start > age_limit + 64)
      fail($sformatf("P5: write issued %0d cycles after arrival under critical reads, age limit %0d",
                     write_clock < 0 ? -1 : write_clock / 2 - start, age_limit));
    else
      $display("P5: write issued %0d cycles after arrival under critical reads", write_clock / 2 - start);
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // P8: an old write against promoted writes and suspensions
  task automatic replay_p8();
    longint start;
    longint write_clock;
    int age_limit;
    age_limit = 64;
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    push(write_request(0, 0, 0, 270, 0, 0, 0));
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = cycle;
    for (int i = 0; cycle - start < 2000; i++) begin
      if (critical_queue.size() < 2) begin
        if (i % 2) begin
          push(write_request(1, 0, 1, 272, 8 + i % 8, 0, 0));
          push(read_request(1, 1, 1, 272, 8 + i % 8, 0));
        end else begin
          push(read_request(0, 1, 0, 271, 8 * (i % 16), 0));
        end
      end
      @(posedge ctl_clk);
    end
    write_clock = u_ddr.find_access(CMD_WRITE, 0, 270, 0, 2 * start);
    wait_traffic(10000);
    if (write_clock < 0 || write_clock / 2 - start > age_limit + 200)
      fail($sformatf("P8: old write issued %0d cycles after arrival, age limit %0d", write_clock < 0 ? -1 : write_clock / 2 - start,
                     age_limit));
    else
      $display("P8: old write issued %0d cycles after arrival", write_clock / 2 - start);
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // P9: critical reads of a burst that a write holds, which a read of its
  // other burst holds in turn
  task automatic replay_p9();
    longint start;
    longint write_clock;
    push(read_request(1, 0, 3, 280, 1, 0));
    @(posedge ctl_clk);
    push(write_request(1, 0, 3, 280, 0, 1, 0));
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = cycle;
    for (int i = 0; cycle - start < 2000; i++) begin
      if (critical_queue.size() < 3) push(read_request(0, 1, 3, 280, 0, 0));
      @(posedge ctl_clk);
    end
    write_clock = u_ddr.find_access(CMD_WRITE, 3, 280, 1, 2 * start);
    wait_traffic(10000);
    if (write_clock < 0 || write_clock / 2 - start > 1024 + 64)
      fail($sformatf("P9: write held by a read issued %0d cycles after arrival under critical reads",
                     write_clock < 0 ? -1 : write_clock / 2 - start));
    else
      $display("P9: read and write finished, the write's second burst %0d cycles after arrival", write_clock / 2 - start);
  endtask

  // Starvation cases of the pick rules (Protocol models, section
  // Counterexamples, R1 to R4). A case that misses its bound is listed at
  // once and failed at the end of the run, so that a run measures each of
  // its cases even when an earlier one misses.
  string starve_misses [$];

  function automatic void starve_miss(string text);
    starve_misses.push_back(text);
    $display("%s: MISS", text);
  endfunction

  // Wait checks tighter than the specification's Wait bounds: the entries
  // queued when the wait starts, each burst in B and each refresh in F as
  // worked out below from the channel's timing registers, read over the
  // ring, and no reads that refill a drain. A DRAM interval of n clocks takes
  // ceil(n / 2) cycles.
  int wait_row_change;
  int wait_burst_term;
  int wait_refresh_term;

  function automatic int clocks_to_cycles(int clocks);
    return (clocks + 1) / 2;
  endfunction

  task automatic read_wait_terms();
    logic [7:0] address [7] = '{REG_CL, REG_WR, REG_T_RCD, REG_T_RP, REG_T_WTR, REG_T_RRD, REG_T_RFC};
    logic [31:0] value [7];
    int cl, wr, t_rcd, t_rp, t_wtr, t_rrd, t_rfc;
    int write_to_pre;
    for (int i = 0; i < 7; i++) read_register(address[i], value[i]);
    cl = int'(value[0]);
    wr = int'(value[1]);
    t_rcd = int'(value[2]);
    t_rp = int'(value[3]);
    t_wtr = int'(value[4]);
    t_rrd = int'(value[5]);
    t_rfc = int'(value[6]);

    // WRITE to PRE is WL + BL/2 + WR, WRITE to READ WL + BL/2 + tWTR, and
    // tRPA is tRP + 1
    write_to_pre = clocks_to_cycles(cl - 1 + 4 + wr);
    wait_row_change = write_to_pre + clocks_to_cycles(t_rp) + clocks_to_cycles(t_rcd);
    wait_burst_term = 2 + wait_row_change + 2 + wait_row_change + clocks_to_cycles(cl - 1 + 4 + t_wtr) + 2 + clocks_to_cycles(t_rrd);
    wait_refresh_term = write_to_pre + clocks_to_cycles(t_rp + 1) + clocks_to_cycles(t_rfc);
  endtask

  // Any read or write: L + A + 8 N B + 3 F, and 8 B more for every critical
  // read that arrives while an ordinary read waits, with A = 8 to become urgent
  function automatic int read_wait_bound(int age_limit, int critical_reads);
    return age_limit + 8 + 8 * CQ_DEPTH * wait_burst_term + 3 * wait_refresh_term + critical_reads * 8 * wait_burst_term;
  endfunction

  // The oldest write: L + A + (N - 1) reads of 8 bursts and a row change,
  // 8 B and 2 F, under any number of critical reads
  function automatic int oldest_write_bound(int age_limit);
    return age_limit + 8 + (CQ_DEPTH - 1) * (8 * 2 + wait_row_change) + 8 * wait_burst_term + 2 * wait_refresh_term;
  endfunction

  // The awaited command once the pressure has stopped
  task automatic await_access(int kind, int bank, int row, int col, longint from_clock);
    longint start;
    start = cycle;
    while (u_ddr.find_access(kind, bank, row, col, from_clock) < 0 && cycle - start < 4000) @(posedge ctl_clk);
  endtask

  // Wait of the command at command_clock from cycle start, under pressure
  // that lasted up to cycle pressure_end. A command that never came counts
  // as waiting until now.
  function automatic longint judge_wait(string name, string what, longint command_clock, longint start, longint pressure_end,
                                        int bound);
    longint waited;
    waited = (command_clock < 0) ? cycle - start : command_clock / 2 - start;
    if (command_clock < 0)
      starve_miss($sformatf("%s: %s never issued, bound %0d cycles", name, what, bound));
    else if (command_clock / 2 >= pressure_end)
      starve_miss($sformatf("%s: %s not issued in %0d cycles of pressure, bound %0d cycles; issued %0d cycles after arrival, once the pressure stopped",
                            name, what, pressure_end - start, bound, waited));
    else if (waited > bound)
      starve_miss($sformatf("%s: %s issued %0d cycles after arrival, bound %0d cycles", name, what, waited, bound));
    else
      $display("%s: %s issued %0d cycles after arrival, bound %0d cycles", name, what, waited, bound);
    return waited;
  endfunction

  // Read behind a write to its burst. The earliest READ is taken from the
  // commands up to the write's own WRITE, and again from those up to the
  // first WRITE after it, which may be the burst owed after a suspension.
  bit dependent_armed;
  int dependent_bank;
  int dependent_row;
  int dependent_col;
  longint dependent_from;
  longint dependent_write;
  longint dependent_earliest;
  longint owed_write;
  longint owed_earliest;

  always @(negedge ctl_clk) begin
    longint write_clock;
    if (dependent_armed && dependent_write < 0) begin
      write_clock = u_ddr.find_access(CMD_WRITE, dependent_bank, dependent_row, dependent_col, dependent_from);
      if (write_clock >= 0) begin
        if (u_ddr.current_cycle() != write_clock / 2 + 1)
          fail($sformatf("bench error: WRITE of cycle %0d seen in cycle %0d", write_clock / 2, u_ddr.current_cycle()));
        dependent_write = write_clock / 2;
        dependent_earliest = u_ddr.earliest_read_clock(dependent_bank, dependent_row, 2 * u_ddr.current_cycle()) / 2;
      end
    end else if (dependent_armed && owed_write < 0) begin
      // Nested, because Verilator evaluates the search even when the case is not armed
      if (u_ddr.find_access(CMD_READ, dependent_bank, dependent_row, dependent_col, 2 * dependent_write) < 0) begin
        write_clock = u_ddr.find_command(CMD_WRITE, -1, -1, 2 * (dependent_write + 1));
        if (write_clock >= 0) begin
          if (u_ddr.current_cycle() != write_clock / 2 + 1)
            fail($sformatf("bench error: WRITE of cycle %0d seen in cycle %0d", write_clock / 2, u_ddr.current_cycle()));
          owed_write = write_clock / 2;
          owed_earliest = u_ddr.earliest_read_clock(dependent_bank, dependent_row, 2 * u_ddr.current_cycle()) / 2;
        end
      end
    end
  end

  // R1, which is P6 with the pressure held: single writes to another row of
  // the read's bank, kept at the crowding trigger, start a drain again
  // within a few cycles of each end
  task automatic starve_r1();
    int age_limit;
    int bound;
    int crowd;
    int writes_base;
    int writes_sent;
    longint start;
    longint pressure_end;
    age_limit = 16;
    crowd = CQ_DEPTH * 3 / 4;
    bound = read_wait_bound(age_limit, 0);

    // The writes go on past the bound, so that a read still waiting then
    // has missed it
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    writes_base = u_ddr.commands(CMD_WRITE);
    writes_sent = 0;
    start = -1;
    for (int i = 0; start < 0 || (cycle - start < bound + 100 && u_ddr.find_access(CMD_READ, 0, 300, 0, 2 * start) < 0); i++) begin
      if (i == 100) push(read_request(0, 0, 0, 300, 0, 0));
      if (i > 100 && start < 0 && ordinary_queue.size() == 0) start = cycle;
      if (ordinary_queue.size() == 0 && writes_sent - (u_ddr.commands(CMD_WRITE) - writes_base) < crowd) begin
        push(write_request(1, 0, 0, 301, writes_sent % 128, 0, 0));
        writes_sent++;
      end
      @(posedge ctl_clk);
    end
    pressure_end = cycle;
    await_access(CMD_READ, 0, 300, 0, 2 * start);
    wait_traffic(10000);
    $display("R1: %0d writes of the other row sent, the read after the first 100 cycles of them", writes_sent);
    $display("FIGURE r1_read_wait_cycles %0d",
             judge_wait("R1", "read of an old row", u_ddr.find_access(CMD_READ, 0, 300, 0, 2 * start), start, pressure_end, bound));
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // R11: an aged read of bank 0 row 200 that needs a row change, while
  // single writes alternate between bank 0 row 100 and bank 1 row 300 and a
  // read of each bank 1 write's burst arrives just ahead of it, so that the
  // read blocks the write and may issue in the drain. tRCD is stretched to
  // 20 clocks, so that the aged read's ACT and READ do not fit between the
  // owed WRITE and the next such READ. Only the aged read's own READ may end
  // a suspension that it waits in.
  task automatic starve_r11();
    int age_limit;
    int bound;
    int step;
    int round;
    longint start;
    longint pressure_end;
    age_limit = 16;
    set_timing(REG_T_RCD, 20);
    read_wait_terms();
    bound = read_wait_bound(age_limit, 0);
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    write_register(REG_DRAIN_HIGH, 0);
    write_register(REG_DRAIN_LOW, 0);

    // The stream runs until the read is on the DFI or the bound and 100
    // cycles more have passed
    push(write_request(0, 0, 0, 100, 0, 0, 0));
    push(read_request(0, 0, 0, 200, 0, 0));
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = last_arrival;
    step = 0;
    round = 0;
    while (cycle - start < bound + 100 && u_ddr.find_access(CMD_READ, 0, 200, 0, 2 * start) < 0) begin
      if (ordinary_queue.size() == 0 && block_credits > 0) begin
        case (step)
          0: push(write_request(1, 0, 0, 100, 1 + round % 120, 0, 0));
          1: push(read_request(0, 0, 1, 300, round % 128, 0));
          default: push(write_request(1, 0, 1, 300, round % 128, 0, 0));
        endcase
        step = (step + 1) % 3;
        if (step == 0) round++;
      end
      @(posedge ctl_clk);
    end
    pressure_end = cycle;
    await_access(CMD_READ, 0, 200, 0, 2 * start);
    wait_traffic(10000);
    begin
      longint read_clock;
      int shown;
      read_clock = u_ddr.find_access(CMD_READ, 0, 200, 0, 2 * start);
      shown = 0;
      $display("R11: commands from the aged read's arrival in cycle %0d:", start);
      for (int h = 0; h < u_ddr.history_size() && shown < 120; h++) begin
        if (u_ddr.history_clock(h) >= 2 * start && (read_clock < 0 || u_ddr.history_clock(h) <= read_clock)) begin
          $display("    cycle %0d: kind %0d bank %0d row %0d column %0d", u_ddr.history_clock(h) / 2, u_ddr.history_kind(h),
                   u_ddr.history_bank(h), u_ddr.history_row(h), u_ddr.history_column(h));
          shown++;
        end
      end
    end
    $display("R11: %0d rounds of a write of each bank and a read that blocks the bank 1 write, with tRCD at 20 clocks", round);
    void'(judge_wait("R11", "aged read of another row under reads that block writes",
                     u_ddr.find_access(CMD_READ, 0, 200, 0, 2 * start), start, pressure_end, bound));
    write_register(REG_DRAIN_LOW, 32);
    write_register(REG_DRAIN_HIGH, 96);
    write_register(REG_WRITE_AGE_LIMIT, 1024);
    set_timing(REG_T_RCD, 5);
    read_wait_terms();
  endtask

  // R2: a critical read right behind a write to its burst, while single
  // writes to the same row keep five entries and, once the read's write
  // has come in, six
  function automatic void arm_dependent(int bank, int row, int col);
    dependent_bank = bank;
    dependent_row = row;
    dependent_col = col;
    dependent_from = 2 * cycle;
    dependent_write = -1;
    owed_write = -1;
    dependent_armed = 1;
  endfunction

  // Latency of the critical read behind its write, from that WRITE and, if
  // another WRITE came in between, from that one as the burst owed
  function automatic void judge_dependent(string name, longint start, longint pressure_end, inout int worst,
                                          inout int strict_worst);
    longint read_clock;
    int latency;
    int strict_latency;
    string note;
    read_clock = u_ddr.find_access(CMD_READ, dependent_bank, dependent_row, dependent_col, dependent_from);
    if (read_clock < 0 || dependent_write < 0) begin
      starve_miss($sformatf("%s: write or critical read of burst %0d never issued", name, dependent_col));
      return;
    end
    strict_latency = int'(read_clock / 2 - (dependent_earliest > start ? dependent_earliest : start));
    latency = strict_latency;
    if (owed_write >= 0) latency = int'(read_clock / 2 - owed_earliest);
    note = owed_write >= 0 ? $sformatf(", %0d from the next WRITE (cycle %0d)", latency, owed_write) : ", no WRITE in between";
    if (read_clock / 2 >= pressure_end) note = {note, ", after the pressure stopped"};
    $display("%s: critical read of burst %0d arrived in cycle %0d, its WRITE in cycle %0d, READ in cycle %0d, %0d cycles beyond DRAM timing from that WRITE%s",
             name, dependent_col, start, dependent_write, read_clock / 2, strict_latency, note);
    if (latency > worst) worst = latency;
    if (strict_latency > strict_worst) strict_worst = strict_latency;
  endfunction

  task automatic starve_r2();
    int crowd;
    int writes_base;
    int writes_sent;
    int worst;
    int strict_worst;
    longint start;
    longint pressure_end;
    crowd = CQ_DEPTH * 3 / 4;
    writes_base = u_ddr.commands(CMD_WRITE);
    writes_sent = 0;
    worst = 0;
    strict_worst = 0;
    for (int k = 0; k < 4; k++) begin
      // five writes queued
      for (int i = 0; i < 40; i++) begin
        if (ordinary_queue.size() == 0 && writes_sent - (u_ddr.commands(CMD_WRITE) - writes_base) < crowd - 1) begin
          push(write_request(1, 0, 0, 310, 8 + writes_sent % 120, 0, 0));
          writes_sent++;
        end
        @(posedge ctl_clk);
      end

      // the write, then its critical read
      arm_dependent(0, 310, k);
      push(write_request(1, 0, 0, 310, k, 0, 0));
      writes_sent++;
      while (ordinary_queue.size() > 0) @(posedge ctl_clk);
      push(read_request(0, 1, 0, 310, k, 0));
      while (critical_queue.size() > 0) @(posedge ctl_clk);
      start = cycle;

      // a sixth write each time one retires
      while (cycle - start < 1000 && u_ddr.find_access(CMD_READ, 0, 310, k, dependent_from) < 0) begin
        if (ordinary_queue.size() == 0 && writes_sent - (u_ddr.commands(CMD_WRITE) - writes_base) < crowd) begin
          push(write_request(1, 0, 0, 310, 8 + writes_sent % 120, 0, 0));
          writes_sent++;
        end
        @(posedge ctl_clk);
      end
      pressure_end = cycle;
      wait_traffic(10000);
      dependent_armed = 0;
      judge_dependent("R2", start, pressure_end, worst, strict_worst);
    end
    $display("R2: worst %0d cycles beyond DRAM timing with one owed WRITE excused, %0d without", worst, strict_worst);
    if (worst > 6) starve_miss($sformatf("R2: critical read behind a write to its burst %0d cycles beyond DRAM timing, 6 allowed", worst));
  endtask

  // R2 with drains that end and start again. With both watermarks at 0, a
  // single write of the row drains as soon as its data is in, and the drain
  // ends with its WRITE. One arrives every 5 cycles, so the next drain
  // starts within WRITE to READ of the last WRITE while the critical read
  // behind its own write waits. The first of them comes 0 to 9 cycles
  // after the critical read, so that in some trial the drain of the read's
  // own write ends with that write. Bound and measure are those of R2.
  task automatic starve_r2_restart();
    int worst;
    int strict_worst;
    int writes;
    longint start;
    longint pressure_end;
    worst = 0;
    strict_worst = 0;
    writes = 0;
    write_register(REG_DRAIN_HIGH, 0);
    write_register(REG_DRAIN_LOW, 0);
    for (int k = 0; k < 10; k++) begin
      arm_dependent(0, 312, k);
      push(write_request(1, 0, 0, 312, k, 0, 0));
      while (ordinary_queue.size() > 0) @(posedge ctl_clk);
      push(read_request(0, 1, 0, 312, k, 0));
      while (critical_queue.size() > 0) @(posedge ctl_clk);
      start = last_arrival;
      while (cycle - start < 1000 && u_ddr.find_access(CMD_READ, 0, 312, k, dependent_from) < 0) begin
        if (cycle - start >= k && (cycle - start - k) % 5 == 0) begin
          push(write_request(1, 0, 0, 312, 16 + writes % 112, 0, 0));
          writes++;
        end
        @(posedge ctl_clk);
      end
      pressure_end = cycle;
      wait_traffic(10000);
      dependent_armed = 0;
      judge_dependent("R2 restarting drains", start, pressure_end, worst, strict_worst);
    end
    write_register(REG_DRAIN_HIGH, 96);
    write_register(REG_DRAIN_LOW, 32);
    $display("R2 restarting drains: %0d writes sent, worst %0d cycles beyond DRAM timing with one owed WRITE excused, %0d without",
             writes, worst, strict_worst);
    if (worst > 6)
      starve_miss($sformatf("R2 restarting drains: critical read behind a write to its burst %0d cycles beyond DRAM timing, 6 allowed", worst));
  endtask

  // R3, which is P8 with the row held: an old write against critical reads
  // of another row of its bank and single writes to that row, which pay the
  // burst owed after each suspension while their row is open
  task automatic starve_r3();
    int age_limit;
    int bound;
    int writes_base;
    int writes_sent;
    int old_bursts;
    longint start;
    longint pressure_end;
    age_limit = 16;
    bound = oldest_write_bound(age_limit);
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    push(write_request(0, 0, 0, 320, 0, 1, 0));
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = cycle;
    writes_base = u_ddr.commands(CMD_WRITE);
    writes_sent = 0;
    for (int i = 0; cycle - start < 2000 && u_ddr.find_access(CMD_WRITE, 0, 320, 1, 2 * start) < 0; i++) begin
      if (i % 8 == 0 && critical_queue.size() == 0) push(read_request(i % 2, 1, 0, 321, 64 + (i / 8) % 64, 0));

      // one write of row 321 in the channel at a time
      old_bursts = u_ddr.find_access(CMD_WRITE, 0, 320, 0, 2 * start) >= 0;
      if (ordinary_queue.size() == 0 && writes_sent - (u_ddr.commands(CMD_WRITE) - writes_base - old_bursts) < 1) begin
        push(write_request(1, 0, 0, 321, writes_sent % 64, 0, 0));
        writes_sent++;
      end
      @(posedge ctl_clk);
    end
    pressure_end = cycle;
    await_access(CMD_WRITE, 0, 320, 1, 2 * start);
    wait_traffic(10000);
    void'(judge_wait("R3", "old write", u_ddr.find_access(CMD_WRITE, 0, 320, 1, 2 * start), start, pressure_end, bound));
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // Commands of a kind to a bank from a DRAM clock on
  function automatic int bank_commands(int kind, int bank, longint from_clock);
    int count;
    count = 0;
    for (int h = u_ddr.history_size() - 1; h >= 0 && u_ddr.history_clock(h) >= from_clock; h--) begin
      if (u_ddr.history_kind(h) == kind && u_ddr.history_bank(h) == bank) count++;
    end
    return count;
  endfunction

  // R3 with the owed burst paid on another bank. The old write's bank stops
  // the page hits of its own bank while it waits to precharge, so writes of
  // row 321 cannot pay the burst owed after a suspension, but single writes
  // to the open row of bank 1 can. One of them waits in the channel at all
  // times, and so does one critical read of row 323, so that a suspension
  // starts again as soon as the owed burst is paid. More critical reads at
  // once would hold back every write page hit from the port register
  // (write_stop). Same bound as R3.
  task automatic starve_r3_other_bank();
    int age_limit;
    int bound;
    int writes_sent;
    int reads_sent_here;
    longint start;
    longint pressure_end;
    age_limit = 16;
    bound = oldest_write_bound(age_limit);
    reads_sent_here = 0;
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    push(read_request(1, 0, 1, 324, 127, 0));
    wait_traffic(4000);
    push(write_request(0, 0, 0, 322, 0, 1, 0));
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = last_arrival;
    writes_sent = 0;
    for (int i = 0; cycle - start < 2000 && u_ddr.find_access(CMD_WRITE, 0, 322, 1, 2 * start) < 0; i++) begin
      if (critical_queue.size() == 0 && reads_sent_here - bank_commands(CMD_READ, 0, 2 * start) < 1) begin
        push(read_request(i % 2, 1, 0, 323, i % 128, 0));
        reads_sent_here++;
      end
      if (ordinary_queue.size() == 0 && writes_sent - bank_commands(CMD_WRITE, 1, 2 * start) < 1) begin
        push(write_request(1, 0, 1, 324, writes_sent % 128, 0, 0));
        writes_sent++;
      end
      @(posedge ctl_clk);
    end
    pressure_end = cycle;
    await_access(CMD_WRITE, 0, 322, 1, 2 * start);
    wait_traffic(10000);
    $display("R3 other bank: %0d writes of bank 1 sent under the old write", writes_sent);
    void'(judge_wait("R3 other bank", "old write", u_ddr.find_access(CMD_WRITE, 0, 322, 1, 2 * start), start, pressure_end, bound));
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // R4: an old write against pairs of a write and a critical read of one
  // burst of another row of its bank. The read promotes its write, and the
  // next write waits for the read, so both are urgent in a drain.
  task automatic starve_r4();
    int age_limit;
    int bound;
    bit read_owed;
    int pairs;
    longint start;
    longint pressure_end;
    age_limit = 16;
    bound = oldest_write_bound(age_limit);
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    push(write_request(0, 0, 0, 330, 0, 1, 0));
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = cycle;
    read_owed = 0;
    pairs = 0;
    for (int i = 0; cycle - start < 2000 && u_ddr.find_access(CMD_WRITE, 0, 330, 1, 2 * start) < 0; i++) begin
      if (read_owed) begin
        if (ordinary_queue.size() == 0) begin
          push(read_request(0, 1, 0, 331, 0, 0));
          read_owed = 0;
          pairs++;
        end
      end else if (i % 15 == 0 && ordinary_queue.size() == 0 && critical_queue.size() == 0) begin
        push(write_request(1, 0, 0, 331, 0, 0, 0));
        read_owed = 1;
      end
      @(posedge ctl_clk);
    end
    pressure_end = cycle;
    await_access(CMD_WRITE, 0, 330, 1, 2 * start);
    wait_traffic(10000);
    $display("R4: %0d pairs sent under the old write", pairs);
    $display("FIGURE r4_write_wait_cycles %0d",
             judge_wait("R4", "old write", u_ddr.find_access(CMD_WRITE, 0, 330, 1, 2 * start), start, pressure_end, bound));
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // The only write in the channel against a stream of 8-burst page hits of
  // another bank from both ports, which keeps a read ready in every cycle.
  // No watermark is reached and a read is always live, so only the write's
  // age can start a drain for it. Each entry ages on its own logic, so the
  // write is placed in every entry in turn. From an idle channel, p reads
  // take entries 0 to p - 1 and the write takes entry p. For entry 0 a
  // single read in entry 0 retires first while an 8-burst read in entry 1
  // stays ready. Entry 7 needs the kept credit, so there the write is
  // critical and follows 7 reads. Same bound as R3.
  task automatic lone_write_trial(int entry, int bound, inout int column);
    int write_index;
    int first_column;
    longint start;
    longint pressure_end;
    request_t write;
    wait_traffic(10000);
    wait_cycles(20);
    if (entry == 0) begin
      first_column = column;
      push(read_request(0, 0, 2, 341, first_column, 0));
      push(read_request(1, 0, 2, 341, (column + 8) % 128, 7));
      column = (column + 16) % 128;
      start = cycle;
      while (u_ddr.find_access(CMD_READ, 2, 341, first_column, 2 * start) < 0 && cycle - start < 200) @(posedge ctl_clk);
    end
    for (int i = 0; i < entry; i++) begin
      push(read_request(i % 2, 0, 2, 341, column, 7));
      column = (column + 8) % 128;
    end
    write = write_request(0, entry == CQ_DEPTH - 1, 4, 340, entry, 0, 0);
    if (write.crit) while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    write_index = requests_sent + ordinary_queue.size();
    push(write);
    start = -1;
    for (int i = 0; start < 0 || (cycle - start < bound + 100 && u_ddr.find_access(CMD_WRITE, 4, 340, entry, 2 * start) < 0); i++) begin
      if (start < 0 && arrival_of.exists(write_index)) start = arrival_of[write_index];
      if (start >= 0 && ordinary_queue.size() < 2) begin
        push(read_request(i % 2, 0, 2, 341, column, 7));
        column = (column + 8) % 128;
      end
      @(posedge ctl_clk);
    end
    pressure_end = cycle;
    ordinary_queue.delete();
    await_access(CMD_WRITE, 4, 340, entry, 2 * start);
    void'(judge_wait($sformatf("Lone write in entry %0d", entry), "write under page hits of another bank",
                     u_ddr.find_access(CMD_WRITE, 4, 340, entry, 2 * start), start, pressure_end, bound));
  endtask

  task automatic lone_write_case();
    int age_limit;
    int bound;
    int column;
    age_limit = 16;
    bound = oldest_write_bound(age_limit);
    column = 0;
    write_register(REG_WRITE_AGE_LIMIT, age_limit);
    for (int entry = 0; entry < CQ_DEPTH; entry++) lone_write_trial(entry, bound, column);
    wait_traffic(10000);
    write_register(REG_WRITE_AGE_LIMIT, 1024);
  endtask

  // Worst latency of a phase's critical reads without a refresh, or -1
  function automatic int phase_worst(string phase);
    if (!crit_phase_samples.exists(phase)) return -1;
    if (crit_phase_samples[phase] == crit_phase_refresh[phase]) return -1;
    return crit_phase_worst[phase];
  endfunction

  function automatic void judge_phase_latency(string phase, string what);
    int worst;
    worst = phase_worst(phase);
    if (worst < 0) starve_miss($sformatf("%s: no critical read measured", phase));
    else if (worst > 6) starve_miss($sformatf("%s: %s %0d cycles beyond DRAM timing, 6 allowed", phase, what, worst));
    else $display("%s: %s at most %0d cycles beyond DRAM timing over %0d samples", phase, what, worst,
                  crit_phase_samples[phase] - crit_phase_refresh[phase]);
  endfunction

  // Row open in a bank just before a DRAM clock, or -1
  function automatic int open_row_before(int bank, longint before_clock);
    for (int h = u_ddr.history_size() - 1; h >= 0; h--) begin
      if (u_ddr.history_clock(h) < before_clock) begin
        if (u_ddr.history_kind(h) == CMD_ACT && u_ddr.history_bank(h) == bank) return u_ddr.history_row(h);
        if ((u_ddr.history_kind(h) == CMD_PRE && u_ddr.history_bank(h) == bank) || u_ddr.history_kind(h) == CMD_PREA) return -1;
      end
    end
    return -1;
  endfunction

  // R5 and R9: writes of bank 0 row 351 kept at the crowding trigger, as in
  // R1, an ordinary read of row 350, and 16 to 31 cycles later a critical
  // read of row 351, the open row. The old read is urgent by then. The
  // critical read must meet the latency bound (R5), and when row 351 is
  // open among the committed commands, no PRE of bank 0 may come between
  // them and its READ (R9).
  task automatic case_r5_r9();
    int crowd;
    int writes_base;
    int writes_sent;
    int closed;
    int not_open;
    longint start;
    longint arrival;
    longint read_clock;
    longint pre_clock;
    crowd = CQ_DEPTH * 3 / 4;
    closed = 0;
    not_open = 0;
    write_register(REG_WRITE_AGE_LIMIT, 16);
    crit_phase = "R5";
    for (int k = 0; k < 16; k++) begin
      writes_base = u_ddr.commands(CMD_WRITE);
      writes_sent = 0;
      arrival = -1;
      start = cycle;
      for (int i = 0; cycle - start < 2000; i++) begin
        if (i == 40) push(read_request(0, 0, 0, 350, k, 0));
        if (i == 56 + k) push_measured_crit(1, 0, 351, 64 + k);
        if (i > 56 + k && arrival < 0 && critical_queue.size() == 0) arrival = last_arrival;
        if (arrival >= 0 && crit_open.size() == 0 && crit_arrivals.size() == 0 &&
            u_ddr.find_access(CMD_READ, 0, 350, k, 2 * start) >= 0) break;
        if (ordinary_queue.size() == 0 && writes_sent - (u_ddr.commands(CMD_WRITE) - writes_base) < crowd) begin
          push(write_request(1, 0, 0, 351, writes_sent % 64, 0, 0));
          writes_sent++;
        end
        @(posedge ctl_clk);
      end
      wait_traffic(10000);
      read_clock = u_ddr.find_access(CMD_READ, 0, 351, 64 + k, 2 * arrival);
      pre_clock = u_ddr.find_command(CMD_PRE, 0, -1, 2 * (arrival + CRIT_COMMITTED_CYCLES + 1));
      if (open_row_before(0, 2 * (arrival + CRIT_COMMITTED_CYCLES + 1)) != 351) begin
        not_open++;
      end else if (read_clock >= 0 && pre_clock >= 0 && pre_clock < read_clock) begin
        closed++;
        $display("R9: bank 0 precharged at DRAM clock %0d between the critical read's arrival (cycle %0d) and its READ at DRAM clock %0d",
                 pre_clock, arrival, read_clock);
      end
    end
    write_register(REG_WRITE_AGE_LIMIT, 1024);
    judge_phase_latency("R5", "critical read of the open row behind an aged read");
    if (closed > 0)
      starve_miss($sformatf("R9: the critical read's open row closed before its READ in %0d of %0d samples", closed, 16 - not_open));
    else if (not_open > 8) starve_miss($sformatf("R9: row 351 open for only %0d of 16 critical reads", 16 - not_open));
    else $display("R9: no PRE of bank 0 ahead of the critical read in %0d samples with its row open", 16 - not_open);
  endtask

  // R8: an old write of bank 0 row 370 kept waiting by critical reads of row
  // 371, an ordinary read of bank 2 that ages out in the same drain, and a
  // critical read of bank 3 that arrives in the cycle after a WRITE. The
  // other critical reads stop before it is sent, so that none is ahead of
  // it, and it must meet the latency bound.
  task automatic case_r8();
    int crits_sent;
    int writes_seen;
    longint start;
    write_register(REG_WRITE_AGE_LIMIT, 16);
    crit_phase = "R8";
    for (int k = 0; k < 8; k++) begin
      push(write_request(0, 0, 0, 370, 16 * k, 1, 0));
      while (ordinary_queue.size() > 0) @(posedge ctl_clk);
      start = last_arrival;
      crits_sent = 0;
      for (int i = 0; i < 60 + k; i++) begin
        if (i == 10) push(read_request(1, 0, 2, 372, k, 0));
        if (critical_queue.size() == 0 && crits_sent - bank_commands(CMD_READ, 0, 2 * start) < 1) begin
          push(read_request(i % 2, 1, 0, 371, (8 * k + crits_sent) % 128, 0));
          crits_sent++;
        end
        @(posedge ctl_clk);
      end
      while (critical_queue.size() > 0 || crits_sent > bank_commands(CMD_READ, 0, 2 * start)) begin
        @(posedge ctl_clk);
        if (cycle - start > 2000) break;
      end
      writes_seen = u_ddr.commands(CMD_WRITE);
      while (u_ddr.commands(CMD_WRITE) == writes_seen && cycle - start < 2000) @(posedge ctl_clk);
      push_measured_crit(0, 3, 375, k);
      wait_crit_done(2000);
      wait_traffic(10000);
    end
    write_register(REG_WRITE_AGE_LIMIT, 1024);
    judge_phase_latency("R8", "critical read after a WRITE of an aged write's drain");
  endtask

  // R6: a critical read of the open row of bank 0, then two critical reads
  // of another row of bank 0 in the two cycles after it. The first READ
  // must meet the latency bound.
  task automatic case_r6();
    crit_phase = "R6";
    for (int k = 0; k < 4; k++) begin
      push(read_request(0, 0, 0, 360, 100 + k, 0));
      wait_traffic(4000);
      push_measured_crit(0, 0, 360, 8 + k);
      push(read_request(1, 1, 0, 361, k, 0));
      push(read_request(0, 1, 0, 361, 8 + k, 0));
      wait_crit_done(2000);
      wait_traffic(4000);
    end
    judge_phase_latency("R6", "older critical read against two younger ones to another row");
  endtask

  // R7: a critical read of row 373 of bank 3 behind page hits of row 372,
  // then critical reads of row 372 one after another for 200 cycles. The
  // read of row 373 must meet the latency bound.
  task automatic case_r7();
    int reads_before;
    longint start;
    crit_phase = "R7";
    for (int k = 0; k < 4; k++) begin
      reads_before = u_ddr.commands(CMD_READ);
      for (int i = 0; i < 8; i++) push(read_request(i % 2, 0, 3, 372, (8 * i) % 128, 7));
      while (u_ddr.commands(CMD_READ) - reads_before < 16) @(posedge ctl_clk);
      push_measured_crit(0, 3, 373, k);
      start = cycle;
      for (int i = 0; cycle - start < 200; i++) begin
        if (critical_queue.size() < 2) push(read_request(i % 2, 1, 3, 372, 64 + i % 64, 0));
        @(posedge ctl_clk);
      end
      wait_crit_done(2000);
      wait_traffic(10000);
    end
    judge_phase_latency("R7", "older critical read of another row under critical page hits");
  endtask

  // E-2: single writes of bank 0 row 355 kept at six in the channel, as in
  // R5, and an ordinary read of row 354 that ages out and suspends the
  // drain. A critical read of bank 3, which needs its row opened, is sent 0
  // to 9 cycles after the first PRE of bank 0 that follows the old read.
  // The old read's READ must not end the suspension while the critical read
  // is still in the port register, so at least one trial must have that
  // READ on the DFI 3 cycles after the critical read's arrival.
  task automatic case_e2();
    int crowd;
    int writes_base;
    int writes_sent;
    int in_window;
    longint start;
    longint from_clock;
    longint pre_clock;
    longint pre_seen;
    longint arrival;
    longint old_read_clock;
    bit crit_pushed;
    crowd = CQ_DEPTH * 3 / 4;
    in_window = 0;
    write_register(REG_WRITE_AGE_LIMIT, 16);
    crit_phase = "E-2";
    for (int k = 0; k < 10; k++) begin
      writes_base = u_ddr.commands(CMD_WRITE);
      writes_sent = 0;
      from_clock = -1;
      pre_clock = -1;
      pre_seen = -1;
      arrival = -1;
      crit_pushed = 0;
      start = cycle;
      for (int i = 0; cycle - start < 2000; i++) begin
        if (i == 40) begin
          push(read_request(0, 0, 0, 354, k, 0));
          from_clock = 2 * cycle;
        end
        if (from_clock >= 0 && pre_seen < 0) begin
          pre_clock = u_ddr.find_command(CMD_PRE, 0, -1, from_clock);
          if (pre_clock >= 0) pre_seen = cycle;
        end
        if (pre_seen >= 0 && !crit_pushed && cycle - pre_seen >= k) begin
          push_measured_crit(1, 3, 380 + k, 8 + k);
          crit_pushed = 1;
        end else if (crit_pushed && arrival < 0) begin
          if (crit_arrivals.size() > 0) arrival = crit_arrivals[0].arrival;
          else if (crit_open.size() > 0) arrival = crit_open[0].arrival;
        end
        if (arrival >= 0 && crit_open.size() == 0 && crit_arrivals.size() == 0 &&
            u_ddr.find_access(CMD_READ, 0, 354, k, from_clock) >= 0) break;
        if (ordinary_queue.size() == 0 && writes_sent - (u_ddr.commands(CMD_WRITE) - writes_base) < crowd) begin
          push(write_request(1, 0, 0, 355, writes_sent % 64, 0, 0));
          writes_sent++;
        end
        @(posedge ctl_clk);
      end
      wait_traffic(10000);
      old_read_clock = u_ddr.find_access(CMD_READ, 0, 354, k, from_clock);
      $display("E-2 trial %0d: first PRE of bank 0 after the old read in cycle %0d, critical read arrived in cycle %0d, old read's READ in cycle %0d",
               k, pre_clock / 2, arrival, old_read_clock / 2);
      if (arrival >= 0 && old_read_clock >= 0 && old_read_clock / 2 - arrival == 3) in_window++;
    end
    write_register(REG_WRITE_AGE_LIMIT, 1024);
    judge_phase_latency("E-2", "critical read at the READ of an aged read in a suspension");
    if (in_window == 0) starve_miss("E-2: no critical read in the port register when the old read's READ was picked");
  endtask

  // E-3: a critical read of the open row 362 of bank 0, then three critical
  // reads of that row in the three cycles after it, four times. The first
  // READ is measured.
  task automatic case_e3();
    crit_phase = "E-3";
    for (int k = 0; k < 4; k++) begin
      push(read_request(0, 0, 0, 362, 100 + k, 0));
      wait_traffic(4000);
      push_measured_crit(0, 0, 362, 8 + k);
      for (int i = 0; i < 3; i++) push(read_request((i + 1) % 2, 1, 0, 362, 16 + 4 * k + i, 0));
      wait_crit_done(2000);
      wait_traffic(4000);
    end
    judge_phase_latency("E-3", "older critical read against three younger ones of its bank");
  endtask


  // Owed burst cases. In each, another write wants an ACT of another row
  // in the measured read's bank right after the owed WRITE, and the read
  // is sent k cycles after the READ that ended the last suspension. A
  // trial with a refresh in its window runs again.
  int owed_waits;

  function automatic void owed_trial_done(string name, int k);
    string note;
    note = "";
    if (last_refreshed) note = ", refresh in between";
    else if (last_owed) note = ", after waiting for the owed WRITE";
    if (last_owed && !last_refreshed) owed_waits++;
    $display("%s, offset %0d: READ %0d cycles beyond DRAM timing%s", name, k, last_latency, note);
  endfunction

  // Case A. T_RTW at 12 clocks holds the owed WRITE of bank 0 back until
  // the ACT that the write of bank 1 row 929 wants after its PRE is ready
  // too, and the older WRITE goes first.
  task automatic owed_trial_a(int k, output bit refreshed);
    int writes_before;
    longint from_clock;
    push(write_request(1, 0, 0, 929, 100 + k, 0, 0));
    push(read_request(0, 0, 1, 0, 100 + k, 0));
    wait_traffic(4000);
    wait_writes_in_dram(2000);
    wait_cycles(20);
    writes_before = u_ddr.commands(CMD_WRITE);
    for (int i = 0; i < 6; i++) push(write_request(1, 0, 0, 929, 8 * k + i, 0, 0));
    while (u_ddr.commands(CMD_WRITE) - writes_before < 2) @(posedge ctl_clk);
    from_clock = 2 * cycle;
    push(read_request(0, 1, 1, 0, 60 + k, 0));
    push(write_request(1, 0, 1, 929, k, 0, 0));
    await_access(CMD_READ, 1, 0, 60 + k, from_clock);
    wait_cycles(k);
    push_measured_crit(0, 1, 0, 70 + k);
    wait_crit_done(2000);
    wait_traffic(4000);
    refreshed = last_refreshed;
    owed_trial_done("owed burst A", k);
  endtask

  // Case B, the aged write's own burst. A refresh has closed every bank
  // when the trial starts, so that bank 3 still needs its ACT.
  task automatic owed_trial_b(int k, output bit refreshed);
    int crits_sent;
    int refreshes;
    longint start;
    longint from_clock;
    longint first_write;
    refreshes = u_ddr.commands(CMD_REF);
    while (u_ddr.commands(CMD_REF) == refreshes) @(posedge ctl_clk);
    wait_cycles(24);
    from_clock = 2 * cycle;
    push(write_request(1, 0, 0, 940, 16 * k, 1, 0));
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = last_arrival;
    crits_sent = 0;
    first_write = -1;
    while (first_write < 0 && cycle - start < 2000) begin
      if (critical_queue.size() == 0 && crits_sent - bank_commands(CMD_READ, 0, 2 * start) < 1) begin
        push(read_request(crits_sent % 2, 1, 0, 941, (8 * k + crits_sent) % 128, 0));
        crits_sent++;
      end
      first_write = u_ddr.find_access(CMD_WRITE, 0, 940, 16 * k, from_clock);
      @(posedge ctl_clk);
    end
    if (first_write < 0) fail("owed burst B: the old write's first burst never reached the DRAM");
    push(write_request(1, 0, 3, 929, k, 0, 0));
    while ((critical_queue.size() > 0 || crits_sent > bank_commands(CMD_READ, 0, 2 * start)) && cycle - start < 4000)
      @(posedge ctl_clk);
    wait_cycles(k);
    push_measured_crit(0, 3, 0, 70 + k);
    wait_crit_done(2000);
    wait_traffic(4000);
    refreshed = last_refreshed;
    owed_trial_done("owed burst B", k);
  endtask

  task automatic case_owed_burst();
    bit refreshed;
    int waits_a;
    crit_phase = "owed burst A";
    owed_waits = 0;
    set_timing(REG_T_RTW, 12);
    write_register(REG_DRAIN_LOW, 0);
    for (int k = 0; k < 5; k++) begin
      owed_trial_a(k, refreshed);
      if (refreshed) owed_trial_a(k, refreshed);
    end
    write_register(REG_DRAIN_LOW, 32);
    set_timing(REG_T_RTW, 6);
    waits_a = owed_waits;

    crit_phase = "owed burst B";
    owed_waits = 0;
    write_register(REG_WRITE_AGE_LIMIT, 16);
    for (int k = 0; k < 7; k++) begin
      owed_trial_b(k, refreshed);
      if (refreshed) owed_trial_b(k, refreshed);
    end
    write_register(REG_WRITE_AGE_LIMIT, 1024);

    $display("owed burst: the measured read waited for the owed WRITE in %0d of 5 offsets of A and %0d of 7 of B", waits_a,
             owed_waits);
    judge_phase_latency("owed burst A", "critical read after the owed WRITE of a drain");
    judge_phase_latency("owed burst B", "critical read after the owed WRITE of an aged write");
    if (waits_a == 0) starve_miss("owed burst A: the measured read never waited for an owed WRITE");
    if (owed_waits == 0) starve_miss("owed burst B: the measured read never waited for an owed WRITE");
  endtask

  // Write-heavy random traffic, measured without the owed-burst excuse
  task automatic owed_random_phase();
    int banks [2];
    int rows [2];
    int crit_reads;
    int crit_target;
    int crit_column;
    int histogram [int];
    int worst;
    string text;
    longint start;
    crit_target = 1500;
    void'($value$plusargs("owed_reads=%d", crit_target));
    banks[0] = random_range(0, 7);
    banks[1] = (banks[0] + 1 + random_range(0, 6)) % 8;
    rows[0] = 600 + random_range(0, 50);
    rows[1] = rows[0] + 1;
    return_delay_min = 1;
    return_delay_max = 4;
    crit_phase = "owed random";
    owed_strict.delete();
    owed_strict_on = 1;
    crit_reads = 0;
    crit_column = 0;
    start = cycle;
    while (crit_reads < crit_target) begin
      if (cycle - start > 150000) begin
        fail($sformatf("owed random: only %0d of %0d critical reads sent", crit_reads, crit_target));
        break;
      end
      if (ordinary_queue.size() < 4) begin
        int bank;
        int row;
        int col;
        int len;
        bank = banks[random32() % 2];
        row = rows[random32() % 2];
        col = int'(random32() % 64);
        len = random_range(0, (7 - col % 8) < 3 ? 7 - col % 8 : 3);
        if (random32() % 100 < 75) push(write_request(random32() % 2, 0, bank, row, col, len, random32() % 4 == 0));
        else push(read_request(random32() % 2, 0, bank, row, col, len));
      end
      if (critical_queue.size() == 0 && crit_arrivals.size() == 0 && crit_open.size() == 0 && random32() % 8 == 0) begin
        push_measured_crit(random32() % 2, banks[random32() % 2], rows[random32() % 2], 64 + crit_column % 64);
        crit_column++;
        crit_reads++;
      end
      @(posedge ctl_clk);
    end
    wait_crit_done(4000);
    wait_traffic(20000);
    owed_strict_on = 0;

    worst = 0;
    foreach (owed_strict[i]) begin
      if (owed_strict[i] > worst) worst = owed_strict[i];
      if (histogram.exists(owed_strict[i])) histogram[owed_strict[i]]++;
      else histogram[owed_strict[i]] = 1;
    end
    text = "";
    foreach (histogram[latency]) text = {text, $sformatf(" %0d:%0d", latency, histogram[latency])};
    $display("owed random: %0d critical reads over %0d cycles, %0d of them arrived while a drain owed its write burst",
             crit_reads, cycle - start, owed_strict.size());
    $display("owed random: cycles beyond DRAM timing from the commands up to cycle a + 2, with the count of reads:%s", text);
    $display("owed random: at most %0d cycles beyond DRAM timing for these reads, %0d when measured from the owed WRITE", worst,
             owed_excused_worst);
    if (owed_strict.size() == 0) starve_miss("owed random: no critical read arrived while a drain owed its write burst");
  endtask

  // READs seen per burst
  function automatic void count_served_reads();
    for (; served_scan < u_ddr.history_size(); served_scan++) begin
      if (u_ddr.history_kind(served_scan) == CMD_READ) begin
        int key;
        key = burst_key(u_ddr.history_bank(served_scan), u_ddr.history_row(served_scan), u_ddr.history_column(served_scan));
        if (read_bursts_served.exists(key)) read_bursts_served[key]++;
        else read_bursts_served[key] = 1;
      end
    end
  endfunction

  function automatic int reads_served_of(int key);
    return read_bursts_served.exists(key) ? read_bursts_served[key] : 0;
  endfunction

  function automatic int reads_sent_of(int key);
    return read_bursts_sent.exists(key) ? read_bursts_sent[key] : 0;
  endfunction

  function automatic bit queued_read_overlaps(int bank, int row, int col, int len);
    foreach (ordinary_queue[i]) begin
      if (!ordinary_queue[i].write && ordinary_queue[i].bank == bank && ordinary_queue[i].row == row &&
          ordinary_queue[i].col <= col + len && col <= ordinary_queue[i].col + ordinary_queue[i].len) return 1;
    end
    return 0;
  endfunction

  // Mixed traffic of 1 to 8 bursts with a full queue. The DFI does not say
  // which read a READ belongs to, so a random critical read is sent only
  // while no other read of its bursts is outstanding, and no ordinary read
  // of them is sent until it is done. Its own READs are then the next ones
  // of those bursts, and a measured read can follow it at once.
  task automatic owed_mixed_phase();
    int banks [2];
    int rows [2];
    int measured;
    int measured_target;
    int measured_column;
    bit measured_due;
    bit crit_due;
    bit crit_busy;
    int crit_bank;
    int crit_row;
    int crit_col;
    int crit_len;
    int crit_target [8];
    int stray;
    int requests_before;
    int crit_reads;
    longint start;
    measured_target = 1000;
    void'($value$plusargs("owed_mixed_reads=%d", measured_target));
    banks[0] = random_range(0, 7);
    banks[1] = (banks[0] + 1 + random_range(0, 6)) % 8;
    rows[0] = 0;
    rows[1] = 929;
    return_delay_min = 1;
    return_delay_max = 4;
    crit_phase = "owed mixed";
    read_bursts_sent.delete();
    read_bursts_served.delete();
    served_scan = u_ddr.history_size();
    measured = 0;
    measured_column = 0;
    measured_due = 0;
    crit_due = 0;
    crit_busy = 0;
    crit_reads = 0;
    requests_before = requests_sent;
    start = cycle;
    while (measured < measured_target) begin
      bit crit_quiet;
      if (cycle - start > 300000) begin
        fail($sformatf("owed mixed: only %0d of %0d measured reads sent", measured, measured_target));
        break;
      end
      count_served_reads();

      // random critical read
      if (crit_busy && critical_queue.size() == 0) begin
        crit_busy = 0;
        for (int i = 0; i <= crit_len; i++) begin
          if (reads_served_of(burst_key(crit_bank, crit_row, crit_col + i)) < crit_target[i]) crit_busy = 1;
        end
      end
      crit_quiet = !crit_busy && critical_queue.size() == 0 && crit_arrivals.size() == 0 && crit_open.size() == 0;
      if (crit_due && crit_quiet) begin
        bit idle;
        crit_bank = banks[random32() % 2];
        crit_row = rows[random32() % 2];
        crit_len = random_range(0, 7);
        crit_col = 8 * random_range(0, 3) + random_range(0, 7 - crit_len);
        idle = !queued_read_overlaps(crit_bank, crit_row, crit_col, crit_len);
        for (int i = 0; i <= crit_len; i++) begin
          int key;
          key = burst_key(crit_bank, crit_row, crit_col + i);
          if (reads_sent_of(key) != reads_served_of(key)) idle = 0;
          crit_target[i] = reads_sent_of(key) + 1;
        end
        if (idle) begin
          push(read_request(random32() % 2, 1, crit_bank, crit_row, crit_col, crit_len));
          crit_busy = 1;
          crit_due = 0;
          crit_reads++;
          crit_quiet = 0;
          if (random32() % 6 == 0) measured_due = 1;
        end
      end

      // ordinary traffic
      if (ordinary_queue.size() < 4) begin
        int bank;
        int row;
        int col;
        int len;
        bank = banks[random32() % 2];
        row = rows[random32() % 2];
        len = random_range(0, 7);
        col = 8 * random_range(0, 3) + random_range(0, 7 - len);
        if (random32() % 100 < 60) begin
          push(write_request(random32() % 2, 0, bank, row, col, len, random32() % 4 == 0));
          if (random32() % 6 == 0) measured_due = 1;
        end else if (random32() % 10 == 0) begin
          crit_due = 1;
        end else if (!(crit_busy && bank == crit_bank && row == crit_row && col <= crit_col + crit_len && crit_col <= col + len)) begin
          push(read_request(random32() % 2, 0, bank, row, col, len));
          if (random32() % 6 == 0) measured_due = 1;
        end
      end

      // measured read, alone among the critical reads
      if (measured_due && crit_quiet) begin
        push_measured_crit(random32() % 2, banks[random32() % 2], rows[random32() % 2], 64 + measured_column % 64);
        measured_column++;
        measured++;
        measured_due = 0;
      end
      @(posedge ctl_clk);
    end
    wait_crit_done(4000);
    wait_traffic(20000);

    count_served_reads();
    stray = 0;
    foreach (read_bursts_sent[key]) begin
      if (reads_served_of(key) != read_bursts_sent[key]) stray++;
    end
    if (stray > 0 || read_bursts_served.size() != read_bursts_sent.size())
      fail($sformatf("bench error: owed mixed: READs of %0d bursts do not match the reads sent", stray));
    $display("owed mixed: %0d measured reads and %0d other critical reads among %0d requests over %0d cycles", measured, crit_reads,
             requests_sent - requests_before, cycle - start);
  endtask

  // Refill of the reads that hold the owed WRITE back. Each 8-burst read of
  // bank 2 row 700 is eligible in the drain once a younger write of its
  // block is queued. That write takes the block's last burst, because the
  // queue orders a write only against the bursts that a read has still to
  // issue. A READ every 2 cycles keeps every WRITE back, because READ to
  // WRITE needs 3, so the stream goes on behind the measured read R until
  // only writes are queued or the write buffer is full.
  //
  // A refresh would end the stream, because the oldest queued write takes
  // the first ACT after it. The stream is therefore stopped in time for the
  // owed WRITE and R to come before the next refresh.
  int refill_late_reads [$];

  task automatic owed_refill_trial(int k);
    int pending;
    int covered;
    int block;
    int stream_reads;
    int reads_before;
    int left;
    int refreshes;
    int served;
    int late;
    bit port;
    bit c1_sent;
    bit r_sent;
    bit stopped;
    longint start;
    longint from_clock;
    longint deadline;
    longint c1_arrival;
    longint c1_read;
    longint write_clock;
    longint committed_end;
    string note;

    // start after a refresh, with the rows of C1 and the stream open
    wait_traffic(4000);
    refreshes = u_ddr.commands(CMD_REF);
    while (u_ddr.commands(CMD_REF) == refreshes) @(posedge ctl_clk);
    deadline = cycle + T_REFI_CLOCKS / 2 - 60;
    push(read_request(1, 0, 1, 0, 120, 0));
    push(read_request(0, 0, 2, 700, 127, 0));
    wait_traffic(2000);

    // reads of block 0 in the ordinary entries but two, the write behind them,
    // and the last entry kept for C1
    from_clock = 2 * cycle;
    start = cycle;
    for (int i = 0; i < CQ_DEPTH - 3; i++) push(read_request(i % 2, 0, 2, 700, 0, 7));
    push(write_request(0, 0, 2, 700, 7, 0, 0));
    covered = CQ_DEPTH - 3;
    stream_reads = covered;
    pending = 0;
    block = 1;
    port = 0;
    c1_sent = 0;
    r_sent = 0;
    stopped = 0;
    c1_arrival = -1;
    c1_read = -1;
    reads_before = -1;
    while (!(r_sent && critical_queue.size() == 0 && crit_arrivals.size() == 0 && crit_open.size() == 0)) begin
      if (cycle - start > 6000) begin
        fail($sformatf("owed refill, offset %0d: R not on the DFI after 6000 cycles", k));
        break;
      end
      left = 8 * covered - bank_commands(CMD_READ, 2, from_clock);

      // C1 once the write is in the buffer and the drain runs. R is timed
      // from C1's arrival to come k cycles after C1's earliest READ, because
      // the bench sees that READ only in the next cycle. R takes the kept
      // credit, which no other request uses here.
      if (!c1_sent && ordinary_queue.size() == 0 && wdat_queue.size() == 0 && expected_wack.size() == 0) begin
        push(read_request(1, 1, 1, 0, 64 + k, 0));
        c1_sent = 1;
      end
      if (c1_sent && c1_arrival < 0 && critical_queue.size() == 0) c1_arrival = last_crit_arrival;
      if (c1_read < 0) c1_read = u_ddr.find_access(CMD_READ, 1, 0, 64 + k, from_clock);
      if (!r_sent && c1_arrival >= 0 && cycle + 1 >= c1_arrival + 4 + k) begin
        request_t request;
        request = read_request(0, 1, 3, 0, 64 + k, 0);
        request.measure = 1;
        request.kept_only = 1;
        push(request);
        r_sent = 1;
        reads_before = stream_reads;
      end

      // Stream, one request at a time. A group of reads is closed by its
      // write while the reads already eligible last long enough for it to
      // arrive, and a read is sent on the last credit only when another
      // one will come back in time for its write.
      if (ordinary_queue.size() == 0 && credits_open) begin
        int avail;
        avail = ordinary_credits - ((c1_sent && critical_queue.size() == 0) ? 0 : 1);
        if (pending > 0 && block_credits > 0 && avail >= 1 && (left <= 5 || (avail == 1 && left < 12)) &&
            cycle + 2 * (left + 8 * pending) + 40 <= deadline) begin
          push(write_request(port, 0, 2, 700, 8 * block + 7, 0, 0));
          covered += pending;
          pending = 0;
          block++;
        end else if (block < 16 && block_credits > 0 && (avail >= 2 || (avail == 1 && pending == 0 && left >= 12))) begin
          if (cycle + 2 * (left + 8 * (pending + 1)) + 40 <= deadline) begin
            push(read_request(port, 0, 2, 700, 8 * block, 7));
            port = !port;
            pending++;
            stream_reads++;
          end else begin
            stopped = 1;
          end
        end
      end
      @(posedge ctl_clk);
    end

    // READs from the end of R's committed cycles to the owed WRITE, and those
    // of them that belong to reads sent after R
    committed_end = 2 * (last_sample_arrival + CRIT_COMMITTED_CYCLES + 1);
    write_clock = u_ddr.find_command(CMD_WRITE, -1, -1, committed_end);
    served = u_ddr.count_commands(CMD_READ, committed_end, write_clock);
    late = served - (8 * reads_before - (bank_commands(CMD_READ, 2, from_clock) - bank_commands(CMD_READ, 2, committed_end)));
    note = "";
    if (last_refreshed) note = ", with a refresh";
    else if (stopped) note = ", stream stopped for the next refresh";
    $display("owed refill, offset %0d: C1 arrived in cycle %0d and its READ came in cycle %0d, R arrived %0d cycles after that READ",
             k, c1_arrival, c1_read / 2, last_sample_arrival - c1_read / 2);
    $display("owed refill, offset %0d: %0d READs after cycle a + 2 (%0d of reads sent after R) before the owed WRITE in cycle %0d, %0d stream reads in all, %0d writes and %0d reads without a write left queued; R %0d cycles beyond DRAM timing%s",
             k, served, late, write_clock / 2, stream_reads, block, pending, last_strict, note);
    refill_late_reads.push_back(late);
    wait_traffic(8000);
  endtask

  task automatic owed_refill_phase();
    int most;
    crit_phase = "owed refill";
    return_delay_min = 1;
    return_delay_max = 1;
    refill_late_reads.delete();
    write_register(REG_DRAIN_HIGH, 0);
    write_register(REG_DRAIN_LOW, 0);
    for (int k = 0; k < 3; k++) owed_refill_trial(k);
    write_register(REG_DRAIN_LOW, 32);
    write_register(REG_DRAIN_HIGH, 96);
    most = 0;
    foreach (refill_late_reads[i]) if (refill_late_reads[i] > most) most = refill_late_reads[i];
    if (most < 8) starve_miss($sformatf("owed refill: only %0d READs of reads sent after R went out ahead of the owed WRITE, 8 needed", most));
  endtask

  // Owed passed. A critical read R that needs a row change meets the burst
  // owed by an aged write's drain, and a stream of younger critical page
  // hits of another bank arrives behind it. The younger reads may READ
  // while R changes rows, but R is judged by the interface description's
  // rule, from the commands up to the owed WRITE that it met, and the old
  // write must keep sending bursts while the stream lasts.
  int passed_latency [$];
  int passed_younger [$];
  int passed_stream_reads [$];
  int passed_stream_writes [$];

  task automatic owed_passed_trial(int k, int stream_length);
    int writes_sent;
    int younger_sent;
    int younger;
    int bursts;
    int refreshes;
    bit c0_sent;
    bit r_sent;
    bit r_done;
    longint start;
    longint from_clock;
    longint c0_read;
    longint c0_seen;
    longint c_sent_at;
    longint r_read;
    longint r_arrival;
    longint first_younger;
    longint last_younger;
    int stream_reads;
    int stream_writes;
    int longest_gap;
    longint last_write;
    string note;

    // start after a refresh, with every bank closed
    wait_traffic(4000);
    refreshes = u_ddr.commands(CMD_REF);
    while (u_ddr.commands(CMD_REF) == refreshes) @(posedge ctl_clk);
    wait_cycles(24);
    from_clock = 2 * cycle;
    start = cycle;
    writes_sent = 0;
    younger_sent = 0;
    c0_sent = 0;
    r_sent = 0;
    r_done = 0;
    c0_read = -1;
    c_sent_at = -1;
    // The loop runs until R has its READ and every younger read has its own,
    // so that the stream also goes on after R.
    while (!r_done) begin
      if (cycle - start > 8000 + 40 * stream_length) begin
        fail($sformatf("owed passed, offset %0d: R or the younger reads not on the DFI after %0d cycles", k,
                       8000 + 40 * stream_length));
        break;
      end

      // about four 8-burst writes of bank 0 row 100 queued, until the stream ends
      if (ordinary_queue.size() == 0 && block_credits > 0 && younger_sent < stream_length &&
          writes_sent - bank_commands(CMD_WRITE, 0, from_clock) / 8 < 4) begin
        push(write_request(writes_sent % 2, 0, 0, 100, 8 * (writes_sent % 16), 7, 0));
        writes_sent++;
      end

      // C0 suspends the drain once the oldest write is past the age limit
      if (!c0_sent && cycle - start >= 40 && bank_commands(CMD_WRITE, 0, from_clock) >= 2) begin
        push(read_request(1, 1, 1, 300, 0, 0));
        c0_sent = 1;
      end
      if (c0_sent && c0_read < 0) begin
        c0_read = u_ddr.find_access(CMD_READ, 1, 300, 0, from_clock);
        c0_seen = cycle;
      end

      // R k cycles after the bench sees C0's READ
      if (!r_sent && c0_read >= 0 && cycle >= c0_seen + k) begin
        request_t request;
        request = read_request(0, 1, 0, 200, 8 * k, 0);
        request.measure = 1;
        push(request);
        r_sent = 1;
      end

      // Younger critical page hits of bank 1 row 300, one always waiting
      // behind the one in flight. The bench sees a READ a cycle late and the
      // port takes a cycle more, so a single outstanding read would leave the
      // queue without one for a few cycles after each READ.
      if (r_sent && younger_sent < stream_length && critical_queue.size() == 0 && cycle > c_sent_at + 1 &&
          younger_sent + 1 - bank_commands(CMD_READ, 1, c0_read) < 2) begin
        push(read_request(younger_sent % 2, 1, 1, 300, 8 + younger_sent % 120, 0));
        younger_sent++;
        c_sent_at = cycle;
      end

      @(posedge ctl_clk);
      r_done = r_sent && crit_arrivals.size() == 0 && crit_open.size() == 0 &&
               u_ddr.find_access(CMD_READ, 0, 200, 8 * k, from_clock) >= 0 && younger_sent == stream_length &&
               bank_commands(CMD_READ, 1, c0_read) >= stream_length + 1;
    end

    // younger READs and write bursts between R's arrival and its READ
    r_arrival = last_sample_arrival;
    r_read = u_ddr.find_access(CMD_READ, 0, 200, 8 * k, 2 * r_arrival);
    younger = 0;
    for (int h = u_ddr.history_size() - 1; h >= 0 && u_ddr.history_clock(h) >= 2 * r_arrival; h--) begin
      if (u_ddr.history_clock(h) < r_read && u_ddr.history_kind(h) == CMD_READ && u_ddr.history_bank(h) == 1 &&
          u_ddr.history_column(h) != 0)
        younger++;
    end
    bursts = u_ddr.count_commands(CMD_WRITE, 2 * r_arrival, r_read);
    note = last_refreshed ? ", with a refresh" : "";
    $display("owed passed, offset %0d: C0's READ in cycle %0d, R arrived in cycle %0d and its READ came in cycle %0d",
             k, c0_read / 2, r_arrival, r_read / 2);
    $display("owed passed, offset %0d: %0d of %0d younger critical reads READ ahead of R, %0d write bursts in between; R %0d cycles beyond DRAM timing from the owed WRITE, %0d from the commands up to cycle a + 2%s",
             k, younger, younger_sent, bursts, last_latency, last_strict, note);
    passed_latency.push_back(last_latency);
    passed_younger.push_back(younger);

    // WRITEs of the old writes from the first younger READ to the last
    first_younger = -1;
    last_younger = -1;
    stream_reads = 0;
    for (int h = 0; h < u_ddr.history_size(); h++) begin
      if (u_ddr.history_clock(h) > c0_read && u_ddr.history_kind(h) == CMD_READ && u_ddr.history_bank(h) == 1) begin
        if (first_younger < 0) first_younger = u_ddr.history_clock(h);
        last_younger = u_ddr.history_clock(h);
        stream_reads++;
      end
    end
    stream_writes = 0;
    longest_gap = 0;
    last_write = first_younger;
    for (int h = 0; h < u_ddr.history_size(); h++) begin
      if (u_ddr.history_clock(h) >= first_younger && u_ddr.history_clock(h) <= last_younger &&
          u_ddr.history_kind(h) == CMD_WRITE && u_ddr.history_bank(h) == 0) begin
        stream_writes++;
        if (int'((u_ddr.history_clock(h) - last_write) / 2) > longest_gap) longest_gap = int'((u_ddr.history_clock(h) - last_write) / 2);
        last_write = u_ddr.history_clock(h);
      end
    end
    if (int'((last_younger - last_write) / 2) > longest_gap) longest_gap = int'((last_younger - last_write) / 2);
    $display("owed passed, offset %0d: %0d younger READs from cycle %0d to %0d, with %0d WRITEs of the old writes, at most %0d cycles apart",
             k, stream_reads, first_younger / 2, last_younger / 2, stream_writes, longest_gap);
    passed_stream_reads.push_back(stream_reads);
    passed_stream_writes.push_back(stream_writes);
    wait_traffic(8000);
  endtask

  task automatic owed_passed_phase();
    int stream_length;
    int worst;
    int fewest;
    crit_phase = "owed passed";
    return_delay_min = 1;
    return_delay_max = 1;
    stream_length = 60;
    void'($value$plusargs("owed_passed_reads=%d", stream_length));
    passed_latency.delete();
    passed_younger.delete();
    passed_stream_reads.delete();
    passed_stream_writes.delete();
    write_register(REG_WRITE_AGE_LIMIT, 16);
    write_register(REG_DRAIN_HIGH, 0);
    write_register(REG_DRAIN_LOW, 0);
    for (int k = 0; k < 3; k++) owed_passed_trial(k, stream_length);
    write_register(REG_DRAIN_LOW, 32);
    write_register(REG_DRAIN_HIGH, 96);
    write_register(REG_WRITE_AGE_LIMIT, 1024);

    worst = -1;
    fewest = -1;
    foreach (passed_latency[i]) begin
      if (passed_latency[i] > worst) worst = passed_latency[i];
      if (fewest < 0 || passed_younger[i] < fewest) fewest = passed_younger[i];
    end
    $display("FIGURE crit_read_passed_cycles %0d", worst);
    judge_phase_latency("owed passed", "critical read passed by younger critical page hits, from the owed WRITE");
    if (fewest < 1) starve_miss("owed passed: no younger critical read went ahead of R in one trial");
    foreach (passed_stream_reads[i]) begin
      if (passed_stream_reads[i] < stream_length)
        starve_miss($sformatf("owed passed, offset %0d: %0d younger READs seen, %0d sent", i, passed_stream_reads[i], stream_length));
      else if (2 * passed_stream_writes[i] < passed_stream_reads[i])
        starve_miss($sformatf("owed passed, offset %0d: the old writes sent %0d bursts during %0d younger READs, at least half as many needed",
                              i, passed_stream_writes[i], passed_stream_reads[i]));
    end
  endtask

  // Strict samples of one phase: count, histogram and worst without a
  // refresh, and the count of those that a younger critical read arrived
  // ahead of
  function automatic int report_strict(string phase);
    int histogram [int];
    int counted;
    int refreshed;
    int passed;
    int passed_worst;
    int worst;
    longint worst_arrival;
    string text;
    counted = 0;
    refreshed = 0;
    passed = 0;
    passed_worst = -1;
    worst = -1;
    worst_arrival = -1;
    foreach (strict_log[i]) begin
      if (strict_log[i].phase == phase) begin
        if (strict_log[i].refreshed) begin
          refreshed++;
        end else begin
          if (strict_log[i].passed) begin
            passed++;
            if (strict_log[i].latency > passed_worst) passed_worst = strict_log[i].latency;
          end
          counted++;
          if (histogram.exists(strict_log[i].latency)) histogram[strict_log[i].latency]++;
          else histogram[strict_log[i].latency] = 1;
          if (strict_log[i].latency > worst) begin
            worst = strict_log[i].latency;
            worst_arrival = strict_log[i].arrival;
          end
        end
      end
    end
    text = "";
    foreach (histogram[latency]) text = {text, $sformatf(" %0d:%0d", latency, histogram[latency])};
    $display("%s: %0d critical reads without a refresh, %0d more with one; cycles beyond DRAM timing from the commands up to cycle a + 2, with the count of reads:%s",
             phase, counted, refreshed, text);
    if (passed > 0)
      $display("%s: %0d of these critical reads met a younger critical read that arrived before their READ, at most %0d cycles beyond DRAM timing",
               phase, passed, passed_worst);
    if (worst < 0) starve_miss($sformatf("%s: no critical read measured without a refresh", phase));
    else $display("%s: worst %0d cycles beyond DRAM timing, read of cycle %0d", phase, worst, worst_arrival);
    return worst;
  endfunction

  // Bound of a critical read that meets an owed burst, at reset timing:
  // T = 33 K + 45 + 2 (K + N - 2), with K the sum of N - 1 - W over W = 1 to
  // min(N - 1, 16), and 34 more for each of the n refreshes in the span, n
  // being the least n >= 1 with n = floor((T + 34 n) / 1092) + 1
  function automatic int owed_wait_bound();
    int writes;
    int reads;
    int span;
    int refreshes;
    writes = (CQ_DEPTH - 1 < WBUF_BLOCKS) ? CQ_DEPTH - 1 : WBUF_BLOCKS;
    reads = 0;
    for (int w = 1; w <= writes; w++) reads += CQ_DEPTH - 1 - w;
    span = 33 * reads + 45 + 2 * (reads + CQ_DEPTH - 2);
    refreshes = 1;
    while (refreshes != (span + 34 * refreshes) / 1092 + 1) refreshes++;
    return span + 34 * refreshes;
  endfunction

  task automatic run_owed();
    string phases [3] = '{"owed random", "owed mixed", "owed refill"};
    int worst;
    int bound;
    int over;
    int judged;
    strict_sample_t highest;
    max_cycles = 600000;
    return_delay_min = 1;
    return_delay_max = 1;
    case_owed_burst();
    strict_log.delete();
    strict_log_on = 1;
    owed_random_phase();
    owed_mixed_phase();
    owed_refill_phase();
    owed_passed_phase();
    strict_log_on = 0;

    worst = 0;
    foreach (phases[i]) begin
      int phase_worst;
      phase_worst = report_strict(phases[i]);
      if (phase_worst > worst) worst = phase_worst;
    end
    $display("FIGURE crit_read_owed_cycles %0d", worst);

    // Every sample, refreshes included, against the bound
    bound = owed_wait_bound();
    void'($value$plusargs("owed_bound=%d", bound));
    over = 0;
    judged = 0;
    highest.latency = -1;
    foreach (strict_log[i]) begin
      judged++;
      if (strict_log[i].latency > highest.latency) highest = strict_log[i];
      if (strict_log[i].latency > bound) over++;
    end
    if (highest.latency > bound)
      starve_miss($sformatf("owed bound: %0d of %0d critical reads above %0d cycles at CQ_DEPTH %0d, worst %0d (%s, read of cycle %0d)",
                            over, judged, bound, CQ_DEPTH, highest.latency, highest.phase, highest.arrival));
    else
      $display("owed bound: %0d critical reads at most %0d cycles beyond DRAM timing (%s, read of cycle %0d), bound %0d at CQ_DEPTH %0d",
               judged, highest.latency, highest.phase, highest.arrival, bound, CQ_DEPTH);
    finish_traffic(20000);
  endtask

  // Runs

  task automatic run_workload();
    int bursts;
    longint window_start;
    longint window_cycles;
    int window_returns;
    int reads_before;
    int acts_before;
    real mbps;
    int column;
    window_cycles = 4096;
    return_delay_min = 1;
    return_delay_max = 1;
    column = 0;
    // Page-hit stream alternating over both ports, kept ahead of the credits
    for (int i = 0; i < 700; i++) begin
      push(read_request(i % 2, 0, 2, 77, column, 7));
      column = (column + 8) % 128;
    end
    while (returns_seen < 256) @(posedge ctl_clk);
    window_start = cycle;
    reads_before = u_ddr.commands(CMD_READ);
    acts_before = u_ddr.commands(CMD_ACT);
    wait_cycles(int'(window_cycles));
    window_returns = 0;
    foreach (return_cycles[i]) begin
      if (return_cycles[i] >= window_start && return_cycles[i] < window_start + window_cycles) window_returns++;
    end
    mbps = window_returns * 16.0 / (window_cycles * ctl_period_ns) * 1000.0;
    $display("workload: %0d bursts returned in %0d cycles from cycle %0d (%0d refresh intervals), %0d READ and %0d ACT",
             window_returns, window_cycles, window_start, window_cycles * 2 / T_REFI_CLOCKS,
             u_ddr.commands(CMD_READ) - reads_before, u_ddr.commands(CMD_ACT) - acts_before);
    $display("FIGURE channel_mbps %0d", int'(mbps));
    $display("FIGURE page_hit_pct %0.1f", (100.0 - 100.0 * (u_ddr.commands(CMD_ACT) - acts_before) /
                                            (u_ddr.commands(CMD_READ) - reads_before)));
    if (mbps < 1086.0) fail($sformatf("channel_mbps %0.1f is below the specification's 1086", mbps));
    ordinary_queue.delete();
    finish_traffic(20000);
  endtask

  // Port 1 keeps its return credits, so that its reads fill the channel's
  // return places and then sit in queue entries 0 to 3. Three writes behind
  // them drain, and a critical read arrives in entry 4 once the first write
  // has retired. Then critical reads of port 0 to bursts that waiting port 1
  // reads also read, which no address order holds back, and one of port 1
  // that takes the kept return place.
  task automatic held_reads_phase();
    int reads_before;
    int writes_before;
    longint start;
    crit_phase = "held reads";
    write_register(REG_DRAIN_LOW, 8);
    hold_returns[1] = 1;
    reads_before = u_ddr.commands(CMD_READ);
    push(read_request(1, 0, 2, 60, 0, 7));
    push(read_request(1, 0, 2, 60, 8, 2));
    start = cycle;
    while (u_ddr.commands(CMD_READ) - reads_before < 11 && cycle - start < 2000) @(posedge ctl_clk);
    wait_cycles(20);
    for (int i = 0; i < 4; i++) push(read_request(1, 0, 2, 60, 16 + i, 0));
    wait_cycles(40);
    if (u_ddr.commands(CMD_READ) - reads_before != 11)
      fail($sformatf("held reads: %0d READs of port 1 with 11 return places, expected 11", u_ddr.commands(CMD_READ) - reads_before));

    writes_before = u_ddr.commands(CMD_WRITE);
    for (int i = 0; i < 3; i++) push(write_request(0, 0, 2, 61, 8 * i, 7, 0));
    start = cycle;
    while (u_ddr.commands(CMD_WRITE) - writes_before < 9 && cycle - start < 2000) @(posedge ctl_clk);
    crit_and_wait(0, 2, 61, 40);
    wait_cycles(200);

    // two more reads of port 1 wait in entries 4 and 5, and each of the six
    // bursts is read again by a critical read of port 0
    push(read_request(1, 0, 2, 60, 20, 0));
    push(read_request(1, 0, 2, 60, 21, 0));
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      crit_and_wait(0, 2, 60, 16 + i);
      wait_cycles(random_range(3, 11));
    end
    crit_and_wait(1, 2, 60, 24);
    hold_returns[1] = 0;
    wait_traffic(10000);
    write_register(REG_DRAIN_LOW, 32);
  endtask

  // Both ports hold bursts back for lack of credits, port 0 sent last and
  // only port 0 has a critical burst. When both get a credit in the same
  // cycle, the critical burst leaves first.
  task automatic return_order_phase();
    hold_returns[1] = 1;
    push(read_request(1, 0, 4, 70, 0, 7));
    wait_traffic_sent(2000);
    wait_cycles(100);
    hold_returns[0] = 1;
    push(read_request(0, 0, 4, 70, 8, 3));
    wait_traffic_sent(2000);
    wait_cycles(100);
    push(read_request(0, 1, 4, 70, 16, 0));
    wait_traffic_sent(2000);
    wait_cycles(100);
    return_log.delete();
    log_returns = 1;
    @(negedge ctl_clk);
    hold_returns[0] = 0;
    hold_returns[1] = 1'b0;
    wait_traffic(4000);
    log_returns = 0;
    if (return_log.size() == 0) fail("return order: no return after the credits");
    else if (return_log[0] != 2'b01)
      fail($sformatf("return order: first return after the credits is port %0d critical %0d, expected the critical burst of port 0",
                     return_log[0] >> 1, return_log[0] & 1));
    else $display("crit: the critical burst of port 0 left first when both ports got a credit");
  endtask


  // Last column command of a kind before a DRAM clock, or -1
  function automatic longint last_column_before(int kind, longint before_clock);
    for (int h = u_ddr.history_size() - 1; h >= 0; h--) begin
      if (u_ddr.history_clock(h) < before_clock && u_ddr.history_kind(h) == kind) return u_ddr.history_clock(h);
    end
    return -1;
  endfunction


  // A critical page hit that arrives while a drain writes back to back
  // suspends the batch after the burst in progress, and its READ must come
  // in the first cycle that WRITE to READ allows: at least WL + BL/2 +
  // T_WTR clocks after the last WRITE, and less than one cycle more. A READ
  // that arrived too late to be held by the WRITE, or that a refresh held
  // back, is not judged. The DDR2
  // model holds every READ to the register's T_WTR as well.
  localparam int WTR_SETTINGS = 3;
  int wtr_setting [WTR_SETTINGS] = '{3, 5, 8};

  task automatic suspension_wtr_phase();
    int writes_before;
    int gap_min;
    int judged;
    int worst_gap;
    for (int s = 0; s < WTR_SETTINGS; s++) begin
      if (wtr_setting[s] != 3) set_timing(REG_T_WTR, wtr_setting[s]);
      gap_min = u_ddr.write_to_read();
      crit_phase = $sformatf("tWTR %0d", wtr_setting[s]);
      crit_and_wait(0, 3, 95, 0);
      writes_before = u_ddr.commands(CMD_WRITE);
      push_writes(6, 1, 1, 96 + s);
      while (u_ddr.commands(CMD_WRITE) - writes_before < 4) @(posedge ctl_clk);
      judged = 0;
      worst_gap = 0;
      for (int k = 0; k < 4; k++) begin
        longint read_clock;
        longint write_clock;
        int gap;
        int writes_seen;
        writes_seen = u_ddr.commands(CMD_WRITE);
        while (u_ddr.commands(CMD_WRITE) == writes_seen) @(posedge ctl_clk);
        wait_cycles(k % 2);
        push_measured_crit(0, 3, 95, 8 + k);
        wait_crit_done(2000);
        read_clock = u_ddr.find_access(CMD_READ, 3, 95, 8 + k, 2 * last_arrival);
        write_clock = last_column_before(CMD_WRITE, read_clock);
        if (read_clock < 0 || write_clock < 2 * last_arrival) continue;
        if (u_ddr.count_commands(CMD_REF, write_clock, read_clock) > 0) continue;
        gap = int'(read_clock - write_clock);
        judged++;
        if (gap > worst_gap) worst_gap = gap;
        if (gap < gap_min || gap >= gap_min + 2)
          fail($sformatf("tWTR %0d: critical READ %0d clocks after the last WRITE, WRITE to READ is %0d (arrival in cycle %0d, WRITE in cycle %0d)",
                         wtr_setting[s], gap, gap_min, last_arrival, write_clock / 2));
        wait_cycles(random_range(3, 9));
      end
      wait_traffic(20000);
      $display("crit tWTR %0d: %0d critical READs judged, the latest %0d clocks after the last WRITE, WRITE to READ %0d",
               wtr_setting[s], judged, worst_gap, gap_min);
      if (judged < 3) fail($sformatf("tWTR %0d: only %0d critical READs came behind a WRITE of the drain", wtr_setting[s], judged));
    end
    set_timing(REG_T_WTR, 3);
  endtask

  task automatic run_crit();
    int writes_before;
    int stream_left;
    logic [31:0] suspends;
    return_delay_min = 1;
    return_delay_max = 1;

    // Critical reads with no write queued suspend nothing
    crit_phase = "idle";
    crit_and_wait(0, 3, 7, 90);
    wait_cycles(random_range(20, 40));
    crit_and_wait(1, 4, 9, 91);
    wait_cycles(random_range(20, 40));
    expect_register(REG_SUSPENDS, 0);

    // Write drain
    crit_phase = "drain";
    writes_before = u_ddr.commands(CMD_WRITE);
    push_writes(14, 1, 1, 10);
    while (u_ddr.commands(CMD_WRITE) - writes_before < 4) @(posedge ctl_clk);
    crit_and_wait(0, 3, 5, 100);
    push_writes(6, 1, 1, 12);
    wait_cycles(random_range(2, 9));
    crit_and_wait(0, 3, 5, 101);
    wait_cycles(random_range(2, 9));
    crit_and_wait(0, 3, 6, 102);
    push_writes(6, 1, 1, 13);
    wait_cycles(random_range(2, 9));
    crit_and_wait(0, 1, 40, 103);
    wait_cycles(random_range(2, 9));
    crit_and_wait(0, 4, 9, 104);
    wait_traffic(20000);
    read_register(REG_SUSPENDS, suspends);
    if (suspends == 0) fail("no suspension counted after critical reads in a drain");

    // Best-effort 4 KB read on the same channel
    crit_phase = "4KB read";
    for (int i = 0; i < 32; i++) push(read_request(1, 0, 5, 20 + i / 16, (i % 16) * 8, 7));
    wait_cycles(60);
    crit_and_wait(0, 6, 3, 110);
    wait_cycles(random_range(3, 11));
    crit_and_wait(0, 5, 30, 111);
    wait_cycles(random_range(3, 11));
    crit_and_wait(0, 6, 3, 112);
    wait_cycles(random_range(3, 11));
    crit_and_wait(0, 5, 20, 113);
    wait_cycles(random_range(3, 11));
    crit_and_wait(0, 6, 4, 114);
    wait_traffic(20000);

    // Ordinary entries full of best-effort requests on both ports, slow top
    crit_phase = "queue full";
    return_delay_min = 6;
    return_delay_max = 12;
    for (int i = 0; i < 64; i++) push(read_request(i % 2, 0, i % 3, 50 + (i / 3) % 4, (i % 16) * 8, 7));
    for (int k = 0; k < 6; k++) begin
      while (ordinary_credits != 0) @(posedge ctl_clk);
      wait_cycles(random_range(1, 7));
      crit_and_wait(k % 2, (k % 2 == 0) ? k % 3 : 7 - (k % 3), 60 + k, 115 + k);
    end
    wait_traffic(20000);

    // Page hits to row A of bank 3, queued deep, against a critical read of
    // row B. The hits come every 4 DRAM clocks and PRE needs 5 after a READ,
    // so a hit taken while the read waits restarts tRTP. The measure counts
    // only the commands committed by cycle a + 2, so no later hit is excused.
    crit_phase = "row conflict";
    return_delay_min = 1;
    return_delay_max = 1;
    stream_left = 1000;
    for (int k = 0; k < 6; k++) begin
      int reads_before;
      reads_before = u_ddr.commands(CMD_READ);
      for (int i = 0; i < 40; i++) push(read_request(i % 2, 0, 3, 80 + 2 * k, (i % 16) * 8, 7));
      while (ordinary_credits != 0 || u_ddr.commands(CMD_READ) - reads_before < 16) @(posedge ctl_clk);
      wait_cycles(k % 4);
      crit_and_wait(0, 3, 81 + 2 * k, 20 + k);
      if (ordinary_queue.size() < stream_left) stream_left = ordinary_queue.size();
      wait_traffic(20000);
    end
    if (!crit_phase_samples.exists("row conflict")) begin
      fail("row conflict: no critical read measured");
    end else begin
      $display("crit row conflict: worst latency %0d over %0d samples, at least %0d stream requests still queued at each READ",
               crit_phase_worst["row conflict"], crit_phase_samples["row conflict"] - crit_phase_refresh["row conflict"],
               stream_left);
      if (crit_phase_worst["row conflict"] > 6)
        fail($sformatf("row conflict: critical read latency %0d is above the specification's 6", crit_phase_worst["row conflict"]));
    end
    if (stream_left == 0) fail("row conflict: the page-hit stream ran dry before a critical read issued");

    held_reads_phase();
    return_order_phase();
    suspension_wtr_phase();
    replay_p1();
    replay_p4();
    replay_p2();
    starve_r2();
    starve_r2_restart();
    case_r6();
    case_r7();
    case_e3();

    $display("crit: %0d samples, %0d more with a refresh in between, %0d measured from an owed WRITE", crit_samples,
             crit_refresh_samples, owed_samples);
    $display("crit: worst %0d with commands committed to cycle a - 1, %0d to cycle a + 2", crit_worst_early_rule, crit_worst);
    if (crit_samples == 0) fail("no critical read measured");

    // Refreshes come one per tREFI, so a phase loses at most one sample to
    // them per interval that it spans.
    foreach (crit_phase_samples[phase]) begin
      longint span;
      int allowed;
      span = crit_phase_last[phase] - crit_phase_first[phase];
      allowed = 1 + int'(span / (T_REFI_CLOCKS / 2));
      $display("crit %s: %0d samples over %0d cycles, %0d with a refresh", phase, crit_phase_samples[phase], span,
               crit_phase_refresh[phase]);
      if (crit_phase_refresh[phase] > allowed)
        fail($sformatf("crit %s: %0d of %0d samples with a refresh over %0d cycles, at most %0d expected",
                       phase, crit_phase_refresh[phase], crit_phase_samples[phase], span, allowed));
    end
    $display("FIGURE crit_read_cycles %0d", crit_worst);
    if (crit_worst > 6) fail($sformatf("crit_read_cycles %0d is above the specification's 6", crit_worst));
    finish_traffic(20000);
  endtask


  // A write whose request reaches the channel in the cycle of an earlier
  // write's acknowledge. An 8-burst write goes between the two, so the last
  // write's burst follows eight others through the staging and is still on
  // its way when the drain could take its row hit. Its offset from the
  // first write sweeps over the acknowledge.
  task automatic write_at_acknowledge_phase();
    for (int k = 0; k < 6; k++) begin
      push(write_request(0, 0, 6, 40, 16 * k, 0, 1));
      push(write_request(1, 0, 6, 40, 16 * k + 8, 7, 0));
      while (ordinary_queue.size() > 0) @(posedge ctl_clk);
      wait_cycles(k);
      push(write_request(0, 0, 6, 40, 16 * k + 1, 0, 1));
      wait_traffic(4000);
      wait_writes_in_dram(2000);
    end
    for (int k = 0; k < 6; k++) push(read_request(k % 2, 0, 6, 40, 16 * k, 1));
    wait_traffic(4000);
  endtask

  task automatic run_b2b();
    return_delay_min = 1;
    return_delay_max = 3;
    // One bank, row hits
    for (int i = 0; i < 16; i++) push(read_request(i % 2, 0, 0, 3, i, 0));
    // One bank, row misses
    for (int i = 0; i < 12; i++) push(read_request(i % 2, 0, 0, 3 + (i % 2) * 5, 20 + i, 0));
    // Two banks, hits and misses
    for (int i = 0; i < 16; i++) push(read_request(i % 2, 0, i % 2, 4 + (i / 2) % 2, 40 + i, 0));
    wait_traffic(10000);
    // Writes, one bank then two banks
    for (int i = 0; i < 12; i++) push(write_request(i % 2, 0, 2, 9, i, 0, 1));
    for (int i = 0; i < 12; i++) push(write_request(i % 2, 0, 2, 9 + (i % 2), 30 + i, 0, 0));
    for (int i = 0; i < 12; i++) push(write_request(i % 2, 0, 2 + i % 2, 11 + (i / 2) % 2, 50 + i, 0, 1));
    wait_traffic(10000);
    // Mixed, same burst and neighbours
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 2) push(read_request(i % 2, 0, 4, 7 + (i / 6) % 2, i / 2, 0));
      else push(write_request(i % 2, 0, 4, 7 + (i / 6) % 2, i / 2, 0, 1));
    end
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 0) push(read_request(1, i % 5 == 0, 5 + i % 2, 2 + (i / 4) % 2, 60 + i / 3, 0));
      else push(write_request(0, i % 7 == 1, 5 + i % 2, 2 + (i / 4) % 2, 60 + i / 3, 0, 1));
    end
    // Long requests crossing rows in two banks
    for (int i = 0; i < 10; i++) begin
      if (i % 2) push(write_request(i % 2, 0, 6 + i % 2, 30 + i % 3, 8 * (i % 4), 7, 1));
      else push(read_request(i % 2, 0, 6 + i % 2, 30 + i % 3, 8 * ((i + 1) % 4), 7));
    end
    for (int i = 0; i < 8; i++) push(read_request(i % 2, 0, 6 + i % 2, 30 + i % 3, 8 * (i % 4), 7));
    wait_traffic(20000);
    write_at_acknowledge_phase();
    finish_traffic(20000);
  endtask

  task automatic run_dr01();
    request_t write_x;
    request_t read_x;
    longint start;
    return_delay_min = 1;
    return_delay_max = 2;

    // Critical read behind a queued write to its burst, during a drain
    push_writes(13, 1, 2, 40);
    write_x = write_request(1, 0, 2, 45, 64, 0, 1);
    push(write_x);
    start = cycle;
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    read_x = read_request(0, 1, 2, 45, 64, 0);
    push(read_x);
    wait_traffic(8000);
    $display("dr01 drain case done in %0d cycles", cycle - start);

    // Single write below the watermark, then a read of its burst
    write_x = write_request(0, 0, 3, 17, 33, 0, 1);
    push(write_x);
    push(read_request(0, 0, 3, 17, 33, 0));
    wait_traffic(8000);
    write_x = write_request(1, 0, 3, 18, 34, 0, 1);
    push(write_x);
    push(read_request(0, 1, 3, 18, 34, 0));
    wait_traffic(8000);
    write_x = write_request(1, 0, 3, 19, 40, 3, 1);
    push(write_x);
    push(read_request(1, 0, 3, 19, 41, 1));
    wait_traffic(8000);
    $display("dr01 single write case done at cycle %0d", cycle);
    finish_traffic(8000);

    replay_p3();
    replay_p6();
    replay_p7();
    p7_entry_phase();
    read_wait_terms();
    starve_r1();
    case_r5_r9();
    case_e2();
    starve_r11();
    finish_traffic(8000);
  endtask

  task automatic run_dr07();
    int writes_before;
    longint start;
    longint flood_end;
    return_delay_min = 1;
    return_delay_max = 1;

    // Sixteen 8-burst writes fill the write buffer
    push_writes(16, 0, 4, 60);
    wait_traffic(10000);
    wait_writes_in_dram(6000);
    $display("dr07 full buffer case done at cycle %0d", cycle);

    // A pending write against a flood of critical reads
    writes_before = u_ddr.commands(CMD_WRITE);
    push(write_request(1, 0, 5, 70, 8, 7, 0));

    // The sender gives every freed credit to a critical request first, so the
    // flood starts only once the write is inside the channel.
    while (ordinary_queue.size() > 0) @(posedge ctl_clk);
    start = cycle;
    flood_end = cycle + 3000;
    for (int i = 0; cycle < flood_end; i++) begin
      if (critical_queue.size() < 4) push(read_request(i % 2, 1, 6 + i % 2, 80 + (i / 32) % 4, (i * 8) % 128, 7));
      @(posedge ctl_clk);
    end
    if (u_ddr.commands(CMD_WRITE) - writes_before < 8)
      fail($sformatf("only %0d of 8 write bursts reached the DRAM during a critical-read flood of 3000 cycles",
                     u_ddr.commands(CMD_WRITE) - writes_before));
    else
      $display("dr07 flood: write done within the flood (%0d bursts)", u_ddr.commands(CMD_WRITE) - writes_before);
    finish_traffic(10000);

    replay_p5();
    replay_p8();
    replay_p9();
    read_wait_terms();
    starve_r3();
    starve_r3_other_bank();
    starve_r4();
    case_r8();
    lone_write_case();
    finish_traffic(10000);
  endtask

  task automatic run_ecc();
    request_t write_single;
    request_t write_double;
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    logic [127:0] after;
    int key;
    bit low_kept;
    bit high_kept;
    return_delay_min = 1;
    return_delay_max = 1;

    // Single error, corrected on the way to the DFI
    expect_register(REG_ECC_CORRECTED, 0);
    expect_register(REG_ECC_UNCORRECTED, 0);
    write_register(REG_ECC_INJECT, 32'h0000_0085);
    expect_register(REG_ECC_INJECT, 32'h0000_0085);
    write_single = write_request(0, 0, 1, 200, 16, 0, 0);
    push(write_single);
    wait_traffic(4000);
    wait_writes_in_dram(4000);
    expect_register(REG_ECC_INJECT, 32'h0);
    expect_register(REG_ECC_CORRECTED, 1);
    expect_register(REG_ECC_UNCORRECTED, 0);
    // the clear of ECC_INJECT leaves every other register as it was
    check_reset_values(1, 0);
    push(read_request(1, 0, 1, 200, 16, 0));
    wait_traffic(4000);

    // Double error, the DRAM row keeps its old data
    key = burst_key(1, 201, 24);
    u_ddr.poke_burst(1, 201, 24, {16{8'hC3}});
    write_register(REG_ECC_INJECT, 32'h0000_A885);
    write_double = write_request(0, 0, 1, 201, 24, 0, 0);
    for (int k = 0; k < 16; k++) if (write_double.data[0][8*k +: 8] == 8'hC3) write_double.data[0][8*k +: 8] = 8'h3C;
    push(write_double);
    reference_uncertain[key] = 1;
    wait_traffic(4000);
    wait_cycles(1500);
    expect_register(REG_ECC_INJECT, 32'h0);
    expect_register(REG_ECC_CORRECTED, 1);
    expect_register(REG_ECC_UNCORRECTED, 1);
    after = u_ddr.peek_burst(1, 201, 24);
    low_kept = (after[63:0] == {8{8'hC3}}) && (after[127:64] == write_double.data[0][127:64]);
    high_kept = (after[127:64] == {8{8'hC3}}) && (after[63:0] == write_double.data[0][63:0]);
    if (!low_kept && !high_kept)
      fail($sformatf("double error: DRAM burst %h, expected one row of C3 and the other written", after));
    else
      $display("ecc: double error kept the %s row, the other row written", low_kept ? "low" : "high");
    reference[key] = after;
    reference_uncertain.delete(key);
    push(read_request(1, 0, 1, 201, 24, 0));
    wait_traffic(4000);

    // A single error at every position of a row in turn, each in a burst of
    // its own whose DRAM copy holds the complement of the new data first: the
    // burst must reach the DRAM whole and count once in ECC_CORRECTED
    for (int position = 0; position < 80; position++) begin
      request_t write_sweep;
      logic [31:0] injected;
      write_sweep = write_request(position & 1, 0, 2, 220, position, 0, 0);
      u_ddr.poke_burst(2, 220, position, ~write_sweep.data[0]);
      write_register(REG_ECC_INJECT, 32'h0000_0080 | position);
      push(write_sweep);
      wait_traffic(4000);
      wait_writes_in_dram(4000);
      read_register(REG_ECC_INJECT, injected);
      read_register(REG_ECC_CORRECTED, corrected);
      read_register(REG_ECC_UNCORRECTED, uncorrected);
      if (injected !== 0 || corrected !== 32'(2 + position) || uncorrected !== 1)
        fail($sformatf("single error at position %0d: ECC_INJECT 0x%0h, ECC_CORRECTED %0d (expected %0d), ECC_UNCORRECTED %0d (expected 1)",
                       position, injected, corrected, 2 + position, uncorrected));
    end
    for (int position = 0; position < 80; position++) push(read_request(position & 1, 0, 2, 220, position, 0));
    wait_traffic(8000);
    $display("ecc: single errors at positions 0 to 79 corrected, ECC_CORRECTED %0d", corrected);
    finish_traffic(4000);
  endtask

  // Reset values, in address order
  logic [7:0] register_address [REGISTER_COUNT] = '{8'h00, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E,
                                                    8'h0F, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h18, 8'h19, 8'h1A,
                                                    8'h1C, 8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h05};
  logic [31:0] register_reset [REGISTER_COUNT] = '{32'h4443_4831, 0, 5, 5, 5, 5, 13, 17, 3, 14, 3, 3, 36, 2184, 6,
                                                   96, 32, 1024, 0, 0, 0, 0, 0, 0, 0, 0};

  task automatic check_reset_values(bit initialized, bit counters);
    logic [31:0] status;
    for (int i = 0; i < REGISTER_COUNT - 1; i++) begin
      if (counters || register_address[i] < REG_READ_BURSTS) expect_register(register_address[i], register_reset[i]);
    end
    read_register(REG_STATUS, status);
    if (status[0] !== initialized) fail($sformatf("STATUS bit 0 is %0d, the DRAM is %sinitialized", status[0], initialized ? "" : "not "));
    if (status[1] !== 1'b0) fail("STATUS bit 1 is set while the channel is not halted");
  endtask

  // Timing registers may only be written while the channel is halted
  task automatic set_timing(logic [7:0] address, int clocks);
    halt_channel();
    write_register(address, clocks);
    if (address == REG_T_WTR) u_ddr.hold_t_wtr(clocks);
    write_register(REG_CONTROL, 0);
    wait_cycles(50);
  endtask

  task automatic halt_channel();
    logic [31:0] status;
    longint start;
    write_register(REG_CONTROL, 1);
    start = cycle;
    status = 0;
    while (status[1] !== 1'b1) begin
      read_register(REG_STATUS, status);
      if (cycle - start > 20000) begin
        fail("STATUS bit 1 never rose after halt");
        break;
      end
    end
  endtask

  // Stretched timing registers, in DRAM clocks
  localparam int STRETCH_COUNT = 11;
  logic [7:0] stretch_address [STRETCH_COUNT] = '{8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12,
                                                  8'h13, 8'h14};
  int stretch_value [STRETCH_COUNT] = '{8, 8, 40, 50, 6, 40, 8, 8, 60, 2000, 10};

  function automatic int stretched(logic [7:0] address);
    for (int i = 0; i < STRETCH_COUNT; i++) if (stretch_address[i] == address) return stretch_value[i];
    return 0;
  endfunction

  // Every command from history index first on is held to the stretched
  // values. The scan starts a little earlier, so that the commands just
  // before the window set the state it starts from.
  function automatic int check_stretched_timing(int first);
    longint never;
    longint last_act [8];
    longint last_pre [8];
    longint last_read [8];
    longint last_write [8];
    longint last_act_any;
    longint last_read_any;
    longint last_write_any;
    longint last_ref;
    longint acts [$];
    int t_rcd, t_rp, t_ras, t_rc, t_rrd, t_faw, t_wtr, t_rtp, t_rfc, t_rtw;
    int write_to_pre;
    int write_to_read;
    int read_to_pre;
    int violations;
    never = -100000;
    t_rcd = stretched(8'h0A);
    t_rp = stretched(8'h0B);
    t_ras = stretched(8'h0C);
    t_rc = stretched(8'h0D);
    t_rrd = stretched(8'h0E);
    t_faw = stretched(8'h0F);
    t_wtr = stretched(8'h10);
    t_rtp = stretched(8'h11);
    t_rfc = stretched(8'h12);
    t_rtw = stretched(8'h14);
    write_to_pre = u_ddr.mode_cl() - 1 + 4 + u_ddr.mode_wr();
    write_to_read = u_ddr.mode_cl() - 1 + 4 + t_wtr;
    read_to_pre = 2 + ((t_rtp > 2) ? t_rtp : 2);
    for (int b = 0; b < 8; b++) begin
      last_act[b] = never;
      last_pre[b] = never;
      last_read[b] = never;
      last_write[b] = never;
    end
    last_act_any = never;
    last_read_any = never;
    last_write_any = never;
    last_ref = never;
    violations = 0;
    for (int i = (first > 64 ? first - 64 : 0); i < u_ddr.history_size(); i++) begin
      longint clock;
      int kind;
      int bank;
      string problem;
      clock = u_ddr.history_clock(i);
      kind = u_ddr.history_kind(i);
      bank = u_ddr.history_bank(i);
      problem = "";
      if (kind != CMD_MRS && clock - last_ref < t_rfc) problem = $sformatf("%0d after REF, T_RFC %0d", clock - last_ref, t_rfc);
      case (kind)
        CMD_ACT: begin
          if (clock - last_pre[bank] < t_rp) problem = $sformatf("%0d after PRE, T_RP %0d", clock - last_pre[bank], t_rp);
          if (clock - last_act[bank] < t_rc) problem = $sformatf("%0d after ACT of its bank, T_RC %0d", clock - last_act[bank], t_rc);
          if (clock - last_act_any < t_rrd) problem = $sformatf("%0d after ACT, T_RRD %0d", clock - last_act_any, t_rrd);
          if (acts.size() >= 4 && clock - acts[acts.size() - 4] < t_faw)
            problem = $sformatf("fifth ACT %0d after the first, T_FAW %0d", clock - acts[acts.size() - 4], t_faw);
          last_act[bank] = clock;
          last_act_any = clock;
          acts.push_back(clock);
        end
        CMD_READ, CMD_WRITE: begin
          if (clock - last_act[bank] < t_rcd) problem = $sformatf("%0d after ACT, T_RCD %0d", clock - last_act[bank], t_rcd);
          if (kind == CMD_READ && clock - last_write_any < write_to_read)
            problem = $sformatf("%0d after WRITE, WL + 4 + T_WTR is %0d", clock - last_write_any, write_to_read);
          if (kind == CMD_WRITE && clock - last_read_any < t_rtw)
            problem = $sformatf("%0d after READ, T_RTW %0d", clock - last_read_any, t_rtw);
          if (kind == CMD_READ) begin
            last_read[bank] = clock;
            last_read_any = clock;
          end else begin
            last_write[bank] = clock;
            last_write_any = clock;
          end
        end
        CMD_PRE, CMD_PREA: begin
          for (int b = 0; b < 8; b++) begin
            if (kind == CMD_PREA || b == bank) begin
              if (clock - last_act[b] < t_ras) problem = $sformatf("bank %0d: %0d after ACT, T_RAS %0d", b, clock - last_act[b], t_ras);
              if (clock - last_read[b] < read_to_pre)
                problem = $sformatf("bank %0d: %0d after READ, READ to PRE is %0d", b, clock - last_read[b], read_to_pre);
              if (clock - last_write[b] < write_to_pre)
                problem = $sformatf("bank %0d: %0d after WRITE, WRITE to PRE is %0d", b, clock - last_write[b], write_to_pre);
              last_pre[b] = clock + ((kind == CMD_PREA) ? 1 : 0);
            end
          end
        end
        CMD_REF: begin
          for (int b = 0; b < 8; b++) begin
            if (clock - last_pre[b] < t_rp) problem = $sformatf("%0d after PRE of bank %0d, T_RP %0d", clock - last_pre[b], b, t_rp);
          end
          last_ref = clock;
        end
        default: ;
      endcase
      if (i >= first && problem != "") begin
        violations++;
        if (violations <= 5)
          fail($sformatf("stretched timing: %s at DRAM clock %0d, bank %0d: %s", kind == CMD_ACT ? "ACT" : kind == CMD_READ ? "READ" :
                         kind == CMD_WRITE ? "WRITE" : kind == CMD_REF ? "REF" : "PRE", clock, bank, problem));
      end
    end
    return violations;
  endfunction

  task automatic stretched_timing_phase();
    bit error;
    logic [31:0] value;
    int first;
    int refreshes;
    int acts;

    halt_channel();

    // Values outside CL 4 to 6 and WR 2 to 6 are refused
    ring_write(REG_CL, 3, error);
    if (!error) fail("CL of 3 accepted");
    ring_write(REG_CL, 7, error);
    if (!error) fail("CL of 7 accepted");
    ring_write(REG_WR, 1, error);
    if (!error) fail("WR of 1 accepted");
    ring_write(REG_WR, 7, error);
    if (!error) fail("WR of 7 accepted");
    expect_register(REG_CL, u_ddr.mode_cl());
    expect_register(REG_WR, u_ddr.mode_wr());

    for (int i = 0; i < STRETCH_COUNT; i++) write_register(stretch_address[i], stretch_value[i]);
    for (int i = 0; i < STRETCH_COUNT; i++) expect_register(stretch_address[i], stretch_value[i]);
    u_ddr.hold_t_wtr(stretched(REG_T_WTR));
    write_register(REG_DRAIN_HIGH, 0);
    write_register(REG_DRAIN_LOW, 0);
    write_register(REG_CONTROL, 0);
    wait_cycles(50);
    for (int i = 0; i < STRETCH_COUNT; i++) expect_register(stretch_address[i], stretch_value[i]);
    expect_register(REG_CL, u_ddr.mode_cl());
    expect_register(REG_WR, u_ddr.mode_wr());
    first = u_ddr.history_size();
    acts = u_ddr.commands(CMD_ACT);

    // Every write drains at once, so each bank sees ACT, WRITE and a PRE for
    // the row miss behind it as early as the timers allow, and eight ACTs
    // come close enough for T_RRD and T_FAW to decide.
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 8; b++) push(write_request(b % 2, 0, b, 30 + 2 * round, 8 * b, 0, 1));
      for (int b = 0; b < 8; b++) push(read_request(b % 2, 0, b, 31 + 2 * round, 8 * b, 0));
      wait_traffic(10000);
    end

    // Traffic straight after a refresh waits out T_RFC
    refreshes = u_ddr.commands(CMD_REF);
    while (u_ddr.commands(CMD_REF) == refreshes) @(posedge ctl_clk);
    for (int b = 0; b < 8; b++) push(read_request(b % 2, 0, b, 30, 8 * b, 0));
    finish_traffic(10000);
    $display("regs: stretched timing held over %0d commands with %0d ACT", u_ddr.history_size() - first,
             u_ddr.commands(CMD_ACT) - acts);
    void'(check_stretched_timing(first));
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0] head;
    bit error;
    longint start;
    int rewrites;
    int halted_from;
    return_delay_min = 1;
    return_delay_max = 4;

    // Reset values while the DRAM waits out its 200 us
    wait_cycles(200);
    check_reset_values(0, 1);
    ring_read(8'h06, value, error);
    if (!error) fail("read of unknown address 0x06 without the error bit");
    ring_read(8'h3F, value, error);
    if (!error) fail("read of unknown address 0x3F without the error bit");
    ring_write(REG_ID, 32'h1234_5678, error);
    if (!error) fail("write to read-only ID without the error bit");
    ring_frame(0, 1, REG_ID, 32'h0, head, value);
    if (head[6] !== 1'b0) fail("frame for hop 1 came back done from a single channel");
    if (head[2:0] !== 3'd0) fail($sformatf("frame for hop 1 came back with hop count %0d", head[2:0]));

    // Timing registers refused while running
    ring_write(REG_T_RCD, 6, error);
    if (!error) fail("write to T_RCD while not halted without the error bit");
    ring_write(REG_CL, 6, error);
    if (!error) fail("write to CL while not halted without the error bit");
    wait_for_init();
    check_reset_values(1, 0);
    expect_register(REG_T_RCD, 5);
    ring_write(REG_T_RTW, 9, error);
    if (!error) fail("write to T_RTW after init while not halted without the error bit");
    expect_register(REG_T_RTW, 6);

    // Halt with traffic queued, change CL and WR, resume. The 8-burst row
    // misses go first, so that requests are still queued when halt lands.
    for (int i = 0; i < 12; i++) push(read_request(i % 2, 0, 7, 20 + i % 2, 8 * i, 7));
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 0) push(write_request(i % 2, i % 7 == 0, i % 4, 5 + i % 3, i, 0, 1));
      else push(read_request(i % 2, i % 5 == 0, i % 4, 5 + i % 3, i, 0));
    end
    wait_cycles(30);
    halt_channel();
    halted_from = u_ddr.history_size();
    $display("regs: halted and idle at cycle %0d with %0d returns and %0d wacks owed, %0d requests not yet sent",
             cycle, expected_return.size(), expected_wack.size(), critical_queue.size() + ordinary_queue.size());
    wait_cycles(300);
    rewrites = u_ddr.mode_rewrite_count();
    write_register(REG_CL, 6);
    write_register(REG_WR, 6);
    expect_register(REG_CL, 6);
    expect_register(REG_WR, 6);

    // Nothing may start from the idle report until halt is cleared
    for (int i = halted_from; i < u_ddr.history_size(); i++) begin
      if (u_ddr.history_kind(i) == CMD_ACT || u_ddr.history_kind(i) == CMD_READ || u_ddr.history_kind(i) == CMD_WRITE)
        fail($sformatf("command kind %0d (0 ACT, 1 READ, 2 WRITE) at DRAM clock %0d while halted and idle",
                       u_ddr.history_kind(i), u_ddr.history_clock(i)));
    end
    write_register(REG_CONTROL, 0);
    wait_cycles(200);
    if (u_ddr.mode_cl() != 6 || u_ddr.mode_wr() != 6)
      fail($sformatf("after resume the DRAM has CL %0d WR %0d, expected 6 and 6", u_ddr.mode_cl(), u_ddr.mode_wr()));
    if (u_ddr.mode_rewrite_count() == rewrites) fail("no mode register write after resume");
    finish_traffic(10000);
    for (int i = 0; i < 24; i++) begin
      if (i % 2) push(write_request(i % 2, 0, 6, 9, 8 * (i % 4), 7, 1));
      else push(read_request(i % 2, i % 6 == 0, 6, 9 + i % 2, 8 * (i % 4), 7));
    end
    finish_traffic(10000);
    check_counters();

    // Ring reset alone, in the middle of a read frame, with traffic running
    write_register(REG_DRAIN_LOW, 30);
    for (int i = 0; i < 30; i++) push(read_request(i % 2, 0, 7, 3, i, 0));
    ring_send.push_back(9'h100);
    ring_send.push_back({1'b1, REG_CL});
    ring_send.push_back(9'h100);
    while (ring_send.size() > 0) @(posedge ring_clk);
    @(posedge ring_clk);
    ring_rst_n <= 0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n <= 1;
    ring_frames.delete();
    repeat (8) @(posedge ring_clk);
    expect_register(REG_CL, 6);
    expect_register(REG_DRAIN_LOW, 30);
    expect_register(REG_ID, 32'h4443_4831);
    finish_traffic(10000);

    // A write frame cut by a ring reset leaves the old or the new value
    ring_send.push_back(9'h180);
    ring_send.push_back({1'b1, REG_DRAIN_LOW});
    ring_send.push_back({1'b1, 8'd28});
    for (int i = 0; i < 3; i++) ring_send.push_back(9'h100);
    while (ring_send.size() > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    ring_rst_n <= 0;
    repeat (2) @(posedge ring_clk);
    ring_rst_n <= 1;
    ring_frames.delete();
    repeat (8) @(posedge ring_clk);
    read_register(REG_DRAIN_LOW, value);
    if (value != 30 && value != 28) fail($sformatf("DRAIN_LOW reads %0d after a cut write of 28 over 30", value));
    write_register(REG_DRAIN_LOW, 32);
    expect_register(REG_DRAIN_LOW, 32);

    // ctl_clk reset alone in mid-traffic, then a request in the first cycle credits return
    for (int i = 0; i < 40; i++) begin
      if (i % 2) push(write_request(i % 2, 0, 1, 11, 8 * (i % 16), 7, 1));
      else push(read_request(i % 2, 0, 1, 12, 8 * (i % 16), 7));
    end
    wait_cycles(150);
    ordinary_queue.delete();
    critical_queue.delete();
    ctl_reset_pulse();
    push(read_request(0, 0, 1, 11, 8, 7));
    push(write_request(1, 0, 1, 11, 16, 7, 1));
    push(read_request(1, 0, 1, 11, 16, 7));
    first_credit_cycle = -1;
    first_request_cycle = -1;
    while (!credits_open) @(posedge ctl_clk);
    wait_for_init();
    if (first_request_cycle != first_credit_cycle + 1)
      fail($sformatf("first credit after the ctl reset in cycle %0d, first request in cycle %0d", first_credit_cycle, first_request_cycle));
    else
      $display("regs: request sent in cycle %0d, the cycle after the first credit", first_request_cycle);
    check_reset_values(1, 0);
    finish_traffic(10000);
    check_counters();

    stretched_timing_phase();
    check_counters();
  endtask

  task automatic run_random();
    int count;
    longint start;
    int banks [3];
    return_delay_min = 1;
    return_delay_max = 12;
    banks[0] = random_range(0, 7);
    banks[1] = (banks[0] + 3) % 8;
    banks[2] = (banks[0] + 5) % 8;
    write_register(REG_WRITE_AGE_LIMIT, 300);
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1) begin
        write_register(REG_DRAIN_HIGH, 24);
        write_register(REG_DRAIN_LOW, 8);
      end
      if (phase == 2) port_epoch[1] = !port_epoch[1];
      count = 0;
      start = cycle;
      while (count < 160) begin
        if (cycle - start > 20000) begin
          fail("random traffic stalled");
          report_state();
          break;
        end
        if (critical_queue.size() + ordinary_queue.size() < 6) begin
          bit port;
          bit crit;
          int bank;
          int row;
          int col;
          int len;
          port = random32() % 2;
          crit = (random32() % 100) < 15;
          bank = banks[random32() % 3];
          row = 100 + int'(random32() % 3);
          col = int'(random32() % 24);
          len = random_range(0, 7 - (col % 8));
          if (random32() % 100 < 45) push(write_request(port, crit, bank, row, col, len, random32() % 2));
          else push(read_request(port, crit, bank, row, col, len));
          count++;
        end
        @(posedge ctl_clk);
        if (random32() % 4 == 0) wait_cycles(random_range(1, 20));
      end
      wait_traffic(15000);
    end
    finish_traffic(15000);
    check_counters();
    $display("random: %0d requests, %0d critical, %0d reads, %0d writes", requests_sent, crit_sent, reads_sent, writes_sent);
  endtask

  task automatic run_refresh();
    longint from_clock;
    longint first_refresh;
    longint gap;
    longint stop;
    int refreshes_before;
    return_delay_min = 1;
    return_delay_max = 1;

    // Gaps are taken from the first regular refresh on, because the first
    // interval also holds the tail of the initialization.
    while (u_ddr.commands(CMD_REF) < 3) @(posedge ctl_clk);
    first_refresh = u_ddr.find_command(CMD_REF, -1, -1, 0);
    first_refresh = u_ddr.find_command(CMD_REF, -1, -1, first_refresh + 1);
    first_refresh = u_ddr.find_command(CMD_REF, -1, -1, first_refresh + 1);

    // Continuous drain for four refresh intervals
    from_clock = 2 * cycle;
    refreshes_before = u_ddr.commands(CMD_REF);
    stop = cycle + 4 * T_REFI_CLOCKS / 2;
    for (int i = 0; cycle < stop; i++) begin
      if (ordinary_queue.size() < 4) push(write_request(0, 0, i % 8, 20 + (i / 8) % 4, (i * 8) % 128, 7, 0));
      @(posedge ctl_clk);
    end
    gap = worst_refresh_gap_since(first_refresh);
    $display("refresh during drain: %0d refreshes, worst gap %0d DRAM clocks", u_ddr.commands(CMD_REF) - refreshes_before, gap);
    if (u_ddr.commands(CMD_REF) - refreshes_before < 3) fail("fewer than three refreshes in four intervals of drain");
    if (gap > T_REFI_CLOCKS + 80) fail($sformatf("refresh gap %0d DRAM clocks under a drain, a due refresh waits only for the burst in progress", gap));
    wait_traffic(10000);

    // Critical reads back to back for four refresh intervals
    from_clock = 2 * cycle;
    refreshes_before = u_ddr.commands(CMD_REF);
    stop = cycle + 4 * T_REFI_CLOCKS / 2;
    for (int i = 0; cycle < stop; i++) begin
      if (critical_queue.size() < 3) push(read_request(i % 2, 1, (i / 3) % 8, 20 + i % 4, (i * 8) % 128, 7));
      if (i % 5 == 0 && ordinary_queue.size() < 2) push(write_request(1, 0, 3, 40, (i * 8) % 128, 7, 0));
      @(posedge ctl_clk);
    end
    gap = worst_refresh_gap_since(first_refresh);
    $display("refresh during critical reads: %0d refreshes, worst gap %0d DRAM clocks", u_ddr.commands(CMD_REF) - refreshes_before, gap);
    if (u_ddr.commands(CMD_REF) - refreshes_before < 3) fail("fewer than three refreshes in four intervals of critical reads");
    if (gap > T_REFI_CLOCKS + 80) fail($sformatf("refresh gap %0d DRAM clocks under critical reads", gap));
    if (u_ddr.worst_refresh_debt() > 8) fail("refresh postponed past 8 tREFI");
    finish_traffic(10000);
    check_counters();
  endtask

  // Main
  longint show_from;
  longint show_to;

  initial begin
    failures = 0;
    cycle = 0;
    last_progress = 0;
    crit_worst = 0;
    crit_worst_early_rule = 0;
    crit_samples = 0;
    crit_refresh_samples = 0;
    owed_samples = 0;
    last_latency = -1;
    last_refreshed = 0;
    owed_strict_on = 0;
    owed_excused_worst = 0;
    strict_log_on = 0;
    last_strict = -1;
    last_sample_arrival = -1;
    served_scan = 0;
    crit_phase = "";
    requests_sent = 0;
    reads_sent = 0;
    writes_sent = 0;
    crit_sent = 0;
    returns_seen = 0;
    wacks_seen = 0;
    reads_at_reset = 0;
    writes_at_reset = 0;
    refreshes_at_reset = 0;
    return_delay_min = 1;
    return_delay_max = 1;
    port_epoch[0] = 0;
    port_epoch[1] = 0;
    clear_traffic();
    ring_bytes = 0;
    ring_frame_count = 0;
    log_returns = 0;
    dependent_armed = 0;
    first_credit_cycle = -1;
    first_request_cycle = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    max_cycles = 200000;

    ctl_rst_n = 0;
    ring_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    req_valid = 0;
    req_write = 0;
    req_crit = 0;
    req_rsv = 0;
    req_port = 0;
    req_epoch = 0;
    req_tag = 0;
    req_len = 0;
    req_bank = 0;
    req_row = 0;
    req_col = 0;
    wdat_valid = 0;
    wdat_data = '0;
    wdat_strb = '0;
    rret_credit = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    $display("dmc_channel_tb: test %s, seed %0d, ctl_clk %0.4f ns, CQ_DEPTH %0d", test_name, seed, ctl_period_ns, CQ_DEPTH);

    #100;
    ctl_rst_n = 1;
    #37;
    ring_rst_n = 1;
    repeat (8) @(posedge ring_clk);

    if (test_name != "regs") wait_for_init();
    case (test_name)
      "workload": run_workload();
      "crit": run_crit();
      "b2b": run_b2b();
      "dr01": run_dr01();
      "dr07": run_dr07();
      "ecc": run_ecc();
      "regs": run_regs();
      "random": run_random();
      "refresh": run_refresh();
      "owed": run_owed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_counters();
    if (u_ddr.errors() != 0) fail($sformatf("%0d DDR2 violations", u_ddr.errors()));
    if (starve_misses.size() > 0) begin
      string text;
      text = starve_misses[0];
      for (int i = 1; i < starve_misses.size(); i++) text = {text, "; ", starve_misses[i]};
      fail(text);
    end
    if ($value$plusargs("show_from=%d", show_from)) begin
      if (!$value$plusargs("show_to=%d", show_to)) show_to = cycle;
      for (int h = 0; h < u_ddr.history_size(); h++) begin
        if (u_ddr.history_clock(h) >= 2 * show_from && u_ddr.history_clock(h) <= 2 * show_to)
          $display("cycle %0d clock %0d: kind %0d bank %0d row %0d column %0d", u_ddr.history_clock(h) / 2,
                   u_ddr.history_clock(h), u_ddr.history_kind(h), u_ddr.history_bank(h), u_ddr.history_row(h),
                   u_ddr.history_column(h));
      end
    end
    $display("%0d requests, %0d returns, %0d wacks, %0d DRAM commands, ended at cycle %0d",
             requests_sent, returns_seen, wacks_seen, u_ddr.history_size(), cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
