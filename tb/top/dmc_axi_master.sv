// AXI4 master with random handshake delays, checked by the reference model
`timescale 1ns/1ps

module dmc_axi_master #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [5:0]   awid,
  output logic [31:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [3:0]   awqos,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [5:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [5:0]   arid,
  output logic [31:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic [3:0]   arqos,
  output logic         arvalid,
  input  logic         arready,
  input  logic [5:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);
  import dmc_ref_pkg::*;

  dmc_ref_model model;

  // Requests not yet presented, and writes whose data is still to go
  dmc_axi_txn ar_pending [$];
  dmc_axi_txn aw_pending [$];
  dmc_axi_txn w_pending [$];
  dmc_axi_txn ar_current;
  dmc_axi_txn aw_current;
  dmc_axi_txn w_current;
  int ar_wait;
  int aw_wait;
  int w_wait;
  int w_beat;
  bit w_ready_to_send;

  // Handshake behaviour, set by the tests
  int r_ready_percent = 100;
  int b_ready_percent = 100;
  int w_gap_max = 0;
  bit w_waits_for_aw = 1;

  // Counts for throughput and progress
  longint r_beats = 0;
  longint w_beats = 0;
  longint b_count = 0;
  longint last_progress = 0;

  // First sight of the R and B beats in flight
  longint r_present;
  longint b_present;
  bit r_stalled;
  bit b_stalled;
  logic [136:0] r_stalled_value;
  logic [7:0] b_stalled_value;

  function automatic longint now();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void attach(dmc_ref_model reference);
    model = reference;
  endfunction

  function automatic void read(dmc_axi_txn txn);
    ar_pending.push_back(txn);
  endfunction

  function automatic void write(dmc_axi_txn txn);
    aw_pending.push_back(txn);
    w_pending.push_back(txn);
    model.w_queue(txn);
  endfunction

  function automatic int pending();
    int count = ar_pending.size() + aw_pending.size() + w_pending.size();
    if (ar_current != null) count++;
    if (aw_current != null) count++;
    return count;
  endfunction

  function automatic int next_gap();
    if (w_current != null) begin
      if (w_current.beat_gap.size() > w_beat) return w_current.beat_gap[w_beat];
    end
    return (w_gap_max > 0) ? $urandom_range(w_gap_max) : 0;
  endfunction

  // Read address
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid <= 1'b0;
      ar_current = null;
      ar_pending.delete();
      ar_wait = 0;
    end else begin
      if (arvalid && arready) begin
        model.accept(ar_current, now());
        ar_current = null;
      end
      if (ar_current == null && ar_pending.size() > 0) begin
        ar_current = ar_pending.pop_front();
        ar_wait = ar_current.valid_delay;
      end
      if (ar_current == null) begin
        arvalid <= 1'b0;
      end else if (ar_wait > 0) begin
        ar_wait--;
        arvalid <= 1'b0;
      end else begin
        arvalid <= 1'b1;
        arid <= ar_current.id;
        araddr <= ar_current.addr;
        arlen <= ar_current.len;
        arsize <= ar_current.size;
        arburst <= ar_current.burst;
        arqos <= ar_current.qos;
      end
    end
  end

  // Write address
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      aw_current = null;
      aw_pending.delete();
      aw_wait = 0;
    end else begin
      if (awvalid && awready) begin
        model.accept(aw_current, now());
        aw_current = null;
      end
      if (aw_current == null && aw_pending.size() > 0) begin
        aw_current = aw_pending.pop_front();
        aw_wait = aw_current.valid_delay;
      end
      if (aw_current == null) begin
        awvalid <= 1'b0;
      end else if (aw_wait > 0) begin
        aw_wait--;
        awvalid <= 1'b0;
      end else begin
        awvalid <= 1'b1;
        awid <= aw_current.id;
        awaddr <= aw_current.addr;
        awlen <= aw_current.len;
        awsize <= aw_current.size;
        awburst <= aw_current.burst;
        awqos <= aw_current.qos;
      end
    end
  end

  // Write data, in AW order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wvalid <= 1'b0;
      w_current = null;
      w_pending.delete();
      w_wait = 0;
      w_beat = 0;
    end else begin
      if (wvalid && wready) begin
        model.w_beat(PORT, wdata, wstrb, wlast, now());
        w_beats++;
        last_progress = now();
        w_beat++;
        if (w_beat == w_current.beats()) begin
          void'(w_pending.pop_front());
          w_current = null;
        end else begin
          w_wait = next_gap();
        end
      end
      if (w_current == null && w_pending.size() > 0) begin
        w_current = w_pending[0];
        w_beat = 0;
        w_wait = next_gap();
      end
      w_ready_to_send = (w_current != null);
      if (w_ready_to_send) begin
        if (w_waits_for_aw && !w_current.accepted) w_ready_to_send = 0;
        if (w_current.w_hold_at >= 0 && w_beat >= w_current.w_hold_at) w_ready_to_send = 0;
      end
      if (wvalid && !wready) begin
        // hold the beat until it is taken
      end else if (!w_ready_to_send) begin
        wvalid <= 1'b0;
      end else if (w_wait > 0) begin
        w_wait--;
        wvalid <= 1'b0;
      end else begin
        wvalid <= 1'b1;
        wdata <= w_current.data[w_beat];
        wstrb <= w_current.strb[w_beat];
        wlast <= (w_beat == int'(w_current.len));
      end
    end
  end

  // Read data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready <= 1'b0;
      r_present = -1;
      r_stalled = 0;
    end else begin
      if ($isunknown(rvalid) || (rvalid && $isunknown({rid, rresp, rlast}))) begin
        model.fail($sformatf("port %0d: unknown level on rvalid, rid, rresp or rlast", PORT));
      end
      if (r_stalled && (rvalid !== 1'b1 || {rid, rresp, rlast, rdata} !== r_stalled_value)) begin
        model.fail($sformatf("port %0d: R beat changed or withdrawn before rready", PORT));
      end
      if (rvalid === 1'b1 && r_present < 0) r_present = now();
      if (rvalid === 1'b1 && rready) begin
        model.check_r(PORT, rid, rdata, rresp, rlast, r_present, now());
        r_beats++;
        last_progress = now();
        r_present = -1;
      end
      r_stalled = (rvalid === 1'b1) && !rready;
      r_stalled_value = {rid, rresp, rlast, rdata};
      rready <= ($urandom_range(99) < r_ready_percent);
    end
  end

  // Write response
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bready <= 1'b0;
      b_present = -1;
      b_stalled = 0;
    end else begin
      if ($isunknown(bvalid) || (bvalid && $isunknown({bid, bresp}))) begin
        model.fail($sformatf("port %0d: unknown level on bvalid, bid or bresp", PORT));
      end
      if (b_stalled && (bvalid !== 1'b1 || {bid, bresp} !== b_stalled_value)) begin
        model.fail($sformatf("port %0d: B changed or withdrawn before bready", PORT));
      end
      if (bvalid === 1'b1 && b_present < 0) b_present = now();
      if (bvalid === 1'b1 && bready) begin
        model.check_b(PORT, bid, bresp, b_present, now());
        b_count++;
        last_progress = now();
        b_present = -1;
      end
      b_stalled = (bvalid === 1'b1) && !bready;
      b_stalled_value = {bid, bresp};
      bready <= ($urandom_range(99) < b_ready_percent);
    end
  end

  // Ready levels
  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown({arready, awready, wready})) begin
      model.fail($sformatf("port %0d: unknown level on arready, awready or wready", PORT));
    end
  end

endmodule
