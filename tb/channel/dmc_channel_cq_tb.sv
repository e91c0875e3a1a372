`timescale 1ns/1ps
// Channel testbench with the queue depth as a parameter, for the depth sweep
module dmc_channel_cq_tb #(
  parameter int CQ_DEPTH = 8
);
  `include "dmc_channel_bench.svh"

  dmc_channel #(.CQ_DEPTH(CQ_DEPTH)) dut (.*);
endmodule
