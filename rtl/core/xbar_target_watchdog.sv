// Target response timer and isolation

module xbar_target_watchdog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] response_limit,
  input  logic        owed,
  input  logic        handshake,
  output logic        isolated,
  output logic        response_expired
);

  logic        counting;
  logic [15:0] response_count;

  assign counting = !isolated && owed && !handshake;
  assign response_expired = counting && (response_limit != 16'd0) && (response_count == response_limit - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= '0;
      isolated <= 1'b0;
    end else begin
      if (response_expired) begin
        isolated <= 1'b1;
      end
      if (counting) begin
        response_count <= response_count + 16'd1;
      end else begin
        response_count <= '0;
      end
    end
  end

endmodule
