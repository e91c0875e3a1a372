// Test clock mux at a functional clock root
module dmc_clock_mux (
  input  wire functional_clk,
  input  wire test_clk,
  input  wire select_test,
  output wire clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
