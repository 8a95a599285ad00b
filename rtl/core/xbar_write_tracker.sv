// Initiator write tracker

module xbar_write_tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      initiator_index,

  input  logic            s2_valid,
  output logic            s2_ready,
  input  logic [72:0]     s2_request,
  input  logic            s2_allowed,
  input  logic            reg_allow,
  output logic            reg_take,
  output logic [8:0]      reg_beats,
  input  logic [1:0]      blocked,
  input  logic [1:0]      isolated,

  output logic [1:0]      request,
  output logic [74:0]     request_payload,
  output logic [1:0]      request_entry,
  input  logic [1:0]      grant,

  input  logic [3:0]      complete,
  input  logic [3:0][1:0] complete_resp,
  input  logic [1:0]      drop_valid,
  input  logic [1:0][1:0] drop_index,

  input  logic            w_valid,
  output logic            w_ready,
  output logic [1:0]      offer,
  output logic            offer_last,
  input  logic [1:0]      take,

  output logic [7:0]      i_bid,
  output logic [1:0]      i_bresp,
  output logic            i_bvalid,
  input  logic            i_bready
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic [7:0]  s2_len;
  logic        s2_target;
  logic        admit_error;
  logic        admit_normal;

  // write-response buffer
  logic [3:0][7:0] entry_id;
  logic [3:0][7:0] entry_len;
  logic [3:0]      entry_target;
  logic [3:0]      entry_granted;
  logic [3:0]      entry_drop;
  logic [3:0]      entry_done;
  logic [3:0][1:0] entry_resp;
  logic [3:0]      entry_wdone;
  logic [2:0]      tail_ptr;
  logic [2:0]      b_ptr;
  logic [2:0]      w_ptr;
  logic            entry_free;

  // request register towards the arbiters
  logic        aw3_valid;
  logic        aw3_target;
  logic [1:0]  aw3_entry;
  logic [72:0] aw3_request;
  logic        abort;
  logic        granted;

  // write data side
  logic [1:0]  w_index;
  logic        w_pending;
  logic        drop_mode;
  logic [7:0]  w_beat;
  logic        w_last;

  // response side
  logic [1:0]  b_index;
  logic        b_ready_entry;
  logic        b_load;

  assign s2_len = s2_request[55:48];
  assign s2_target = !s2_request[47];
  assign entry_free = ((tail_ptr - b_ptr) != 3'd4);

  // admit in request order
  assign admit_error = s2_valid && !aw3_valid && entry_free && (!s2_allowed || blocked[s2_target]);
  assign admit_normal = s2_valid && !aw3_valid && entry_free && s2_allowed && !blocked[s2_target] && reg_allow;
  assign s2_ready = admit_error || admit_normal;
  assign reg_take = admit_normal;
  assign reg_beats = {1'b0, s2_len} + 9'd1;

  assign abort = aw3_valid && blocked[aw3_target];
  assign granted = aw3_valid && grant[aw3_target];

  assign request[0] = aw3_valid && !aw3_target;
  assign request[1] = aw3_valid && aw3_target;
  assign request_payload = {aw3_request[72:8], initiator_index, aw3_request[7:0]};
  assign request_entry = aw3_entry;

  // route W beats of the oldest open write
  assign w_index = w_ptr[1:0];
  assign w_pending = (tail_ptr != w_ptr);
  assign drop_mode = entry_drop[w_index] || isolated[entry_target[w_index]];
  assign w_last = (w_beat == entry_len[w_index]);
  assign offer[0] = w_valid && w_pending && !drop_mode && entry_granted[w_index] && !entry_target[w_index];
  assign offer[1] = w_valid && w_pending && !drop_mode && entry_granted[w_index] && entry_target[w_index];
  assign offer_last = w_last;
  assign w_ready = (w_valid && w_pending && drop_mode) || (|(take & offer));

  // answer in request order once the data is taken
  assign b_index = b_ptr[1:0];
  assign b_ready_entry = (tail_ptr != b_ptr) && entry_done[b_index] && entry_wdone[b_index];
  assign b_load = b_ready_entry && (!i_bvalid || i_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw3_valid <= 1'b0;
      aw3_target <= 1'b0;
      aw3_entry <= '0;
      aw3_request <= '0;
    end else begin
      if (abort || granted) begin
        aw3_valid <= 1'b0;
      end else if (admit_normal) begin
        aw3_valid <= 1'b1;
        aw3_target <= s2_target;
        aw3_entry <= tail_ptr[1:0];
        aw3_request <= s2_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_id <= '0;
      entry_len <= '0;
      entry_target <= '0;
      entry_granted <= '0;
      entry_drop <= '0;
      entry_done <= '0;
      entry_resp <= '0;
      entry_wdone <= '0;
      tail_ptr <= '0;
      b_ptr <= '0;
      w_ptr <= '0;
      w_beat <= '0;
    end else begin
      // allocate at admission
      if (admit_error || admit_normal) begin
        entry_id[tail_ptr[1:0]] <= s2_request[7:0];
        entry_len[tail_ptr[1:0]] <= s2_len;
        entry_target[tail_ptr[1:0]] <= s2_target;
        entry_granted[tail_ptr[1:0]] <= 1'b0;
        entry_drop[tail_ptr[1:0]] <= admit_error;
        entry_done[tail_ptr[1:0]] <= admit_error;
        entry_resp[tail_ptr[1:0]] <= admit_error ? SLVERR : 2'b00;
        entry_wdone[tail_ptr[1:0]] <= 1'b0;
        tail_ptr <= tail_ptr + 3'd1;
      end

      if (granted) begin
        entry_granted[aw3_entry] <= 1'b1;
      end

      // a request for a blocked target is answered without being sent
      if (abort) begin
        entry_drop[aw3_entry] <= 1'b1;
        entry_done[aw3_entry] <= 1'b1;
        entry_resp[aw3_entry] <= SLVERR;
      end

      for (int k = 0; k < 4; k++) begin
        if (complete[k]) begin
          entry_done[k] <= 1'b1;
          entry_resp[k] <= complete_resp[k];
        end
      end

      // Mark every burst that a target gave up waiting for. Both targets can give up
      // on this initiator in one cycle.
      for (int t = 0; t < 2; t++) begin
        if (drop_valid[t]) begin
          entry_drop[drop_index[t]] <= 1'b1;
        end
      end

      // count beats to find the burst end
      if (w_ready) begin
        if (w_last) begin
          w_beat <= '0;
          entry_wdone[w_index] <= 1'b1;
          w_ptr <= w_ptr + 3'd1;
        end else begin
          w_beat <= w_beat + 8'd1;
        end
      end

      if (b_load) begin
        b_ptr <= b_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_bvalid <= 1'b0;
      i_bid <= '0;
      i_bresp <= '0;
    end else if (b_load) begin
      i_bvalid <= 1'b1;
      i_bid <= entry_id[b_index];
      i_bresp <= entry_resp[b_index];
    end else if (i_bready) begin
      i_bvalid <= 1'b0;
    end
  end

endmodule
