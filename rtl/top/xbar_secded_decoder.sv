// SEC-DED decoder

module xbar_secded_decoder #(
  parameter int DATA_WIDTH = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data_in,
  input  logic [CHECK_WIDTH-1:0] check_in,
  output logic [DATA_WIDTH-1:0]  data_out,
  output logic                   corrected,
  output logic                   uncorrected
);

  localparam xbar_ecc_pkg::columns_t COLUMNS = xbar_ecc_pkg::code_columns(CHECK_WIDTH);

  logic [CHECK_WIDTH-1:0] recomputed;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic [DATA_WIDTH-1:0]  data_flip;

  xbar_secded_encoder #(
    .DATA_WIDTH(DATA_WIDTH),
    .CHECK_WIDTH(CHECK_WIDTH)
  ) u_recompute (
    .data(data_in),
    .check(recomputed)
  );

  assign syndrome = recomputed ^ check_in;

  // Flip the data bit whose column matches the syndrome
  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++) begin
      data_flip[i] = syndrome == COLUMNS[i][CHECK_WIDTH-1:0];
    end
  end

  assign data_out = data_in ^ data_flip;

  // Every column has odd weight, so the parity of the stored word equals the
  // parity of the syndrome. Taking it from the word saves a level of XOR.
  assign corrected = ^{data_in, check_in};
  assign uncorrected = |syndrome && !corrected;

endmodule
