// Next beat address of an INCR or WRAP burst, and whether it leaves the burst
module axi_beat_step (
  input  wire [11:0] beat_addr,
  input  wire [2:0]  size,
  input  wire [11:0] beat_mask,
  output wire [11:0] next_addr,
  output wire        new_burst
);

  wire [11:0] step;
  wire [11:0] sum;

  assign step      = 12'd1 << size;
  assign sum       = beat_addr + step;
  assign next_addr = (beat_addr & ~beat_mask) | (sum & beat_mask);
  assign new_burst = next_addr[11:4] != beat_addr[11:4];

endmodule
