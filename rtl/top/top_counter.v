// Saturating 16-bit count of up to two events per cycle
module top_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  events,
  output reg  [15:0] count
);

  // The events come from AXI handshakes, so they are registered before
  // the adder to keep it off the port's input delay.
  reg  [1:0]  events_q;
  wire [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, events_q[1]} + {15'd0, events_q[0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= 2'd0;
      count    <= 16'd0;
    end else begin
      events_q <= events;
      if (sum[16]) begin
        count <= 16'hffff;
      end else begin
        count <= sum[15:0];
      end
    end
  end

endmodule
