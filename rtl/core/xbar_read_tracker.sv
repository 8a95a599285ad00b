// Initiator read tracker

module xbar_read_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  initiator_index,

  input  logic        s2_valid,
  output logic        s2_ready,
  input  logic [72:0] s2_request,
  input  logic        s2_allowed,
  input  logic        reg_allow,
  output logic        reg_take,
  output logic [8:0]  reg_beats,
  input  logic [1:0]  blocked,

  output logic [1:0]  request,
  output logic [74:0] request_payload,
  output logic [6:0]  request_slot,
  output logic [8:0]  request_beats,
  input  logic [1:0]  grant,

  input  logic        rob_write,
  input  logic [6:0]  rob_write_addr,
  output logic        rob_read,
  output logic [6:0]  rob_read_addr,
  input  logic [63:0] rob_read_data,
  input  logic [1:0]  rob_read_resp,
  input  logic        rob_read_uncorrected,
  output logic        rob_data_valid,

  output logic [7:0]  i_rid,
  output logic [63:0] i_rdata,
  output logic [1:0]  i_rresp,
  output logic        i_rlast,
  output logic        i_rvalid,
  input  logic        i_rready
);

  localparam logic [1:0] SLVERR = 2'b10;
  localparam int TXN_DEPTH = 8;

  // stage three decode
  logic [7:0]  s2_id;
  logic [7:0]  s2_len;
  logic        s2_target;
  logic        s2_long;
  logic [8:0]  s2_first_beats;
  logic        busy;
  logic        txn_space;
  logic        admit_error;
  logic        admit_normal;

  // request register towards the arbiters
  logic        ar3_valid;
  logic        ar3_wait;
  logic        ar3_split;
  logic        ar3_second;
  logic        ar3_target;
  logic [72:0] ar3_request;
  logic [6:0]  ar3_slot;
  logic [6:0]  ar3_rest;
  logic [8:0]  ar3_beats;
  logic        abort;
  logic        granted;
  logic        second_alloc;
  logic [39:0] aligned_start;
  logic [39:0] second_address;

  // slot allocation
  logic [6:0]  alloc_ptr;
  logic [7:0]  free_slots;
  logic [8:0]  alloc_amount;
  logic [8:0]  release_amount;
  logic        slot_returned;

  // transaction queue
  logic [TXN_DEPTH-1:0][7:0] txn_id;
  logic [TXN_DEPTH-1:0][7:0] txn_len;
  logic [TXN_DEPTH-1:0][8:0] txn_rob_beats;
  logic [2:0]  txn_head;
  logic [2:0]  txn_tail;
  logic [3:0]  txn_count;
  logic        txn_push;
  logic        txn_pop;

  // in-order read side
  logic [127:0] slot_valid;
  logic [6:0]  head_slot;
  logic [7:0]  beat_count;
  logic        head_valid;
  logic        from_rob;
  logic        head_last;
  logic        space;
  logic        issue;
  logic        inflight;
  logic        inflight_rob;
  logic [7:0]  inflight_id;
  logic        inflight_last;

  // response queue, entry 0 drives the port
  logic [2:0]       q_valid;
  logic [2:0][74:0] q_beat;
  logic [2:0]       shift_valid;
  logic [2:0][74:0] shift_beat;
  logic [74:0]      push_beat;
  logic [2:0]       push_slot;
  logic             pop;

  assign s2_id = s2_request[7:0];
  assign s2_len = s2_request[55:48];
  assign s2_target = !s2_request[47];
  assign s2_long = (s2_request[60:59] == 2'b01) && s2_len[7];
  assign s2_first_beats = s2_long ? 9'd128 : {1'b0, s2_len} + 9'd1;

  // admit in request order, one waiting request at a time
  assign busy = ar3_valid || ar3_wait;
  assign txn_space = (txn_count != 4'(TXN_DEPTH));
  assign admit_error = s2_valid && !busy && txn_space && (!s2_allowed || blocked[s2_target]);
  assign admit_normal = s2_valid && !busy && txn_space && s2_allowed && !blocked[s2_target]
                        && reg_allow && ({1'b0, free_slots} >= s2_first_beats);
  assign s2_ready = admit_error || admit_normal;
  assign reg_take = admit_normal;
  assign reg_beats = {1'b0, s2_len} + 9'd1;

  assign ar3_beats = {1'b0, ar3_request[55:48]} + 9'd1;
  assign abort = busy && blocked[ar3_target];
  assign granted = ar3_valid && grant[ar3_target];
  assign second_alloc = ar3_wait && !abort && ({1'b0, free_slots} >= {2'b0, ar3_rest} + 9'd1);
  assign aligned_start = {ar3_request[47:11], ar3_request[10:8] & (3'b111 << ar3_request[58:56])};
  assign second_address = aligned_start + (40'd128 << ar3_request[58:56]);

  assign request[0] = ar3_valid && !ar3_target;
  assign request[1] = ar3_valid && ar3_target;
  assign request_payload = {ar3_request[72:8], initiator_index, ar3_request[7:0]};
  assign request_slot = ar3_slot;
  assign request_beats = ar3_beats;

  // read side decode
  assign head_valid = (txn_count != 4'd0);
  assign from_rob = ({1'b0, beat_count} < txn_rob_beats[txn_head]);
  assign head_last = (beat_count == txn_len[txn_head]);
  assign space = !q_valid[2] && !(q_valid[1] && inflight);
  assign issue = head_valid && space && (!from_rob || slot_valid[head_slot]);
  assign rob_read = issue && from_rob;
  assign rob_read_addr = head_slot;
  assign rob_data_valid = inflight_rob;

  assign txn_push = admit_error || admit_normal;
  assign txn_pop = issue && head_last;

  // slot accounting
  always_comb begin
    alloc_amount = '0;
    release_amount = '0;
    if (admit_normal) begin
      alloc_amount = s2_first_beats;
    end else if (second_alloc) begin
      alloc_amount = {2'b0, ar3_rest} + 9'd1;
    end
    if (abort && ar3_valid) begin
      release_amount = ar3_beats;
    end
    if (slot_returned) begin
      release_amount = release_amount + 9'd1;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar3_valid <= 1'b0;
      ar3_wait <= 1'b0;
      ar3_split <= 1'b0;
      ar3_second <= 1'b0;
      ar3_target <= 1'b0;
      ar3_request <= '0;
      ar3_slot <= '0;
      ar3_rest <= '0;
      alloc_ptr <= '0;
      free_slots <= 8'd128;
      slot_returned <= 1'b0;
    end else begin
      slot_returned <= rob_read;
      free_slots <= 8'({1'b0, free_slots} - alloc_amount + release_amount);

      // these cases exclude each other, which keeps the grant out of the slot pointer
      if (abort && ar3_valid) begin
        alloc_ptr <= alloc_ptr - ar3_beats[6:0];
      end
      if (second_alloc) begin
        ar3_slot <= alloc_ptr;
        alloc_ptr <= alloc_ptr + 7'(ar3_rest) + 7'd1;
      end
      if (admit_normal) begin
        ar3_slot <= alloc_ptr;
        alloc_ptr <= alloc_ptr + s2_first_beats[6:0];
      end

      if (abort) begin
        ar3_valid <= 1'b0;
        ar3_wait <= 1'b0;
      end else if (granted) begin
        ar3_valid <= 1'b0;
        if (ar3_split) begin
          ar3_wait <= 1'b1;
          ar3_split <= 1'b0;
          ar3_second <= 1'b1;
          ar3_request[47:8] <= second_address;
          ar3_request[55:48] <= {1'b0, ar3_rest};
        end
      end else if (second_alloc) begin
        ar3_valid <= 1'b1;
        ar3_wait <= 1'b0;
      end else if (admit_normal) begin
        ar3_valid <= 1'b1;
        ar3_split <= s2_long;
        ar3_second <= 1'b0;
        ar3_target <= s2_target;
        ar3_request <= {s2_request[72:56], s2_long ? 8'd127 : s2_len, s2_request[47:0]};
        ar3_rest <= s2_len[6:0];
      end
    end
  end

  // transaction queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txn_head <= '0;
      txn_tail <= '0;
      txn_count <= '0;
      txn_id <= '0;
      txn_len <= '0;
      txn_rob_beats <= '0;
    end else begin
      if (txn_push) begin
        txn_id[txn_tail] <= s2_id;
        txn_len[txn_tail] <= s2_len;
        txn_rob_beats[txn_tail] <= admit_normal ? {1'b0, s2_len} + 9'd1 : 9'd0;
        txn_tail <= txn_tail + 3'd1;
      end
      // an aborted request answers its beats without data
      if (abort) begin
        txn_rob_beats[txn_tail - 3'd1] <= ar3_second ? 9'd128 : 9'd0;
      end
      if (txn_pop) begin
        txn_head <= txn_head + 3'd1;
      end
      txn_count <= txn_count + 4'(txn_push) - 4'(txn_pop);
    end
  end

  // in-order read of the reorder buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head_slot <= '0;
      beat_count <= '0;
      inflight <= 1'b0;
      inflight_rob <= 1'b0;
      inflight_id <= '0;
      inflight_last <= 1'b0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (rob_write && (rob_write_addr == 7'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (rob_read && (head_slot == 7'(s))) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (rob_read) begin
        head_slot <= head_slot + 7'd1;
      end
      if (issue) begin
        beat_count <= head_last ? 8'd0 : beat_count + 8'd1;
      end
      inflight <= issue;
      inflight_rob <= rob_read;
      inflight_id <= txn_id[txn_head];
      inflight_last <= head_last;
    end
  end

  // response queue
  assign pop = q_valid[0] && i_rready;
  assign push_beat = {inflight_id,
                      inflight_last,
                      inflight_rob ? (rob_read_uncorrected ? SLVERR : rob_read_resp) : SLVERR,
                      inflight_rob ? rob_read_data : 64'd0};

  always_comb begin
    if (pop) begin
      shift_valid = {1'b0, q_valid[2:1]};
      shift_beat = {q_beat[2], q_beat[2:1]};
    end else begin
      shift_valid = q_valid;
      shift_beat = q_beat;
    end
    push_slot[0] = inflight && !shift_valid[0];
    push_slot[1] = inflight && shift_valid[0] && !shift_valid[1];
    push_slot[2] = inflight && shift_valid[1] && !shift_valid[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_beat <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        q_valid[k] <= shift_valid[k] || push_slot[k];
        q_beat[k] <= push_slot[k] ? push_beat : shift_beat[k];
      end
    end
  end

  assign i_rvalid = q_valid[0];
  assign i_rdata = q_beat[0][63:0];
  assign i_rresp = q_beat[0][65:64];
  assign i_rlast = q_beat[0][66];
  assign i_rid = q_beat[0][74:67];

endmodule
