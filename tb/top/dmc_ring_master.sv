// Configuration ring master: one frame at a time
`timescale 1ns/1ps

module dmc_ring_master (
  input  logic       clk,
  input  logic       rst_n,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       in_valid,
  input  logic [7:0] in_data
);
  import dmc_ref_pkg::*;

  dmc_ref_model model;

  int cycles_since_reset = 0;
  bit busy = 0;
  int bytes_in = 0;
  bit frame_back = 0;
  logic [7:0] frame_in [6];
  longint frames_done = 0;
  longint last_progress = 0;

  // Frames take at most this many ring_clk cycles to come back
  int timeout_cycles = 2000;

  // Idle cycles after a reset before the first frame
  int settle_cycles = 8;

  function automatic void attach(dmc_ref_model reference);
    model = reference;
  endfunction

  // Returned frames
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_reset = 0;
      bytes_in = 0;
      frame_back = 0;
    end else begin
      cycles_since_reset++;
      if ($isunknown(in_valid)) model.fail("ring: unknown level on ring_out_valid");
      if (in_valid === 1'b1) begin
        if (bytes_in < 6) frame_in[bytes_in] = in_data;
        bytes_in++;
        if (bytes_in == 6) begin
          if (!busy) model.fail("ring: a frame came back with none outstanding");
          frame_back = 1;
          bytes_in = 0;
        end
      end else if (bytes_in != 0) begin
        model.fail($sformatf("ring: returned frame broken after %0d bytes", bytes_in));
        bytes_in = 0;
      end
    end
  end

  // Frame sender. Inputs of the design change only from always blocks,
  // because a task that resumes on the clock edge can run ahead of the
  // design's muxed clock in Verilator and be sampled in the same edge.
  logic [7:0] frame_out [6];
  bit send_request = 0;
  int bytes_out = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
      send_request = 0;
      bytes_out = 0;
    end else if (send_request) begin
      out_valid <= 1'b1;
      out_data <= frame_out[bytes_out];
      bytes_out++;
      if (bytes_out == 6) begin
        send_request = 0;
        bytes_out = 0;
      end
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end
  end

  // One access; ok is clear when the frame was lost to a reset or timed out
  task automatic access(input bit write, input int hop, input logic [7:0] address,
                        input logic [31:0] data_in, output logic [31:0] data_out,
                        output logic [7:0] status, output bit ok);
    int waited = 0;
    ok = 0;
    data_out = '0;
    status = '0;

    while (!(rst_n === 1'b1 && cycles_since_reset >= settle_cycles)) @(posedge clk);

    frame_out[0] = {write, 1'b0, 1'b0, 2'b00, 3'(hop)};
    frame_out[1] = address;
    for (int i = 0; i < 4; i++) frame_out[2 + i] = data_in[8*i +: 8];
    busy = 1;
    frame_back = 0;
    send_request = 1;
    while (send_request && rst_n === 1'b1) @(posedge clk);

    while (rst_n === 1'b1 && !frame_back && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    busy = 0;
    if (rst_n !== 1'b1) return;
    if (!frame_back) begin
      model.fail($sformatf("ring: no frame back for hop %0d address 0x%02h in %0d ring_clk cycles", hop, address, waited));
      return;
    end
    frame_back = 0;
    status = frame_in[0];
    if (frame_in[1] !== address) model.fail($sformatf("ring: address 0x%02h came back as 0x%02h", address, frame_in[1]));
    if (frame_in[0][7] !== write) model.fail($sformatf("ring: write bit changed on hop %0d address 0x%02h", hop, address));
    if (frame_in[0][4:3] !== 2'b00) model.fail($sformatf("ring: reserved bits of byte 0 changed to %b", frame_in[0][4:3]));
    for (int i = 0; i < 4; i++) data_out[8*i +: 8] = frame_in[2 + i];
    frames_done++;
    last_progress = longint'($realtime * 1000.0);
    ok = 1;
  endtask

endmodule
