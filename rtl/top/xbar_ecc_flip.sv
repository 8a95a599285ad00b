// ECC injection mask

module xbar_ecc_flip #(
  parameter int WIDTH = 72
) (
  input  logic             enable,
  input  logic [7:0]       bit_index,
  input  logic             double,
  output logic [WIDTH-1:0] mask
);

  // Flip the chosen bit and, for a double error, the one above it
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      mask[k] = enable && (32'(bit_index) == k || (double && 32'(bit_index) + 1 == k));
    end
  end

endmodule
