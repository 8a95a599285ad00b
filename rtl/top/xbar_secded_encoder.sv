// SEC-DED encoder

module xbar_secded_encoder #(
  parameter int DATA_WIDTH = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  localparam xbar_ecc_pkg::columns_t COLUMNS = xbar_ecc_pkg::code_columns(CHECK_WIDTH);

  // Sum the columns of the ones
  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      check = check ^ (COLUMNS[i][CHECK_WIDTH-1:0] & {CHECK_WIDTH{data[i]}});
    end
  end

endmodule
