`timescale 1ns/1ps
// Channel partition testbench at the planned queue depth
module dmc_channel_tb;
  localparam int CQ_DEPTH = 8;

  `include "dmc_channel_bench.svh"

  dmc_channel dut (.*);
endmodule
