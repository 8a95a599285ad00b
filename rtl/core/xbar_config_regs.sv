// Configuration and status registers

module xbar_config_regs #(
  parameter int FW_REGIONS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             cfg_req,
  input  logic                             cfg_write,
  input  logic [15:0]                      cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_ack,
  output logic [31:0]                      cfg_rdata,
  output logic                             cfg_error,
  output logic                             cfg_ring_inject,

  output logic [3:0][FW_REGIONS-1:0][27:0] region_base,
  output logic [3:0][FW_REGIONS-1:0][27:0] region_limit,
  output logic [3:0][FW_REGIONS-1:0][3:0]  region_attr,
  output logic [3:0][31:0]                 read_limit,
  output logic [3:0][31:0]                 write_limit,
  output logic [3:0]                       read_limit_load,
  output logic [3:0]                       write_limit_load,
  output logic [1:0][31:0]                 timeout,

  input  logic [1:0]                       isolated,
  input  logic [5:0]                       corrected_events,
  input  logic [5:0]                       uncorrected_events,
  output logic                             fault_ecc_corrected,
  output logic                             fault_ecc_uncorrected,

  output logic [31:0]                      ecc_inject,
  input  logic                             ecc_inject_done,
  output logic                             lockstep_inject,
  output logic [10:0]                      lockstep_inject_bit
);

  localparam logic [31:0] BLOCK_ID = 32'h5458_0001;

  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrected_count;
  logic        fault_arm;
  logic        fault_ring;
  logic [10:0] fault_bit;
  logic [31:0] fault_inject;
  logic        ecc_arm;
  logic [7:0]  ecc_bit;
  logic [2:0]  ecc_unit;
  logic        ecc_double;
  logic [1:0]  ecc_buffer;
  logic [2:0]  corrected_sum;
  logic [2:0]  uncorrected_sum;
  logic [16:0] corrected_total;
  logic [16:0] uncorrected_total;
  logic [5:0]  corrected_seen;
  logic [5:0]  uncorrected_seen;

  logic        decoded;
  logic        apply;
  logic        misc_space;
  logic        known;
  logic        read_only;
  logic [31:0] read_value;
  logic        region_space;
  logic [1:0]  region_initiator;
  logic [3:0]  region_index;
  logic [1:0]  region_field;
  logic        region_known;
  logic        write_ok;

  // decode the address a cycle ahead of the access, which the held request allows
  assign apply = cfg_req && !cfg_ack && decoded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded <= 1'b0;
      region_space <= 1'b0;
      misc_space <= 1'b0;
    end else begin
      decoded <= cfg_req && !cfg_ack && !apply;
      region_space <= (cfg_addr[15:8] == 8'h01);
      misc_space <= (cfg_addr[15:5] == 11'd0);
    end
  end

  assign region_initiator = cfg_addr[7:6];
  assign region_index = cfg_addr[5:2];
  assign region_field = cfg_addr[1:0];
  assign region_known = region_space && (32'(region_index) < FW_REGIONS) && (region_field != 2'd3);

  // decode and read back
  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    if (region_space) begin
      known = region_known;
      if (region_known) begin
        for (int i = 0; i < 4; i++) begin
          for (int r = 0; r < FW_REGIONS; r++) begin
            if ((region_initiator == 2'(i)) && (region_index == 4'(r))) begin
              case (region_field)
                2'd0: read_value = {4'd0, region_base[i][r]};
                2'd1: read_value = {4'd0, region_limit[i][r]};
                default: read_value = {28'd0, region_attr[i][r]};
              endcase
            end
          end
        end
      end
    end else if (misc_space) begin
      case (cfg_addr[4:0])
        5'h00: begin
          read_value = BLOCK_ID;
          read_only = 1'b1;
        end
        5'h01: begin
          read_value = {16'd0, 8'(FW_REGIONS), 6'd0, isolated};
          read_only = 1'b1;
        end
        5'h02: begin
          read_value = {16'd0, ecc_corrected_count};
          read_only = 1'b1;
        end
        5'h03: begin
          read_value = {16'd0, ecc_uncorrected_count};
          read_only = 1'b1;
        end
        5'h04: read_value = fault_inject;
        5'h05: read_value = ecc_inject;
        5'h08: read_value = timeout[0];
        5'h09: read_value = timeout[1];
        5'h10: read_value = read_limit[0];
        5'h11: read_value = read_limit[1];
        5'h12: read_value = read_limit[2];
        5'h13: read_value = read_limit[3];
        5'h14: read_value = write_limit[0];
        5'h15: read_value = write_limit[1];
        5'h16: read_value = write_limit[2];
        5'h17: read_value = write_limit[3];
        default: known = 1'b0;
      endcase
    end else begin
      known = 1'b0;
    end
  end

  assign write_ok = apply && cfg_write && known && !read_only;

  // Hold the acknowledge and its response through an fclk reset, since rclk
  // may already be taking them. They clear once the ring withdraws its
  // request, which cfg_req follows also in reset.
  always_ff @(posedge clk) begin
    if (apply) begin
      cfg_ack <= 1'b1;
      cfg_error <= !known || (cfg_write && read_only);
      if (!known || (cfg_write && read_only)) begin
        cfg_rdata <= '0;
      end else if (cfg_write) begin
        cfg_rdata <= cfg_wdata;
      end else begin
        cfg_rdata <= read_value;
      end
      cfg_ring_inject <= write_ok && misc_space && (cfg_addr[4:0] == 5'h04) && cfg_wdata[31] && cfg_wdata[30];
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
      cfg_ring_inject <= 1'b0;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_base <= '0;
      region_limit <= '0;
      region_attr <= '0;
      read_limit <= '0;
      write_limit <= '0;
      read_limit_load <= '0;
      write_limit_load <= '0;
      timeout <= '0;
    end else begin
      read_limit_load <= '0;
      write_limit_load <= '0;
      if (write_ok) begin
        for (int i = 0; i < 4; i++) begin
          for (int r = 0; r < FW_REGIONS; r++) begin
            if (region_space && (region_initiator == 2'(i)) && (region_index == 4'(r))) begin
              case (region_field)
                2'd0: region_base[i][r] <= cfg_wdata[27:0];
                2'd1: region_limit[i][r] <= cfg_wdata[27:0];
                default: region_attr[i][r] <= cfg_wdata[3:0];
              endcase
            end
          end
        end
        for (int t = 0; t < 2; t++) begin
          if (misc_space && (cfg_addr[4:0] == 5'h08 + 5'(t))) begin
            timeout[t] <= cfg_wdata;
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (misc_space && (cfg_addr[4:0] == 5'h10 + 5'(i))) begin
            read_limit[i] <= cfg_wdata;
            read_limit_load[i] <= 1'b1;
          end
          if (misc_space && (cfg_addr[4:0] == 5'h14 + 5'(i))) begin
            write_limit[i] <= cfg_wdata;
            write_limit_load[i] <= 1'b1;
          end
        end
      end
    end
  end

  // fault injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_arm <= 1'b0;
      fault_ring <= 1'b0;
      fault_bit <= '0;
      lockstep_inject <= 1'b0;
      ecc_arm <= 1'b0;
      ecc_bit <= '0;
      ecc_unit <= '0;
      ecc_double <= 1'b0;
      ecc_buffer <= '0;
    end else begin
      lockstep_inject <= 1'b0;
      if (write_ok && misc_space && (cfg_addr[4:0] == 5'h04)) begin
        fault_arm <= cfg_wdata[31];
        fault_ring <= cfg_wdata[30];
        fault_bit <= cfg_wdata[10:0];
        lockstep_inject <= cfg_wdata[31] && !cfg_wdata[30];
      end else begin
        // the flip is made in the cycle after the write
        fault_arm <= 1'b0;
      end
      if (write_ok && misc_space && (cfg_addr[4:0] == 5'h05)) begin
        ecc_arm <= cfg_wdata[31];
        ecc_bit <= cfg_wdata[15:8];
        ecc_unit <= cfg_wdata[6:4];
        ecc_double <= cfg_wdata[2];
        ecc_buffer <= cfg_wdata[1:0];
      end else if (ecc_inject_done) begin
        ecc_arm <= 1'b0;
      end
    end
  end

  assign fault_inject = {fault_arm, fault_ring, 19'd0, fault_bit};
  assign ecc_inject = {ecc_arm, 15'd0, ecc_bit, 1'b0, ecc_unit, 1'b0, ecc_double, ecc_buffer};
  assign lockstep_inject_bit = fault_inject[10:0];

  // count buffer errors a cycle after the decoders flag them
  always_comb begin
    corrected_sum = '0;
    uncorrected_sum = '0;
    for (int k = 0; k < 6; k++) begin
      corrected_sum = corrected_sum + 3'(corrected_seen[k]);
      uncorrected_sum = uncorrected_sum + 3'(uncorrected_seen[k]);
    end
    corrected_total = {1'b0, ecc_corrected_count} + 17'(corrected_sum);
    uncorrected_total = {1'b0, ecc_uncorrected_count} + 17'(uncorrected_sum);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected_count <= '0;
      ecc_uncorrected_count <= '0;
      fault_ecc_corrected <= 1'b0;
      fault_ecc_uncorrected <= 1'b0;
      corrected_seen <= '0;
      uncorrected_seen <= '0;
    end else begin
      corrected_seen <= corrected_events;
      uncorrected_seen <= uncorrected_events;
      ecc_corrected_count <= corrected_total[16] ? 16'hFFFF : corrected_total[15:0];
      ecc_uncorrected_count <= uncorrected_total[16] ? 16'hFFFF : uncorrected_total[15:0];
      fault_ecc_corrected <= |corrected_events;
      fault_ecc_uncorrected <= |uncorrected_events;
    end
  end

endmodule
