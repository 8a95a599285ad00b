// Stuck shadow reset check

`include "xbar_pins.svh"

module lockstep_reset_tb;

  `TESLIN_XBAR_PINS

  teslin_xbar dut (.*);

  always #0.5 fclk = !fclk;
  always #5.3 rclk = !rclk;

  int  cycle;
  bit  masked;

  initial begin
    masked = $test$plusargs("mask_reset_compare");
    $display("lockstep reset check: %s", masked ? "reset comparison masked (bad design)" : "design as built");

    // Release both resets and let the copies settle
    repeat (4) @(posedge fclk);
    fclk_rst_n = 1;
    rclk_rst_n = 1;
    repeat (40) @(posedge fclk);
    if (fault_lockstep !== 2'b00) begin
      $error("fault_lockstep is %b before the fault", fault_lockstep);
      $finish;
    end

    // Hold the shadow copy in reset, as a stuck reset branch would
    if (masked) begin
      force dut.u_lockstep_checker0.reset_mismatch = 1'b0;
      force dut.u_lockstep_checker1.reset_mismatch = 1'b0;
    end
    force dut.u_shadow.rst_n = 1'b0;
    $display("lockstep reset check: shadow reset held low at %0t", $time);

    // Expect both checkers to report within the fault latency bound
    for (cycle = 1; cycle <= 6; cycle++) begin
      @(posedge fclk);
      #0.1;
      if (fault_lockstep === 2'b11) begin
        $display("lockstep reset check: fault_lockstep set %0d cycles after the stuck reset", cycle);
        $display("LOCKSTEP RESET PASS");
        $finish;
      end
    end
    $error("fault_lockstep is %b six cycles after the shadow reset stuck", fault_lockstep);
    $finish;
  end

endmodule
