// Reset handshake between two clock domains that share crossings.
// A reset on either side raises that side's request, and the other side
// acknowledges it once it holds its own end of the crossings clear. Each
// side keeps its hold from its own reset, or from the other side's request,
// until both handshakes have completed, so both ends are clear before either
// side restarts. The side whose reset started the handshake restarts last.
module dmc_reset_link (
  input  wire a_clk,
  input  wire a_rst_n,
  output wire a_hold,
  output wire a_peer_reset,

  input  wire b_clk,
  input  wire b_rst_n,
  output wire b_hold,
  output wire b_peer_reset
);

  reg  a_request;
  reg  a_acknowledge;
  reg  a_hold_q;
  wire b_request_at_a;
  wire b_acknowledge_at_a;
  reg  b_request;
  reg  b_acknowledge;
  reg  b_hold_q;
  wire a_request_at_b;
  wire a_acknowledge_at_b;

  dmc_sync2 u_b_request_sync (
    .clk   (a_clk),
    .rst_n (a_rst_n),
    .d     (b_request),
    .q     (b_request_at_a)
  );

  dmc_sync2 u_b_acknowledge_sync (
    .clk   (a_clk),
    .rst_n (a_rst_n),
    .d     (b_acknowledge),
    .q     (b_acknowledge_at_a)
  );

  dmc_sync2 u_a_request_sync (
    .clk   (b_clk),
    .rst_n (b_rst_n),
    .d     (a_request),
    .q     (a_request_at_b)
  );

  dmc_sync2 u_a_acknowledge_sync (
    .clk   (b_clk),
    .rst_n (b_rst_n),
    .d     (a_acknowledge),
    .q     (a_acknowledge_at_b)
  );

  // The other side's request takes hold in the cycle it is seen, no later
  // than its pointers can arrive. The registered part releases one cycle
  // after the last condition, which also bridges the cycle by which the
  // request and the acknowledge that one reset changes may arrive apart.
  always @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_request     <= 1'b1;
      a_acknowledge <= 1'b0;
      a_hold_q      <= 1'b1;
    end else begin
      a_request     <= a_request & ~b_acknowledge_at_a;
      a_acknowledge <= b_request_at_a;
      a_hold_q      <= a_request | a_acknowledge | b_request_at_a | b_acknowledge_at_a;
    end
  end

  assign a_hold       = a_hold_q | b_request_at_a;
  assign a_peer_reset = b_request_at_a;

  always @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_request     <= 1'b1;
      b_acknowledge <= 1'b0;
      b_hold_q      <= 1'b1;
    end else begin
      b_request     <= b_request & ~a_acknowledge_at_b;
      b_acknowledge <= a_request_at_b;
      b_hold_q      <= b_request | b_acknowledge | a_request_at_b | a_acknowledge_at_b;
    end
  end

  assign b_hold       = b_hold_q | a_request_at_b;
  assign b_peer_reset = a_request_at_b;

endmodule
