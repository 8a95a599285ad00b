// Lockstep checker

module xbar_checker #(
  parameter int WIDTH = 1392,
  parameter int GROUP = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] main_state,
  input  logic [WIDTH-1:0] shadow_state,
  input  logic             main_in_reset,
  input  logic             shadow_in_reset,
  output logic             fault
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic                    compare_enable;
  logic [GROUPS*GROUP-1:0] difference;
  logic [GROUPS-1:0]       group_mismatch;
  logic                    reset_mismatch;

  // Compare everything but the reset states only while both copies run
  assign compare_enable = !main_in_reset && !shadow_in_reset;

  always_comb begin
    difference = '0;
    difference[WIDTH-1:0] = (main_state ^ shadow_state) & {WIDTH{compare_enable}};
  end

  // Reduce each group into a register
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_mismatch[g] <= |difference[g*GROUP +: GROUP];
    end
    reset_mismatch <= main_in_reset ^ shadow_in_reset;
  end

  // Hold the fault until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
    end else if (|group_mismatch || reset_mismatch) begin
      fault <= 1'b1;
    end
  end

endmodule
