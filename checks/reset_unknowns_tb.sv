// Unknown control outputs after reset

`include "xbar_pins.svh"

module reset_unknowns_tb;

  `TESLIN_XBAR_PINS

  teslin_xbar dut (.*);

  always #0.5 fclk = !fclk;
  always #5.3 rclk = !rclk;

  logic [127:0] control;
  string       unreset;
  int          unknown_cycles;
  bit          broken;

  // Gather every control output: handshakes, last, faults, ring valid and scan
  assign control = {
    cluster0_awready, cluster0_wready, cluster0_bvalid, cluster0_arready, cluster0_rvalid, cluster0_rlast, cluster0_bresp, cluster0_rresp,
    cluster1_awready, cluster1_wready, cluster1_bvalid, cluster1_arready, cluster1_rvalid, cluster1_rlast, cluster1_bresp, cluster1_rresp,
    dma_awready, dma_wready, dma_bvalid, dma_arready, dma_rvalid, dma_rlast, dma_bresp, dma_rresp,
    bridge_awready, bridge_wready, bridge_bvalid, bridge_arready, bridge_rvalid, bridge_rlast, bridge_bresp, bridge_rresp,
    ddr_awvalid, ddr_wvalid, ddr_wlast, ddr_bready, ddr_arvalid, ddr_rready,
    sram_awvalid, sram_wvalid, sram_wlast, sram_bready, sram_arvalid, sram_rready,
    fault_lockstep, fault_ecc_corrected, fault_ecc_uncorrected, fault_timeout, fault_isolated, fault_ring,
    ring_out_valid, scan_out
  };

  initial begin
    broken = $value$plusargs("unreset=%s", unreset);
    $display("reset unknowns check: %s", broken ? {"cluster0_", unreset, " register left unknown (bad design)"} : "design as built");

    // Hold both resets from an unknown start
    repeat (20) @(posedge fclk);
    if (broken && unreset == "rvalid") begin
      force dut.u_main.i_rvalid[0] = 1'bx;
    end else if (broken && unreset == "bvalid") begin
      force dut.u_main.i_bvalid[0] = 1'bx;
    end else if (broken) begin
      $fatal(1, "reset unknowns check: no such case %s", unreset);
    end
    fclk_rst_n = 1;
    rclk_rst_n = 1;

    // Let the synchronizers release, then watch every control output
    repeat (60) @(posedge fclk);
    unknown_cycles = 0;
    repeat (400) begin
      @(posedge fclk);
      if ($isunknown(control)) begin
        if (unknown_cycles == 0) begin
          $display("reset unknowns check: control outputs %b at %0t", control, $time);
        end
        unknown_cycles++;
      end
    end
    if (unknown_cycles != 0) begin
      $error("a control output was unknown in %0d of 400 cycles after reset", unknown_cycles);
    end else begin
      $display("reset unknowns check: no control output unknown in 400 cycles after reset");
      $display("RESET UNKNOWNS PASS");
    end
    $finish;
  end

endmodule
