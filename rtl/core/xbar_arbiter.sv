// Round-robin arbiter and request switch

module xbar_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      request,
  input  logic [3:0][74:0] payload,
  input  logic            credit_ok,
  input  logic            blocked,
  output logic [3:0]      grant,
  output logic [1:0]      grant_index,
  output logic            out_valid,
  input  logic            out_ready,
  output logic [74:0]     out_payload
);

  logic [1:0]  pointer;
  logic [3:0]  pick;
  logic [1:0]  pick_index;
  logic        load;
  logic [74:0] selected;

  // pick the first requester at or after the pointer
  always_comb begin
    pick = '0;
    pick_index = '0;
    for (int k = 3; k >= 0; k--) begin
      if (request[2'(pointer + 2'(k))]) begin
        pick = '0;
        pick[2'(pointer + 2'(k))] = 1'b1;
        pick_index = 2'(pointer + 2'(k));
      end
    end
  end

  // grant only into an empty output register
  assign load = (|request) && !out_valid && credit_ok && !blocked;
  assign grant = load ? pick : 4'd0;
  assign grant_index = pick_index;

  always_comb begin
    selected = '0;
    for (int i = 0; i < 4; i++) begin
      selected = selected | (pick[i] ? payload[i] : 75'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      out_valid <= 1'b0;
      out_payload <= '0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        out_payload <= selected;
        pointer <= pick_index + 2'd1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
