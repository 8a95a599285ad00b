// Macro clock gate

module xbar_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // Stop the clock during shift, and between accesses
  assign gate_enable = enable && !scan_en;

  // SE stays low because a high test enable would run the macro clock during shift.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

endmodule
