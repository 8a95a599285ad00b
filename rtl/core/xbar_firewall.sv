// Firewall check for one request channel

module xbar_firewall #(
  parameter int FW_REGIONS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        write_channel,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [72:0]                 in_request,
  input  logic [FW_REGIONS-1:0][27:0] region_base,
  input  logic [FW_REGIONS-1:0][27:0] region_limit,
  input  logic [FW_REGIONS-1:0][3:0]  region_attr,
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [72:0]                 out_request,
  output logic                        out_allowed
);

  logic [39:0]           address;
  logic [7:0]            length;
  logic [2:0]            size;
  logic [1:0]            burst;
  logic                  privileged;
  logic [27:0]           page;
  logic [12:0]           burst_bytes;
  logic [11:0]           aligned_offset;
  logic [12:0]           burst_end;
  logic                  shape_ok;
  logic [FW_REGIONS-1:0] region_hit;
  logic [FW_REGIONS-1:0] region_hit_q;
  logic                  shape_ok_q;
  logic                  advance;

  assign address = in_request[47:8];
  assign length = in_request[55:48];
  assign size = in_request[58:56];
  assign burst = in_request[60:59];
  assign privileged = in_request[66];
  assign page = address[39:12];

  // check burst size and 4 KB crossing
  always_comb begin
    burst_bytes = 13'({5'd0, length} + 13'd1) << size;
    aligned_offset = {address[11:3], address[2:0] & (3'b111 << size)};
    burst_end = {1'b0, aligned_offset} + burst_bytes;
    shape_ok = (size <= 3'd3) && !((burst == 2'b01) && (burst_end > 13'd4096));
  end

  // match every region with its permission
  always_comb begin
    for (int r = 0; r < FW_REGIONS; r++) begin
      region_hit[r] = region_attr[r][0]
                      && (write_channel ? region_attr[r][2] : region_attr[r][1])
                      && (privileged || !region_attr[r][3])
                      && (page >= region_base[r])
                      && (page <= region_limit[r]);
    end
  end

  assign advance = in_valid && in_ready;
  assign in_ready = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_request <= '0;
      region_hit_q <= '0;
      shape_ok_q <= 1'b0;
    end else begin
      if (in_ready) begin
        out_valid <= in_valid;
      end
      if (advance) begin
        out_request <= in_request;
        region_hit_q <= region_hit;
        shape_ok_q <= shape_ok;
      end
    end
  end

  assign out_allowed = (|region_hit_q) && shape_ok_q;

endmodule
