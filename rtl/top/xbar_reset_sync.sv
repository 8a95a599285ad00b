// Reset synchronizer

module xbar_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n,
  output logic ports_enabled
);

  logic first_stage;
  logic second_stage;
  logic logic_rst_n;

  // Assert at once, release through two flops
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The logic resets synchronously. One more flop retimes the assertion, so no
  // register of a copy sees the reset change part-way through a cycle.
  always_ff @(posedge clk) begin
    logic_rst_n <= second_stage;
  end

  assign rst_n = logic_rst_n;

  // Close the ports from the raw assertion until the logic leaves reset
  assign ports_enabled = second_stage && logic_rst_n;

endmodule
