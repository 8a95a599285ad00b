// Reorder buffer write port select

module xbar_rob_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       pin_claim,
  input  logic [1:0]       flush_claim,
  input  logic [1:0]       claim_write,
  input  logic [1:0][6:0]  claim_addr,
  input  logic [1:0][63:0] claim_data,
  input  logic [1:0][1:0]  claim_resp,
  output logic [1:0]       won,
  output logic             rob_write,
  output logic [6:0]       rob_write_addr,
  output logic [63:0]      rob_write_data,
  output logic [1:0]       rob_write_resp
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic second_first;
  logic any_pin;
  logic pin_pick;
  logic flush_pick;

  // beats from the pins go ahead of error beats, and two targets alternate
  assign any_pin = |pin_claim;
  assign pin_pick = pin_claim[1] && (!pin_claim[0] || second_first);
  assign flush_pick = flush_claim[1] && (!flush_claim[0] || second_first);
  assign won[0] = any_pin ? (pin_claim[0] && !pin_pick) : (flush_claim[0] && !flush_pick);
  assign won[1] = any_pin ? pin_pick : flush_pick;

  assign rob_write = (won[0] && claim_write[0]) || (won[1] && claim_write[1]);
  assign rob_write_addr = won[1] ? claim_addr[1] : claim_addr[0];

  // select data from the pins alone, so that error beats write zero
  assign rob_write_data = any_pin ? claim_data[pin_pick] : 64'd0;
  assign rob_write_resp = any_pin ? claim_resp[pin_pick] : SLVERR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_first <= 1'b0;
    end else if ((&pin_claim) || (!any_pin && (&flush_claim))) begin
      second_first <= !second_first;
    end
  end

endmodule
