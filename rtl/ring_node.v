// Configuration ring node. Frames pass with one register of delay and the
// hop count decremented; a frame with hop count 0 that is not done is
// taken off the ring, its access is handed to the register domain by a
// toggle request and acknowledge, and it is sent on with done set. An
// access whose register domain is in reset completes with the error bit.
// After a reset of either side both ends of the handshake are held at zero
// until both have cleared, so an access is never lost or performed twice.
module ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output reg         ring_out_valid,
  output reg  [7:0]  ring_out_data,

  input  wire        reg_clk,
  input  wire        reg_rst_n,
  output reg         reg_valid,
  output wire        reg_write,
  output wire [7:0]  reg_addr,
  output wire [31:0] reg_wdata,
  input  wire        reg_done,
  input  wire [31:0] reg_rdata,
  input  wire        reg_error
);

  localparam [2:0] STATE_FORWARD = 3'd0;
  localparam [2:0] STATE_CAPTURE = 3'd1;
  localparam [2:0] STATE_ISSUE = 3'd2;
  localparam [2:0] STATE_WAIT = 3'd3;
  localparam [2:0] STATE_EMIT = 3'd4;

  // Crossings
  reg         req_toggle;
  reg         ack_toggle;
  reg  [31:0] rdata_hold;
  reg         error_hold;
  wire        ack_sync;
  wire        req_sync;
  wire        ring_hold;
  wire        reg_hold;
  wire        reg_reset_seen;

  dmc_sync2 u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  dmc_sync2 u_req_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  dmc_reset_link u_reset_link (
    .a_clk        (ring_clk),
    .a_rst_n      (ring_rst_n),
    .a_hold       (ring_hold),
    .a_peer_reset (reg_reset_seen),
    .b_clk        (reg_clk),
    .b_rst_n      (reg_rst_n),
    .b_hold       (reg_hold),
    .b_peer_reset ()
  );

  // Ring side
  reg  [2:0]  state;
  reg  [2:0]  position;
  reg         frame_write;
  reg  [1:0]  frame_spare;
  reg         frame_error;
  reg  [7:0]  frame_addr;
  reg  [31:0] frame_data;

  wire        first_byte = ring_in_valid & (position == 3'd0);
  wire        frame_done = ring_in_data[6];
  wire        frame_here = first_byte & ~frame_done & (ring_in_data[2:0] == 3'd0);
  wire [7:0]  forward_byte = (first_byte & ~frame_done)
                           ? {ring_in_data[7:3], ring_in_data[2:0] - 3'd1}
                           : ring_in_data;
  wire        last_position = (position == 3'd5);
  wire [2:0]  next_position = last_position ? 3'd0 : position + 3'd1;

  reg  [7:0]  emit_byte;

  always @(*) begin
    case (position)
      3'd0: emit_byte = {frame_write, 1'b1, frame_error, frame_spare, 3'd0};
      3'd1: emit_byte = frame_addr;
      3'd2: emit_byte = frame_data[7:0];
      3'd3: emit_byte = frame_data[15:8];
      3'd4: emit_byte = frame_data[23:16];
      default: emit_byte = frame_data[31:24];
    endcase
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= STATE_FORWARD;
      position <= 3'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      req_toggle <= 1'b0;
      frame_write <= 1'b0;
      frame_spare <= 2'd0;
      frame_error <= 1'b0;
      frame_addr <= 8'd0;
      frame_data <= 32'd0;
    end else begin
      ring_out_valid <= 1'b0;
      // both toggles restart at zero
      if (ring_hold) begin
        req_toggle <= 1'b0;
      end

      case (state)
        STATE_FORWARD: begin
          position <= ring_in_valid ? next_position : 3'd0;
          if (frame_here) begin
            frame_write <= ring_in_data[7];
            frame_spare <= ring_in_data[4:3];
            state <= STATE_CAPTURE;
          end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= forward_byte;
          end
        end
        STATE_CAPTURE: begin
          position <= next_position;
          case (position)
            3'd1: frame_addr <= ring_in_data;
            3'd2: frame_data[7:0] <= ring_in_data;
            3'd3: frame_data[15:8] <= ring_in_data;
            3'd4: frame_data[23:16] <= ring_in_data;
            default: frame_data[31:24] <= ring_in_data;
          endcase
          if (!ring_in_valid) begin
            state <= STATE_FORWARD;
            position <= 3'd0;
          end else if (last_position) begin
            state <= STATE_ISSUE;
          end
        end
        // A register domain in reset answers with the error bit. A frame
        // that arrives while the handshake restarts waits for it.
        STATE_ISSUE: begin
          if (reg_reset_seen) begin
            frame_error <= 1'b1;
            state <= STATE_EMIT;
          end else if (!ring_hold && (ack_sync == req_toggle)) begin
            req_toggle <= ~req_toggle;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (reg_reset_seen) begin
            frame_error <= 1'b1;
            state <= STATE_EMIT;
          end else if (ack_sync == req_toggle) begin
            frame_error <= error_hold;
            if (!frame_write) begin
              frame_data <= rdata_hold;
            end
            state <= STATE_EMIT;
          end
        end
        STATE_EMIT: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= emit_byte;
          position <= next_position;
          if (last_position) begin
            frame_error <= 1'b0;
            state <= STATE_FORWARD;
          end
        end
        default: begin
          state <= STATE_FORWARD;
          position <= 3'd0;
        end
      endcase
    end
  end

  assign reg_write = frame_write;
  assign reg_addr = frame_addr;
  assign reg_wdata = frame_data;

  // Register side. The request is seen one flop after its synchronizer,
  // so the hold after a ring reset arrives no later than the change of the
  // toggle that the reset clears.
  reg        req_seen;
  reg        busy;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_seen <= 1'b0;
      busy <= 1'b0;
      ack_toggle <= 1'b0;
      reg_valid <= 1'b0;
      rdata_hold <= 32'd0;
      error_hold <= 1'b1;
    end else begin
      req_seen <= req_sync;
      reg_valid <= 1'b0;
      if (reg_hold) begin
        busy <= 1'b0;
        ack_toggle <= 1'b0;
      end else if (busy) begin
        if (reg_done) begin
          busy <= 1'b0;
          ack_toggle <= req_seen;
          rdata_hold <= reg_rdata;
          error_hold <= reg_error;
        end
      end else if (req_seen != ack_toggle) begin
        reg_valid <= 1'b1;
        busy <= 1'b1;
      end
    end
  end

endmodule
