// Configuration acknowledge into rclk

module xbar_cfg_response_sync (
  input  logic        clk,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error,
  input  logic        cfg_ring_inject,
  output logic        ring_ack,
  output logic [31:0] ring_rdata,
  output logic        ring_error,
  output logic        ring_inject
);

  logic ack_synced;
  logic capture;

  xbar_bit_sync u_ack_sync (
    .clk(clk),
    .async_in(cfg_ack),
    .sync_out(ack_synced)
  );

  // Take the held response once, on the synchronized rising level
  assign capture = ack_synced && !ring_ack;

  always_ff @(posedge clk) begin
    if (capture) begin
      ring_rdata <= cfg_rdata;
      ring_error <= cfg_error;
      ring_inject <= cfg_ring_inject;
    end
  end

  // Follow the acknowledge in an rclk reset too, so that the response is taken
  // only at its rising edge, while fclk holds it
  always_ff @(posedge clk) begin
    ring_ack <= ack_synced;
  end

endmodule
