// Token bucket regulator

module xbar_regulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] limit,
  input  logic        load,
  input  logic        take,
  input  logic [8:0]  beats,
  output logic        allow
);

  logic [15:0]        capacity;
  logic [7:0]         refill;
  logic [7:0]         interval;
  logic signed [18:0] tokens;
  logic signed [18:0] tokens_next;
  logic [7:0]         interval_count;
  logic               refill_now;
  logic               take_delayed;
  logic [8:0]         beats_delayed;

  assign capacity = limit[15:0];
  assign refill = limit[23:16];
  assign interval = limit[31:24];
  assign refill_now = (interval_count == interval);

  always_comb begin
    tokens_next = tokens;
    if (take_delayed) begin
      tokens_next = tokens_next - signed'({10'd0, beats_delayed});
    end
    if (refill_now) begin
      tokens_next = tokens_next + signed'({11'd0, refill});
    end
    if (tokens_next > signed'({3'd0, capacity})) begin
      tokens_next = signed'({3'd0, capacity});
    end
  end

  // debit a cycle after admission to keep the admit path short, which is safe
  // because the next request of the same direction cannot be admitted sooner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_delayed <= 1'b0;
      beats_delayed <= '0;
    end else begin
      take_delayed <= take;
      beats_delayed <= beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
      interval_count <= '0;
    end else if (load) begin
      tokens <= signed'({3'd0, capacity});
      interval_count <= '0;
    end else begin
      tokens <= tokens_next;
      interval_count <= refill_now ? 8'd0 : interval_count + 8'd1;
    end
  end

  // a zero capacity turns regulation off
  assign allow = (capacity == 16'd0) || (tokens > 0);

endmodule
