// Ring request into fclk

module xbar_cfg_request_sync (
  input  logic        clk,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata
);

  logic req_synced;
  logic capture;

  xbar_bit_sync u_req_sync (
    .clk(clk),
    .async_in(ring_req),
    .sync_out(req_synced)
  );

  // Take the held request once, on the synchronized rising level
  assign capture = req_synced && !cfg_req;

  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_write <= ring_write;
      cfg_addr <= ring_addr;
      cfg_wdata <= ring_wdata;
    end
  end

  // Present the request a cycle after its fields. It follows the ring also
  // through an fclk reset, so that the acknowledge and response held for it
  // clear once the ring withdraws it; the configuration takes no request
  // until a cycle after the reset.
  always_ff @(posedge clk) begin
    cfg_req <= req_synced;
  end

endmodule
