// AXI address decode: response class, bursts touched and beat wrap mask
module axi_decode (
  input  wire [31:0] addr,
  input  wire [7:0]  len,
  input  wire [2:0]  size,
  input  wire [1:0]  burst,
  output wire [1:0]  resp,
  output wire [27:0] first_burst,
  output wire [7:0]  burst_mask,
  output wire [8:0]  burst_count,
  output wire [11:0] beat_mask,
  output wire [11:0] beat_addr
);

  localparam RESP_SLVERR = 2'b10;
  localparam RESP_DECERR = 2'b11;

  wire        out_of_range;
  wire        is_incr;
  wire        is_wrap;
  wire        wrap_len_ok;
  wire        size_ok;
  wire        bad_burst;
  wire [11:0] size_mask;
  wire [12:0] total_bytes;
  wire [12:0] len_bytes;
  wire [12:0] incr_sum;
  wire [8:0]  incr_count;
  wire [8:0]  wrap_bursts;
  wire        wrap_single;
  wire        wrap_split_start;
  wire [8:0]  wrap_count;
  wire [8:0]  good_count;

  assign out_of_range = addr[31:29] != 3'b000;
  assign is_incr      = burst == 2'b01;
  assign is_wrap      = burst == 2'b10;
  assign wrap_len_ok  = (len == 8'd1) | (len == 8'd3) | (len == 8'd7) | (len == 8'd15);
  assign size_ok      = size <= 3'd4;
  assign bad_burst    = ~size_ok | ~(is_incr | (is_wrap & wrap_len_ok));

  assign resp = out_of_range ? RESP_DECERR : (bad_burst ? RESP_SLVERR : 2'b00);

  // Beats start at the address aligned to the size
  assign size_mask   = ~(12'hfff << size);
  assign beat_addr   = addr[11:0] & ~size_mask;
  assign total_bytes = {4'b0000, ({1'b0, len} + 9'd1)} << size;

  // INCR. The bursts touched are the last byte's offset from the start
  // burst, over 16, plus one. We add len << size to the aligned start
  // offset with the size's low bits set, plus 16, which needs no subtract
  // of the start burst and keeps the path from len short.
  assign len_bytes  = {5'd0, len} << size;
  assign incr_sum   = len_bytes + {8'd1, addr[3:0] | size_mask[3:0]};
  assign incr_count = incr_sum[12:4];

  // WRAP: a region of more than one burst whose start lies inside a burst
  // comes back to that burst at its end, so the burst is counted twice.
  assign wrap_bursts      = total_bytes[12:4];
  assign wrap_single      = total_bytes[12:4] <= 9'd1;
  assign wrap_split_start = beat_addr[3:0] != 4'h0;
  assign wrap_count       = wrap_single ? 9'd1 : (wrap_bursts + {8'd0, wrap_split_start});

  assign good_count  = is_wrap ? wrap_count : incr_count;
  assign burst_count = (resp != 2'b00) ? 9'd1 : good_count;
  assign first_burst = addr[31:4];
  assign burst_mask  = is_wrap ? (wrap_single ? 8'h00 : (wrap_bursts[7:0] - 8'd1)) : 8'hff;
  assign beat_mask   = is_wrap ? (total_bytes[11:0] - 12'd1) : 12'hfff;

endmodule
