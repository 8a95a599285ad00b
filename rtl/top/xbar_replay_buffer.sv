// Write replay buffer with ECC

module xbar_replay_buffer #(
  parameter logic [2:0] UNIT = 3'd0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_strb,
  output logic [63:0] read_data,
  output logic [7:0]  read_strb,
  output logic        read_corrected,
  output logic        read_uncorrected,
  input  logic [31:0] ecc_inject,
  output logic        inject_done
);

  localparam logic [1:0] BUFFER_DATA = 2'd2;
  localparam logic [1:0] BUFFER_TAG = 2'd3;

  logic        macro_clk;
  logic [7:0]  data_check;
  logic [4:0]  strb_check;
  logic        inject_unit;
  logic        inject_data;
  logic        inject_tag;
  logic [71:0] data_flip;
  logic [12:0] tag_flip;
  logic [71:0] data_word;
  logic [12:0] tag_word;
  logic [31:0] check_word;
  logic [63:0] stored_data;
  logic [31:0] stored_check;
  logic        read_valid;
  logic [63:0] decoded_data;
  logic [7:0]  decoded_strb;
  logic        data_corrected;
  logic        data_uncorrected;
  logic        tag_corrected;
  logic        tag_uncorrected;

  // Clock
  xbar_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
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
    .DATA_WIDTH(8),
    .CHECK_WIDTH(5)
  ) u_strb_encoder (
    .data(write_strb),
    .check(strb_check)
  );

  // Flip the armed bits of the next write into this buffer
  assign inject_unit = ecc_inject[31] && ecc_inject[6:4] == UNIT;
  assign inject_data = inject_unit && ecc_inject[1:0] == BUFFER_DATA;
  assign inject_tag = inject_unit && ecc_inject[1:0] == BUFFER_TAG;
  assign inject_done = enable && write && (inject_data || inject_tag);

  xbar_ecc_flip #(
    .WIDTH(72)
  ) u_data_flip (
    .enable(inject_data),
    .bit_index(ecc_inject[15:8]),
    .double(ecc_inject[2]),
    .mask(data_flip)
  );

  xbar_ecc_flip #(
    .WIDTH(13)
  ) u_tag_flip (
    .enable(inject_tag),
    .bit_index(ecc_inject[15:8]),
    .double(ecc_inject[2]),
    .mask(tag_flip)
  );

  assign data_word = {data_check, write_data} ^ data_flip;
  assign tag_word = {strb_check, write_strb} ^ tag_flip;
  assign check_word = {11'd0, tag_word, data_word[71:64]};

  // Storage
  fakeram_256x64 u_data (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(data_word[63:0]),
    .rd_out(stored_data)
  );

  fakeram7_256x32 u_check (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(check_word),
    .rd_out(stored_check)
  );

  // Decode
  always_ff @(posedge clk) begin
    read_valid <= enable && !write;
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
    .DATA_WIDTH(8),
    .CHECK_WIDTH(5)
  ) u_strb_decoder (
    .data_in(stored_check[15:8]),
    .check_in(stored_check[20:16]),
    .data_out(decoded_strb),
    .corrected(tag_corrected),
    .uncorrected(tag_uncorrected)
  );

  // Show a word only in the cycle after its read, so no stale or unknown
  // macro output reaches the copies.
  assign read_data = decoded_data & {64{read_valid}};
  assign read_strb = decoded_strb & {8{read_valid}};
  assign read_corrected = (data_corrected || tag_corrected) && read_valid;
  assign read_uncorrected = (data_uncorrected || tag_uncorrected) && read_valid;

endmodule
