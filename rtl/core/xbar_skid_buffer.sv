// Port input skid buffer

module xbar_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_free;
  logic             skid_valid_next;

  assign accept = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      in_ready <= 1'b0;
    end else begin
      // refill the output from the skid entry first
      if (out_free) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_data <= skid_data;
        end else begin
          out_valid <= accept;
          if (accept) begin
            out_data <= in_data;
          end
        end
      end else if (accept) begin
        skid_data <= in_data;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

endmodule
