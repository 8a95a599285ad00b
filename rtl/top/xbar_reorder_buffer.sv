// Read reorder buffer with ECC

module xbar_reorder_buffer #(
  parameter logic [2:0] UNIT = 3'd0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_resp,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  output logic [1:0]  read_resp,
  output logic        read_corrected,
  output logic        read_uncorrected,
  input  logic [31:0] ecc_inject,
  output logic        inject_done
);

  localparam logic [1:0] BUFFER_DATA = 2'd0;
  localparam logic [1:0] BUFFER_TAG = 2'd1;

  logic        read_clk;
  logic        write_clk;
  logic [7:0]  data_check;
  logic [3:0]  resp_check;
  logic        inject_unit;
  logic        inject_data;
  logic        inject_tag;
  logic [71:0] data_flip;
  logic [5:0]  tag_flip;
  logic [71:0] data_word;
  logic [5:0]  tag_word;
  logic [63:0] check_word;
  logic [63:0] stored_data;
  logic [63:0] stored_check;
  logic        read_valid;
  logic [63:0] decoded_data;
  logic [1:0]  decoded_resp;
  logic        data_corrected;
  logic        data_uncorrected;
  logic        tag_corrected;
  logic        tag_uncorrected;

  // Clocks
  xbar_clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  xbar_clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // Encode
  xbar_secded_encoder #(
    .DATA_WIDTH(64),
    .CHECK_WIDTH(8)
  ) u_data_encoder (
    .data(write_data),
    .check(data_check)
  );

  xbar_secded_encoder #(
    .DATA_WIDTH(2),
    .CHECK_WIDTH(4)
  ) u_resp_encoder (
    .data(write_resp),
    .check(resp_check)
  );

  // Flip the armed bits of the next write into this buffer
  assign inject_unit = ecc_inject[31] && ecc_inject[6:4] == UNIT;
  assign inject_data = inject_unit && ecc_inject[1:0] == BUFFER_DATA;
  assign inject_tag = inject_unit && ecc_inject[1:0] == BUFFER_TAG;
  assign inject_done = write && (inject_data || inject_tag);

  xbar_ecc_flip #(
    .WIDTH(72)
  ) u_data_flip (
    .enable(inject_data),
    .bit_index(ecc_inject[15:8]),
    .double(ecc_inject[2]),
    .mask(data_flip)
  );

  xbar_ecc_flip #(
    .WIDTH(6)
  ) u_tag_flip (
    .enable(inject_tag),
    .bit_index(ecc_inject[15:8]),
    .double(ecc_inject[2]),
    .mask(tag_flip)
  );

  assign data_word = {data_check, write_data} ^ data_flip;
  assign tag_word = {resp_check, write_resp} ^ tag_flip;
  assign check_word = {50'd0, tag_word, data_word[71:64]};

  // Storage
  fakeregfile_128x64 u_data (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read),
    .raddr_in(read_addr),
    .rdata_out(stored_data),
    .wen_in(write),
    .waddr_in(write_addr),
    .wdata_in(data_word[63:0]),
    .wmask_in({64{1'b1}})
  );

  fakeregfile_128x64 u_check (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read),
    .raddr_in(read_addr),
    .rdata_out(stored_check),
    .wen_in(write),
    .waddr_in(write_addr),
    .wdata_in(check_word),
    .wmask_in({64{1'b1}})
  );

  // Decode
  always_ff @(posedge clk) begin
    read_valid <= read;
  end

  xbar_secded_decoder #(
    .DATA_WIDTH(64),
    .CHECK_WIDTH(8)
  ) u_data_decoder (
    .data_in(stored_data),
    .check_in(stored_check[7:0]),
    .data_out(decoded_data),
    .corrected(data_corrected),
    .uncorrected(data_uncorrected)
  );

  xbar_secded_decoder #(
    .DATA_WIDTH(2),
    .CHECK_WIDTH(4)
  ) u_resp_decoder (
    .data_in(stored_check[9:8]),
    .check_in(stored_check[13:10]),
    .data_out(decoded_resp),
    .corrected(tag_corrected),
    .uncorrected(tag_uncorrected)
  );

  // Show a word only in the cycle after its read, so no stale or unknown
  // macro output reaches the copies.
  assign read_data = decoded_data & {64{read_valid}};
  assign read_resp = decoded_resp & {2{read_valid}};
  assign read_corrected = (data_corrected || tag_corrected) && read_valid;
  assign read_uncorrected = (data_uncorrected || tag_uncorrected) && read_valid;

endmodule
