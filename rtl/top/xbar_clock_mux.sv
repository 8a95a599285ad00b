// Test clock multiplexer

module xbar_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // Select the scan clock in test mode
  assign clk = test_mode ? test_clk : functional_clk;

endmodule
