// Target write data path

module xbar_write_path (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            grant,
  input  logic [1:0]      grant_initiator,
  input  logic [7:0]      grant_len,
  input  logic            grant_target_entry,
  input  logic [1:0]      grant_response_entry,

  input  logic [3:0]       offer,
  input  logic [3:0]       offer_last,
  input  logic [3:0][63:0] offer_data,
  input  logic [3:0][7:0]  offer_strb,
  output logic [3:0]       take,

  input  logic            isolated,
  input  logic [15:0]     response_limit,
  input  logic [1:0]      discard,
  input  logic [1:0]      address_accepted,
  input  logic [3:0]      held,
  output logic [3:0]      holding,

  output logic [63:0]     t_wdata,
  output logic [7:0]      t_wstrb,
  output logic            t_wlast,
  output logic            t_wvalid,
  input  logic            t_wready,
  output logic            w_owed,

  output logic            replay_enable,
  output logic            replay_write,
  output logic [7:0]      replay_addr,
  output logic [63:0]     replay_write_data,
  output logic [7:0]      replay_write_strb,
  input  logic [63:0]     replay_read_data,
  input  logic [7:0]      replay_read_strb,
  input  logic            replay_read_uncorrected,
  output logic            replay_data_valid,

  output logic            burst_sent,
  output logic            sent_index,
  output logic            burst_error,
  output logic            error_index,
  output logic [3:0]      abandon,
  output logic [1:0]      abandon_index,
  output logic            w_expired
);

  // write-order FIFO
  logic [1:0][1:0] order_initiator;
  logic [1:0][7:0] order_len;
  logic [1:0]      order_target_entry;
  logic [1:0][1:0] order_response_entry;
  logic [1:0]      order_started;
  logic [1:0]      order_tail;
  logic [1:0]      in_ptr;
  logic [1:0]      out_ptr;
  logic            in_active;
  logic [1:0]      in_initiator;
  logic            out_active;
  logic [1:0]      out_initiator;
  logic [7:0]      out_len;
  logic            out_entry;
  logic [7:0]      out_beat;

  // eight-beat FIFO ahead of the output register
  logic [7:0][63:0] fifo_data;
  logic [7:0][7:0]  fifo_strb;
  logic [7:0]       fifo_error;
  logic [2:0]       fifo_read;
  logic [2:0]       fifo_write;
  logic [3:0]       fifo_count;
  logic             fifo_room;
  logic             fifo_push;
  logic             fifo_pop;
  logic [63:0]      push_data;
  logic [7:0]       push_strb;
  logic             push_error;

  // replay buffer pointers
  logic [7:0] replay_write_ptr;
  logic [7:0] replay_read_ptr;
  logic [8:0] replay_count;
  logic       replay_inflight;
  logic       drain;
  logic       offered;
  logic       to_fifo;
  logic       to_replay;
  logic       take_any;
  logic       buffered;

  // output register and timeout
  logic        out_free;
  logic        filling;
  logic        load;
  logic        load_last;
  logic        head_error;
  logic [3:0]  presented_from;
  logic        presented_entry;
  logic        out_held;
  logic        second_held;
  logic        waiting;
  logic [15:0] wait_count;

  assign in_active = (order_tail != in_ptr) && !isolated;
  assign in_initiator = order_initiator[in_ptr[0]];
  assign out_active = (order_tail != out_ptr);
  assign out_initiator = order_initiator[out_ptr[0]];
  assign out_len = order_len[out_ptr[0]];
  assign out_entry = order_target_entry[out_ptr[0]];

  // replay draining has priority while it holds beats
  assign fifo_room = ({1'b0, fifo_count} + {4'd0, replay_inflight}) < 5'd8;
  assign drain = (replay_count != 9'd0) && fifo_room;
  assign offered = in_active && offer[in_initiator];
  assign to_fifo = offered && (replay_count == 9'd0) && !replay_inflight && fifo_room;
  assign to_replay = offered && !drain && !fifo_room && (replay_count != 9'd256);
  assign take_any = to_fifo || to_replay;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      take[i] = take_any && (in_initiator == 2'(i));
    end
  end

  assign replay_enable = drain || to_replay;
  assign replay_write = to_replay;
  assign replay_addr = to_replay ? replay_write_ptr : replay_read_ptr;
  assign replay_write_data = offer_data[in_initiator];
  assign replay_write_strb = offer_strb[in_initiator];
  assign replay_data_valid = replay_inflight;

  assign fifo_push = to_fifo || replay_inflight;
  assign push_data = replay_inflight ? replay_read_data : offer_data[in_initiator];
  assign push_strb = replay_inflight ? replay_read_strb : offer_strb[in_initiator];
  assign push_error = replay_inflight && replay_read_uncorrected;

  // Present a beat, a zero-strobe one included, only once the target has accepted
  // its burst's address. AXI4 lets the target hold wready until then, and a
  // presented beat must stay stable, so an acceptance timeout could not clear its
  // strobes.
  assign out_free = !t_wvalid || t_wready;
  assign load = out_free && out_active && !isolated && address_accepted[out_entry]
                && (filling || (fifo_count != 4'd0));
  assign load_last = (out_beat == out_len);
  assign fifo_pop = load && !filling;
  assign head_error = !filling && fifo_error[fifo_read];

  // owe a handshake only for a beat whose address was accepted
  assign w_owed = t_wvalid && address_accepted[presented_entry];

  // mark initiators with beats that can still be sent from here: only beats of a
  // burst whose address the target has accepted, since a beat behind an address
  // that is never accepted can not leave
  assign buffered = (fifo_count != 4'd0) || (replay_count != 9'd0) || replay_inflight;
  assign out_held = out_active && !filling && ((in_ptr != out_ptr) || buffered)
                    && address_accepted[out_entry];
  assign second_held = (order_tail == out_ptr + 2'd2) && order_started[!out_ptr[0]]
                       && address_accepted[order_target_entry[!out_ptr[0]]];
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      holding[i] = !isolated && ((t_wvalid && presented_from[i])
                                 || (out_held && (out_initiator == 2'(i)))
                                 || (second_held && (order_initiator[!out_ptr[0]] == 2'(i))));
    end
  end

  // Time a burst whose owing initiator has no beat at its port or inside the
  // block. A beat presented at the port shows in its input register one cycle
  // later, so the timer expires one cycle after its last counted cycle, and no
  // port pin enters this path.
  assign waiting = out_active && !filling && !buffered && !t_wvalid && !isolated
                   && !held[in_initiator];
  assign w_expired = waiting && (response_limit != 16'd0) && (wait_count == response_limit);

  assign burst_sent = load && load_last;
  assign sent_index = out_entry;
  assign burst_error = (load && head_error) || w_expired;
  assign error_index = out_entry;
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      abandon[i] = w_expired && (in_initiator == 2'(i));
    end
  end
  assign abandon_index = order_response_entry[in_ptr[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_initiator <= '0;
      order_len <= '0;
      order_target_entry <= '0;
      order_response_entry <= '0;
      order_started <= '0;
      order_tail <= '0;
      in_ptr <= '0;
      out_ptr <= '0;
      out_beat <= '0;
      filling <= 1'b0;
      wait_count <= '0;
    end else begin
      if (grant) begin
        order_initiator[order_tail[0]] <= grant_initiator;
        order_len[order_tail[0]] <= grant_len;
        order_target_entry[order_tail[0]] <= grant_target_entry;
        order_response_entry[order_tail[0]] <= grant_response_entry;
        order_started[order_tail[0]] <= 1'b0;
        order_tail <= order_tail + 2'd1;
      end

      if (take_any) begin
        order_started[in_ptr[0]] <= 1'b1;
      end

      if ((take_any && offer_last[in_initiator]) || w_expired) begin
        in_ptr <= in_ptr + 2'd1;
      end

      if (load) begin
        if (load_last) begin
          out_beat <= '0;
          out_ptr <= out_ptr + 2'd1;
          filling <= 1'b0;
        end else begin
          out_beat <= out_beat + 8'd1;
        end
      end

      // finish the burst with empty beats
      if (w_expired) begin
        filling <= 1'b1;
        wait_count <= '0;
      end else if (waiting) begin
        wait_count <= wait_count + 16'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      fifo_data <= '0;
      fifo_strb <= '0;
      fifo_error <= '0;
      replay_write_ptr <= '0;
      replay_read_ptr <= '0;
      replay_count <= '0;
      replay_inflight <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_data[fifo_write] <= push_data;
        fifo_strb[fifo_write] <= push_strb;
        fifo_error[fifo_write] <= push_error;
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);

      if (to_replay) begin
        replay_write_ptr <= replay_write_ptr + 8'd1;
      end
      if (drain) begin
        replay_read_ptr <= replay_read_ptr + 8'd1;
      end
      replay_count <= replay_count + 9'(to_replay) - 9'(drain);
      replay_inflight <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_wvalid <= 1'b0;
      t_wdata <= '0;
      t_wstrb <= '0;
      t_wlast <= 1'b0;
      presented_from <= '0;
      presented_entry <= 1'b0;
    end else if (load) begin
      t_wvalid <= 1'b1;
      presented_from <= filling ? 4'd0 : (4'd1 << out_initiator);
      presented_entry <= out_entry;
      t_wdata <= filling ? 64'd0 : fifo_data[fifo_read];
      t_wstrb <= (filling || head_error || discard[out_entry]) ? 8'd0 : fifo_strb[fifo_read];
      t_wlast <= load_last;
    end else if (t_wready) begin
      t_wvalid <= 1'b0;
    end
  end

endmodule
