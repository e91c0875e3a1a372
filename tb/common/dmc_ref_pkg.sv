// Reference model of the TROWEL-DMC AXI ports and address map
`timescale 1ns/1ps

package dmc_ref_pkg;

  // AXI encodings
  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [3:0] QOS_THRESHOLD_RESET = 4'd8;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Kinds of byte history entries
  localparam int ENTRY_WRITE = 0;
  localparam int ENTRY_MAYBE = 1;
  localparam int ENTRY_ANY = 2;

  // Address map
  function automatic bit addr_out_of_range(logic [31:0] addr);
    return addr[31:29] != 3'd0;
  endfunction

  function automatic int addr_channel(logic [31:0] addr);
    return int'(addr[8:7]);
  endfunction

  function automatic int addr_bank(logic [31:0] addr);
    return int'(addr[15:13]);
  endfunction

  function automatic int addr_row(logic [31:0] addr);
    return int'(addr[28:16]);
  endfunction

  function automatic int addr_column_burst(logic [31:0] addr);
    return int'({addr[12:9], addr[6:4]});
  endfunction

  function automatic int addr_dram_column(logic [31:0] addr);
    return addr_column_burst(addr) * 8;
  endfunction

  function automatic logic [31:0] make_addr(int channel, int bank, int row, int column_burst, int offset = 0);
    logic [31:0] addr;
    addr = '0;
    addr[28:16] = 13'(row);
    addr[15:13] = 3'(bank);
    addr[12:9] = 4'(column_burst >> 3);
    addr[8:7] = 2'(channel);
    addr[6:4] = 3'(column_burst);
    addr[3:0] = 4'(offset);
    return addr;
  endfunction

  // Criticality
  function automatic bit is_critical(logic [3:0] qos, logic [3:0] threshold);
    return qos >= threshold;
  endfunction

  // Beat sequence
  function automatic int beat_bytes(logic [2:0] size);
    return 1 << size;
  endfunction

  function automatic logic [31:0] beat_addr(logic [31:0] start, logic [7:0] len, logic [2:0] size,
                                            logic [1:0] burst, int beat);
    int unsigned bytes = 1 << size;
    logic [31:0] aligned = start & ~32'(bytes - 1);
    if (burst == BURST_FIXED) return start;
    if (burst == BURST_WRAP) begin
      int unsigned total = bytes * (int'(len) + 1);
      logic [31:0] lower = start & ~32'(total - 1);
      return lower + 32'((aligned - lower + 32'(beat * bytes)) % total);
    end
    if (beat == 0) return start;
    return aligned + 32'(beat * bytes);
  endfunction

  // Byte lanes of a beat on the 16-byte data bus
  function automatic void beat_lanes(logic [31:0] start, logic [7:0] len, logic [2:0] size,
                                     logic [1:0] burst, int beat, output int low, output int high);
    logic [31:0] addr = beat_addr(start, len, size, burst, beat);
    int unsigned bytes = 1 << size;
    logic [31:0] aligned = addr & ~32'(bytes - 1);
    low = int'(addr[3:0]);
    high = int'(aligned[3:0]) + int'(bytes) - 1;
  endfunction

  function automatic logic [15:0] lane_mask(logic [31:0] start, logic [7:0] len, logic [2:0] size,
                                            logic [1:0] burst, int beat);
    int low;
    int high;
    logic [15:0] mask = '0;
    beat_lanes(start, len, size, burst, beat, low, high);
    for (int k = low; k <= high; k++) mask[k] = 1'b1;
    return mask;
  endfunction

  // Legal AXI4 request as this interface accepts it
  function automatic bit burst_legal(logic [31:0] start, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    int unsigned bytes = 1 << size;
    logic [31:0] aligned = start & ~32'(bytes - 1);
    if (size > 3'd4 || burst == 2'd3) return 0;
    if (burst == BURST_WRAP) begin
      if (!(len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15)) return 0;
      return aligned == start;
    end
    if (burst == BURST_INCR) begin
      longint last = longint'(aligned) + longint'(bytes) * (longint'(len) + 1) - 1;
      return (last >> 12) == (longint'(start) >> 12);
    end
    return 1;
  endfunction

  // Responses that the interface allows for a request, one bit per code
  function automatic logic [3:0] allowed_responses(logic [31:0] addr, logic [1:0] burst);
    logic [3:0] allowed = '0;
    if (addr_out_of_range(addr)) allowed[RESP_DECERR] = 1'b1;
    if (burst == BURST_FIXED) allowed[RESP_SLVERR] = 1'b1;
    if (allowed == '0) allowed[RESP_OKAY] = 1'b1;
    return allowed;
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      2'd1: return "EXOKAY";
      RESP_SLVERR: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  function automatic string burst_name(logic [1:0] burst);
    case (burst)
      BURST_FIXED: return "FIXED";
      BURST_INCR: return "INCR";
      BURST_WRAP: return "WRAP";
      default: return "reserved";
    endcase
  endfunction

  // One AXI request and its progress
  class dmc_axi_txn;
    static int next_uid = 0;

    int uid;
    int port;
    bit write;
    logic [5:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0] qos;
    logic [127:0] data [];
    logic [15:0] strb [];

    // Stimulus timing, in cycles of the port clock
    int valid_delay;
    int beat_gap [];
    int w_hold_at;

    // Progress
    bit accepted;
    longint accept_time;
    longint seq;
    bit critical;
    int w_taken;
    longint w_time [];
    int beats_done;
    longint done_time;
    logic [3:0] allowed;
    bit reset_hit;
    longint reset_time;
    bit reset_error_seen;
    bit abandoned;
    int run_of_beat [];
    int run_last_beat [];
    logic [31:0] touched [$];
    logic [1:0] last_resp;

    function new(int port, bit write, logic [5:0] id, logic [31:0] addr, logic [7:0] len,
                 logic [2:0] size, logic [1:0] burst, logic [3:0] qos = 4'd0);
      this.uid = next_uid++;
      this.port = port;
      this.write = write;
      this.id = id;
      this.addr = addr;
      this.len = len;
      this.size = size;
      this.burst = burst;
      this.qos = qos;
      this.valid_delay = 0;
      this.w_hold_at = -1;
      this.accepted = 0;
      this.accept_time = NEVER;
      this.w_taken = 0;
      this.beats_done = 0;
      this.done_time = NEVER;
      this.allowed = allowed_responses(addr, burst);
      this.reset_hit = 0;
      this.reset_error_seen = 0;
      this.abandoned = 0;
      this.last_resp = RESP_OKAY;
      w_time = new[int'(len) + 1];
      if (write) begin
        data = new[int'(len) + 1];
        strb = new[int'(len) + 1];
        for (int i = 0; i <= int'(len); i++) begin
          data[i] = '0;
          strb[i] = lane_mask(addr, len, size, burst, i);
        end
      end
      find_runs();
    endfunction

    function int beats();
      return int'(len) + 1;
    endfunction

    function logic [31:0] addr_of(int beat);
      return beat_addr(addr, len, size, burst, beat);
    endfunction

    function logic [15:0] lanes_of(int beat);
      return lane_mask(addr, len, size, burst, beat);
    endfunction

    // Random data on every beat, strobes on the active lanes only
    function void fill_random(int strobe_percent = 100);
      for (int i = 0; i <= int'(len); i++) begin
        logic [15:0] lanes = lanes_of(i);
        for (int k = 0; k < 4; k++) data[i][32*k +: 32] = $urandom();
        strb[i] = lanes;
        if (strobe_percent < 100) begin
          for (int k = 0; k < 16; k++) begin
            if (lanes[k] && ($urandom_range(99) >= strobe_percent)) strb[i][k] = 1'b0;
          end
        end
      end
    endfunction

    // A run is a group of consecutive beats that one channel request can
    // carry: ascending bursts inside one 128-byte block. A cut write may
    // change memory only through runs whose every beat was taken.
    function void find_runs();
      int run = 0;
      logic [31:0] previous;
      run_of_beat = new[int'(len) + 1];
      run_last_beat = new[int'(len) + 1];
      for (int i = 0; i <= int'(len); i++) begin
        logic [31:0] current = addr_of(i) & ~32'hF;
        if (i > 0 && (current[31:7] != previous[31:7] || current < previous)) run++;
        run_of_beat[i] = run;
        run_last_beat[run] = i;
        previous = current;
      end
    endfunction

    function string describe();
      return $sformatf("port %0d %s id 0x%02h addr 0x%08h len %0d size %0d %s qos %0d",
                       port, write ? "write" : "read", id, addr, len, size, burst_name(burst), qos);
    endfunction
  endclass

  // One write that may have reached a byte
  typedef struct {
    logic [7:0] value;
    longint start;
    longint stop;
    int port;
    longint seq;
    int kind;
    int uid;
    int run;
  } byte_write_t;

  // Contents of memory before any write of this run
  class dmc_initial_content;
    virtual function bit known(logic [31:0] addr, output logic [7:0] value);
      value = 8'h00;
      return 0;
    endfunction
  endclass

  // Byte-addressed memory that keeps every write a read may still see.
  //
  // A write W may be seen by a read R when W could have reached the channel
  // before R's data left it (W's first data before R's beat). W is hidden
  // when another write V surely reached the channel before R (V's B came
  // before R's AR) and surely after W (V's data came after W's B, or V
  // follows W on the same port). Every remaining value is accepted.
  class dmc_memory;
    byte_write_t history [int unsigned][$];
    dmc_initial_content initial_content;

    function new();
      initial_content = new();
    endfunction

    function bit surely_after(byte_write_t later, byte_write_t earlier);
      if (later.start > earlier.stop) return 1;
      if (later.port >= 0 && later.port == earlier.port && later.seq > earlier.seq &&
          earlier.kind != ENTRY_ANY) return 1;
      return 0;
    endfunction

    function void ensure(logic [31:0] addr);
      byte_write_t entry;
      logic [7:0] value;
      if (history.exists(addr)) return;
      entry.start = -1;
      entry.stop = -1;
      entry.port = -1;
      entry.seq = -1;
      entry.uid = -1;
      entry.run = 0;
      entry.kind = initial_content.known(addr, value) ? ENTRY_WRITE : ENTRY_ANY;
      entry.value = value;
      history[addr] = {entry};
    endfunction

    function void add_write(logic [31:0] addr, logic [7:0] value, longint start, int port,
                            longint seq, int uid, int run, longint oldest_read);
      byte_write_t entry;
      ensure(addr);
      entry.value = value;
      entry.start = start;
      entry.stop = NEVER;
      entry.port = port;
      entry.seq = seq;
      entry.kind = ENTRY_WRITE;
      entry.uid = uid;
      entry.run = run;
      history[addr].push_back(entry);
      if (history[addr].size() > 4) prune(addr, oldest_read);
    endfunction

    // Set the end of a write's window, and its kind when it is no longer sure
    function void finish_write(logic [31:0] addr, int uid, longint stop, int kind);
      byte_write_t entries [$];
      if (!history.exists(addr)) return;
      entries = history[addr];
      foreach (entries[i]) begin
        if (entries[i].uid == uid) begin
          entries[i].stop = stop;
          entries[i].kind = kind;
        end
      end
      history[addr] = entries;
    endfunction

    // Drop the entries of a cut write whose run was not complete
    function void cut_write(logic [31:0] addr, int uid, int first_open_run, longint stop);
      byte_write_t kept [$];
      byte_write_t entries [$];
      if (!history.exists(addr)) return;
      entries = history[addr];
      foreach (entries[i]) begin
        byte_write_t entry = entries[i];
        if (entry.uid == uid) begin
          if (entry.run >= first_open_run) continue;
          entry.stop = stop;
          entry.kind = ENTRY_MAYBE;
        end
        kept.push_back(entry);
      end
      history[addr] = kept;
    endfunction

    // After a ctl_clk reset no earlier byte is sure any more
    function void forget_all(longint now);
      byte_write_t entry;
      entry.value = 8'h00;
      entry.start = now;
      entry.stop = now;
      entry.port = -1;
      entry.seq = -1;
      entry.kind = ENTRY_ANY;
      entry.uid = -1;
      entry.run = 0;
      foreach (history[addr]) history[addr].push_back(entry);
    endfunction

    // An entry hidden from every read that is outstanding or still to come
    function void prune(logic [31:0] addr, longint oldest_read);
      byte_write_t kept [$];
      byte_write_t entries [$] = history[addr];
      foreach (entries[i]) begin
        bit hidden = 0;
        foreach (entries[j]) begin
          if (j == i || entries[j].kind == ENTRY_MAYBE || entries[j].stop >= oldest_read) continue;
          if (surely_after(entries[j], entries[i])) hidden = 1;
        end
        if (!hidden) kept.push_back(entries[i]);
      end
      history[addr] = kept;
    endfunction

    // Whether a read accepted at read_start and answered at read_time may
    // return value at addr. concrete is set when a written value matched,
    // and expected gets one of the other values for the message.
    function bit allowed(logic [31:0] addr, logic [7:0] value, longint read_start, longint read_time,
                         output logic [7:0] expected, output bit concrete, output int choices);
      byte_write_t entries [$];
      bit free = 0;
      choices = 0;
      concrete = 0;
      expected = 8'hxx;
      ensure(addr);
      entries = history[addr];
      foreach (entries[i]) begin
        bit hidden = 0;
        if (entries[i].start >= read_time) continue;
        foreach (entries[j]) begin
          if (j == i || entries[j].kind == ENTRY_MAYBE) continue;
          if (entries[j].stop < read_start && surely_after(entries[j], entries[i])) hidden = 1;
        end
        if (hidden) continue;
        choices++;
        if (entries[i].kind == ENTRY_ANY) free = 1;
        else if (entries[i].value === value) concrete = 1;
        else expected = entries[i].value;
      end
      return concrete || free;
    endfunction
  endclass

  // Order, responses and data of both ports
  class dmc_ref_model;
    dmc_memory memory;
    dmc_axi_txn reads [2][$];
    dmc_axi_txn writes [2][$];
    dmc_axi_txn w_order [2][$];
    longint write_seq [2];
    logic [3:0] threshold [2];

    // ctl_clk reset state
    bit ctl_in_reset;
    longint ctl_reset_time;
    longint ctl_release_time;
    longint reset_grace;

    // Results
    int error_count;
    int max_errors;
    int reads_done [2];
    int writes_done [2];
    int decerr_requests [2];
    int slverr_requests [2];
    int bytes_checked;
    int bytes_unchecked;
    longint latency_sum [2];
    longint latency_max [2];
    int latency_count [2];
    longint critical_latency_max [2];
    longint critical_latency_sum [2];
    int critical_count [2];
    longint read_latency [$];

    function new();
      memory = new();
      for (int p = 0; p < 2; p++) begin
        write_seq[p] = 0;
        threshold[p] = QOS_THRESHOLD_RESET;
        reads_done[p] = 0;
        writes_done[p] = 0;
        decerr_requests[p] = 0;
        slverr_requests[p] = 0;
      end
      ctl_in_reset = 0;
      ctl_reset_time = -NEVER;
      ctl_release_time = -NEVER;
      // The port sees ctl_rst_n through two fab_clk flops and clears on the
      // next edge, so an answer shown up to 50 ns after the fall may still
      // be the one it had before.
      reset_grace = 50000;
      error_count = 0;
      max_errors = 20;
      bytes_checked = 0;
      bytes_unchecked = 0;
      clear_latency();
    endfunction

    function void clear_latency();
      for (int p = 0; p < 2; p++) begin
        latency_sum[p] = 0;
        latency_max[p] = 0;
        latency_count[p] = 0;
        critical_latency_max[p] = 0;
        critical_latency_sum[p] = 0;
        critical_count[p] = 0;
      end
      read_latency.delete();
    endfunction

    function void fail(string text);
      error_count++;
      $display("BENCH FAIL: %s (at %0t)", text, $realtime);
    endfunction

    function longint oldest_read(longint now);
      longint oldest = now;
      for (int p = 0; p < 2; p++) begin
        if (reads[p].size() > 0) begin
          if (reads[p][0].accept_time < oldest) oldest = reads[p][0].accept_time;
        end
      end
      return oldest;
    endfunction

    function bit in_reset_window(longint now);
      return ctl_in_reset || (now <= ctl_reset_time + reset_grace);
    endfunction

    // The port's record of requests answered for a ctl_clk reset
    function bit record_clear(int port);
      dmc_axi_txn open_reads [$] = reads[port];
      dmc_axi_txn open_writes [$] = writes[port];
      foreach (open_reads[i]) if (open_reads[i].reset_hit) return 0;
      foreach (open_writes[i]) if (open_writes[i].reset_hit) return 0;
      return 1;
    endfunction

    function string record_text(int port);
      int beats = 0;
      int responses = 0;
      dmc_axi_txn open_reads [$] = reads[port];
      dmc_axi_txn open_writes [$] = writes[port];
      foreach (open_reads[i]) if (open_reads[i].reset_hit) beats += open_reads[i].beats() - open_reads[i].beats_done;
      foreach (open_writes[i]) if (open_writes[i].reset_hit) responses++;
      return $sformatf("%0d R beats and %0d B responses still owed", beats, responses);
    endfunction

    function int owed_reset_beats(int port);
      int owed = 0;
      dmc_axi_txn owing [$] = w_order[port];
      foreach (owing[i]) if (owing[i].reset_hit) owed += owing[i].beats() - owing[i].w_taken;
      return owed;
    endfunction

    function void set_threshold(int port, logic [3:0] value);
      threshold[port] = value;
    endfunction

    // Bytes of the beats taken so far enter the history once the write is accepted
    function void record_beat(dmc_axi_txn txn, int beat);
      logic [15:0] lanes;
      logic [31:0] base;
      longint start;
      if (!txn.allowed[RESP_OKAY] || txn.reset_hit) return;
      lanes = txn.lanes_of(beat);
      base = txn.addr_of(beat) & ~32'hF;
      start = (txn.w_time[beat] > txn.accept_time) ? txn.w_time[beat] : txn.accept_time;
      for (int k = 0; k < 16; k++) begin
        if (lanes[k] && txn.strb[beat][k]) begin
          logic [31:0] byte_addr = base + 32'(k);
          memory.add_write(byte_addr, txn.data[beat][8*k +: 8], start, txn.port, txn.seq, txn.uid,
                           txn.run_of_beat[beat], oldest_read(start));
          txn.touched.push_back(byte_addr);
        end
      end
    endfunction

    // AR or AW handshake
    function void accept(dmc_axi_txn txn, longint now);
      int port = txn.port;
      txn.accepted = 1;
      txn.accept_time = now;
      txn.critical = is_critical(txn.qos, threshold[port]);
      if (!burst_legal(txn.addr, txn.len, txn.size, txn.burst)) fail({"bench issued an illegal burst: ", txn.describe()});
      if (in_reset_window(now)) begin
        txn.reset_hit = 1;
        txn.reset_time = ctl_reset_time;
        if (now > ctl_reset_time + reset_grace) fail({"request accepted during a ctl_clk reset: ", txn.describe()});
      end else if (!record_clear(port)) begin
        fail({"request accepted before the reset record was clear: ", txn.describe()});
      end
      if (txn.allowed[RESP_DECERR]) decerr_requests[port]++;
      else if (txn.allowed[RESP_SLVERR]) slverr_requests[port]++;
      if (txn.write) begin
        txn.seq = write_seq[port]++;
        writes[port].push_back(txn);
        for (int i = 0; i < txn.w_taken; i++) record_beat(txn, i);
      end else begin
        reads[port].push_back(txn);
      end
    endfunction

    // The bench queues writes here in AW order, before or as AW is presented
    function void w_queue(dmc_axi_txn txn);
      w_order[txn.port].push_back(txn);
    endfunction

    function void w_beat(int port, logic [127:0] data, logic [15:0] strb, logic last, longint now);
      dmc_axi_txn txn;
      int beat;
      if (w_order[port].size() == 0) begin
        fail($sformatf("port %0d: W beat with no write to carry it", port));
        return;
      end
      txn = w_order[port][0];
      beat = txn.w_taken;
      if (data !== txn.data[beat] || strb !== txn.strb[beat] || last !== (beat == int'(txn.len))) begin
        fail($sformatf("port %0d: bench W beat %0d does not match its write", port, beat));
      end
      txn.w_time[beat] = now;
      txn.w_taken++;
      if (txn.accepted && !(in_reset_window(now) && txn.reset_hit)) record_beat(txn, beat);
      if (txn.w_taken == txn.beats()) void'(w_order[port].pop_front());
    endfunction

    // R beat; present is when rvalid first showed it
    function void check_r(int port, logic [5:0] rid, logic [127:0] rdata, logic [1:0] rresp,
                          logic rlast, longint present, longint now);
      dmc_axi_txn txn;
      int beat;
      bit error_ok;
      bit okay_ok;
      if (reads[port].size() == 0) begin
        fail($sformatf("port %0d: R beat (id 0x%02h, %s) with no read outstanding", port, rid, resp_name(rresp)));
        return;
      end
      txn = reads[port][0];
      beat = txn.beats_done;

      if (rid !== txn.id) fail($sformatf("port %0d: rid 0x%02h on beat %0d of %s", port, rid, beat, txn.describe()));
      if (rlast !== (beat == int'(txn.len))) fail($sformatf("port %0d: rlast %b on beat %0d of %s", port, rlast, beat, txn.describe()));

      // Response
      okay_ok = txn.allowed[RESP_OKAY];
      error_ok = 0;
      if (rresp inside {RESP_SLVERR, RESP_DECERR}) error_ok = txn.allowed[rresp];
      if (txn.reset_hit) begin
        if (rresp == RESP_SLVERR) error_ok = 1;
        if (present > txn.reset_time + reset_grace || txn.reset_error_seen) okay_ok = 0;
      end
      if (rresp == RESP_OKAY ? !okay_ok : !error_ok) begin
        if (txn.reset_hit)
          fail($sformatf("port %0d: %s on beat %0d of %s, shown %0d ns after ctl_rst_n fell", port, resp_name(rresp), beat,
                         txn.describe(), (present - txn.reset_time) / 1000));
        else
          fail($sformatf("port %0d: %s on beat %0d of %s", port, resp_name(rresp), beat, txn.describe()));
      end else if (rresp != RESP_OKAY) begin
        if (rdata !== '0) fail($sformatf("port %0d: %s beat %0d carries data 0x%032h", port, resp_name(rresp), beat, rdata));
        if (txn.reset_hit) txn.reset_error_seen = 1;
      end else begin
        check_data(txn, beat, rdata, now);
      end

      txn.beats_done++;
      txn.last_resp = rresp;
      if (txn.beats_done == txn.beats()) begin
        longint latency = now - txn.accept_time;
        txn.done_time = now;
        void'(reads[port].pop_front());
        reads_done[port]++;
        latency_sum[port] += latency;
        latency_count[port]++;
        if (latency > latency_max[port]) latency_max[port] = latency;
        if (txn.critical) begin
          critical_count[port]++;
          critical_latency_sum[port] += latency;
          if (latency > critical_latency_max[port]) critical_latency_max[port] = latency;
        end
        read_latency.push_back(latency);
      end
    endfunction

    function void check_data(dmc_axi_txn txn, int beat, logic [127:0] rdata, longint now);
      logic [15:0] lanes = txn.lanes_of(beat);
      logic [31:0] base = txn.addr_of(beat) & ~32'hF;
      for (int k = 0; k < 16; k++) begin
        logic [7:0] expected;
        bit concrete;
        int choices;
        if (!lanes[k]) continue;
        if (!memory.allowed(base + 32'(k), rdata[8*k +: 8], txn.accept_time, now, expected, concrete, choices)) begin
          fail($sformatf("port %0d: byte 0x%08h read 0x%02h, expected 0x%02h (%0d allowed values), beat %0d of %s",
                         txn.port, base + 32'(k), rdata[8*k +: 8], expected, choices, beat, txn.describe()));
          return;
        end
        if (concrete) bytes_checked++;
        else bytes_unchecked++;
      end
    endfunction

    function void check_b(int port, logic [5:0] bid, logic [1:0] bresp, longint present, longint now);
      dmc_axi_txn txn;
      bit ok;
      if (writes[port].size() == 0) begin
        fail($sformatf("port %0d: B (id 0x%02h, %s) with no write outstanding", port, bid, resp_name(bresp)));
        return;
      end
      txn = writes[port][0];
      if (bid !== txn.id) fail($sformatf("port %0d: bid 0x%02h for %s", port, bid, txn.describe()));
      if (txn.w_taken != txn.beats()) fail($sformatf("port %0d: B after %0d of %0d W beats of %s", port, txn.w_taken, txn.beats(), txn.describe()));

      ok = (bresp inside {RESP_OKAY, RESP_SLVERR, RESP_DECERR}) && txn.allowed[bresp];
      if (txn.reset_hit) begin
        if (bresp == RESP_SLVERR) ok = 1;
        if (bresp == RESP_OKAY && present > txn.reset_time + reset_grace) ok = 0;
      end
      if (!ok && txn.reset_hit)
        fail($sformatf("port %0d: %s for %s, shown %0d ns after ctl_rst_n fell", port, resp_name(bresp), txn.describe(),
                       (present - txn.reset_time) / 1000));
      else if (!ok)
        fail($sformatf("port %0d: %s for %s", port, resp_name(bresp), txn.describe()));

      // A write answered for a reset may or may not have reached memory
      foreach (txn.touched[i]) begin
        memory.finish_write(txn.touched[i], txn.uid, now, (bresp == RESP_OKAY && !txn.reset_hit) ? ENTRY_WRITE : ENTRY_MAYBE);
      end
      txn.done_time = now;
      txn.last_resp = bresp;
      void'(writes[port].pop_front());
      writes_done[port]++;
    endfunction

    // ctl_rst_n asserted: everything outstanding is owed SLVERR
    function void ctl_reset_assert(longint now);
      ctl_in_reset = 1;
      ctl_reset_time = now;
      for (int p = 0; p < 2; p++) begin
        dmc_axi_txn open_requests [$] = {reads[p], writes[p]};
        foreach (open_requests[i]) begin
          open_requests[i].reset_hit = 1;
          open_requests[i].reset_time = now;
        end
      end
      memory.forget_all(now);
    endfunction

    function void ctl_reset_release(longint now);
      ctl_in_reset = 0;
      ctl_release_time = now;
    endfunction

    // fab_rst_n asserted: the port forgets everything, cut writes change nothing
    function void fab_reset(longint now);
      for (int p = 0; p < 2; p++) begin
        dmc_axi_txn open_writes [$] = writes[p];
        dmc_axi_txn open_requests [$] = {reads[p], w_order[p]};
        foreach (open_writes[i]) abandon_write(open_writes[i], now);
        foreach (open_requests[i]) open_requests[i].abandoned = 1;
        reads[p].delete();
        writes[p].delete();
        w_order[p].delete();
        threshold[p] = QOS_THRESHOLD_RESET;
      end
    endfunction

    function void abandon_write(dmc_axi_txn txn, longint now);
      int first_open_run = txn.beats();
      txn.abandoned = 1;
      for (int i = 0; i < txn.beats(); i++) begin
        if (i >= txn.w_taken) begin
          first_open_run = txn.run_of_beat[i];
          break;
        end
      end
      foreach (txn.touched[i]) memory.cut_write(txn.touched[i], txn.uid, first_open_run, now);
    endfunction

    function int outstanding(int port);
      return reads[port].size() + writes[port].size() + w_order[port].size();
    endfunction
  endclass

endpackage
