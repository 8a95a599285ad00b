// SEC-DED code columns

package xbar_ecc_pkg;

  localparam int MAX_DATA_WIDTH = 64;

  typedef logic [MAX_DATA_WIDTH-1:0][7:0] columns_t;

  // Take odd-weight columns of three or more ones, lightest first
  function automatic columns_t code_columns(int check_width);
    columns_t columns;
    int found;
    int ones;
    columns = '0;
    found = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        ones = 0;
        for (int position = 0; position < 8; position++) begin
          ones += (value >> position) & 1;
        end
        if (ones == weight && value < (1 << check_width) && found < MAX_DATA_WIDTH) begin
          columns[found] = 8'(value);
          found++;
        end
      end
    end
    return columns;
  endfunction

endpackage
