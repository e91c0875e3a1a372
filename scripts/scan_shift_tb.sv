// Scan shift through every chain of a netlist: measures each chain's length, then passes a
// pseudo-random pattern through it. Built with -DTOP_LEVEL for trowel_dmc, else for dmc_channel.
`timescale 1ns/1ps

module scan_shift_tb;
`ifdef TOP_LEVEL
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 6;
`endif
  localparam int MAX_LENGTH = 6000;
  localparam int PATTERN_BITS = 512;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  trowel_dmc dut (
    .ctl_clk    (1'b0),
    .fab_clk    (1'b0),
    .ring_clk   (1'b0),
    .scan_clk   (shift_clk),
    .ctl_rst_n  (1'b1),
    .fab_rst_n  (1'b1),
    .ring_rst_n (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // In shift the top's clock muxes put scan_clk on both of the channel's clock ports.
  dmc_channel dut (
    .ctl_clk    (shift_clk),
    .ring_clk   (shift_clk),
    .ctl_rst_n  (1'b1),
    .ring_rst_n (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Inputs change half a period after the rising edge, outputs are read just before it
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #19.0;
    seen = scan_out;
    #1.0;
    shift_clk = 1'b1;
    #20.0;
    shift_clk = 1'b0;
  endtask

  int length [CHAINS];
  logic polarity [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors = 0;

  initial begin
    logic [CHAINS-1:0] seen;
    int remaining;
    int failures = 0;
    int longest = 0;

    #5.0;
    scan_en = 1'b1;

    // Flush every chain with zeros, then note what each one gives out
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++)
      shift('0, seen);
    shift('0, seen);
    for (int c = 0; c < CHAINS; c++) begin
      polarity[c] = seen[c];
      length[c] = -1;
    end

    // A single one: a chain's length is the number of edges until it comes out
    shift('1, seen);
    remaining = CHAINS;
    for (int cycle = 0; cycle <= MAX_LENGTH && remaining > 0; cycle++) begin
      shift('0, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0 && seen[c] != polarity[c]) begin
          length[c] = cycle + 1;
          remaining--;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("FAIL chain %0d: the marker did not come out within %0d edges", c, MAX_LENGTH);
        failures++;
      end else begin
        longest = length[c] > longest ? length[c] : longest;
      end
    end

    // A pattern of its own through each chain, compared bit by bit after the chain's length
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'(c) * 32'h9E37_79B9);
      for (int b = 0; b < PATTERN_BITS; b++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[c][b] = state[0];
      end
    end
    for (int cycle = 0; cycle < longest + PATTERN_BITS + 1; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++)
        bits[c] = cycle < PATTERN_BITS ? pattern[c][cycle] : 1'b0;
      shift(bits, seen);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = cycle - length[c];
        if (length[c] >= 0 && index >= 0 && index < PATTERN_BITS
            && (seen[c] ^ polarity[c]) != pattern[c][index]) begin
          if (errors < 20)
            $display("chain %0d: bit %0d of the pattern came out as %b", c, index, seen[c] ^ polarity[c]);
          errors++;
          length[c] = -2;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] >= 0 && polarity[c])
        $display("PASS chain %0d: %0d flops, %0d pattern bits through, inverted", c, length[c], PATTERN_BITS);
      else if (length[c] >= 0)
        $display("PASS chain %0d: %0d flops, %0d pattern bits through", c, length[c], PATTERN_BITS);
      else if (length[c] == -2) begin
        $display("FAIL chain %0d: the pattern came out wrong", c);
        failures++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures > 0)
      $fatal(1, "scan shift failed");
    $finish;
  end
endmodule
