// Configuration ring node

module xbar_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        is_shadow,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        requests_enabled,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error,
  input  logic        cfg_ring_inject,
  output logic        in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    SEND
  } node_state_t;

  typedef enum logic [1:0] {
    FRAME_DROP,
    FRAME_PASS,
    FRAME_TAKE
  } frame_mode_t;

  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;

  node_state_t state;
  frame_mode_t frame_mode;
  logic [2:0]  in_index;
  logic        skip_frame;
  logic        frame_start;
  logic        request_byte;
  logic        hop_zero;
  logic        take_start;
  logic        pass_start;
  logic        passing;
  logic        taking;
  logic        command_valid;
  logic        command_write;
  logic        frame_end;
  logic        frame_complete;
  logic [7:0]  pass_data;
  logic        pass_valid;
  logic [2:0]  out_index;
  logic        response_error;
  logic [31:0] response_data;
  logic        response_flip;
  logic [7:0]  response_byte;

  // Count the bytes of the incoming frame
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_in_valid) begin
      in_index <= '0;
    end else begin
      in_index <= in_index + 3'd1;
    end
  end

  // Drop whole a frame that was already under way when the reset ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_frame <= ring_in_valid;
    end else if (!ring_in_valid) begin
      skip_frame <= 1'b0;
    end
  end

  // Classify a frame by its first byte
  assign frame_start = ring_in_valid && in_index == 3'd0 && !skip_frame;
  assign request_byte = !ring_in_data[7];
  assign hop_zero = ring_in_data[6:0] == 7'd0;
  assign take_start = frame_start && request_byte && hop_zero && state == IDLE;
  assign pass_start = frame_start && !(request_byte && hop_zero) && state != SEND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_mode <= FRAME_DROP;
    end else if (frame_start) begin
      if (take_start) begin
        frame_mode <= FRAME_TAKE;
      end else if (pass_start) begin
        frame_mode <= FRAME_PASS;
      end else begin
        frame_mode <= FRAME_DROP;
      end
    end
  end

  assign passing = frame_start ? pass_start : ring_in_valid && frame_mode == FRAME_PASS;
  assign taking = frame_start ? take_start : ring_in_valid && frame_mode == FRAME_TAKE;

  // Pass frames on, one hop nearer to their node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= passing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_data <= '0;
    end else if (frame_start && request_byte) begin
      pass_data <= ring_in_data - 8'd1;
    end else begin
      pass_data <= ring_in_data;
    end
  end

  // Collect a request for this node. Every register here is reset, because the
  // rclk checker compares the request fields of the two nodes in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (taking) begin
      case (in_index)
        3'd1: begin
          command_valid <= ring_in_data == COMMAND_READ || ring_in_data == COMMAND_WRITE;
          command_write <= ring_in_data == COMMAND_WRITE;
        end
        3'd2, 3'd3: begin
          cfg_addr <= {cfg_addr[7:0], ring_in_data};
        end
        3'd4, 3'd5, 3'd6, 3'd7: begin
          cfg_wdata <= {cfg_wdata[23:0], ring_in_data};
        end
        default: begin
        end
      endcase
    end
  end

  // An unknown command gets no response
  assign frame_end = taking && in_index == 3'd7 && command_valid;

  // Raise no request from a byte sampled after rclk_rst_n fell. The enable
  // falls with the reset itself, an edge before the synchronous reset acts,
  // and reaches only the request flag and the state, so the fields stay whole.
  assign frame_complete = frame_end && requests_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else if (state == IDLE && frame_end) begin
      cfg_write <= command_write;
    end
  end

  // Request, wait for the acknowledge, then answer. The request rises only
  // while the acknowledge is low, because an fclk reset holds an acknowledge
  // until fclk sees its request withdrawn, which an rclk reset may have done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_req <= 1'b0;
      out_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_complete) begin
            state <= REQUEST;
            cfg_req <= !cfg_ack;
          end
        end
        REQUEST: begin
          if (!cfg_req) begin
            cfg_req <= !cfg_ack;
          end else if (cfg_ack) begin
            state <= RESPOND;
            cfg_req <= 1'b0;
          end
        end
        RESPOND: begin
          if (!ring_in_valid && !pass_valid) begin
            state <= SEND;
            out_index <= '0;
          end
        end
        default: begin
          out_index <= out_index + 3'd1;
          if (out_index == 3'd7) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Keep the response, read data or the data written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
      response_data <= '0;
      response_flip <= 1'b0;
    end else if (state == REQUEST && cfg_req && cfg_ack) begin
      response_error <= cfg_error;
      response_data <= cfg_write ? cfg_wdata : cfg_rdata;
      response_flip <= cfg_ring_inject && !is_shadow;
    end
  end

  always_comb begin
    case (out_index)
      3'd0: response_byte = {7'b1000000, response_flip};
      3'd1: response_byte = {7'b0000000, response_error};
      3'd2: response_byte = cfg_addr[15:8];
      3'd3: response_byte = cfg_addr[7:0];
      3'd4: response_byte = response_data[31:24];
      3'd5: response_byte = response_data[23:16];
      3'd6: response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  // Drive the ring from the response or the passing frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= state == SEND || pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else if (state == SEND) begin
      ring_out_data <= response_byte;
    end else begin
      ring_out_data <= pass_data;
    end
  end

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

endmodule
