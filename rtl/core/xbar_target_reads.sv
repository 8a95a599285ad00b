// Target read tracker

module xbar_target_reads (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grant,
  input  logic [9:0]  grant_id,
  input  logic [6:0]  grant_slot,
  input  logic [8:0]  grant_beats,
  output logic        credit_ok,

  input  logic        ar_valid,
  input  logic        ar_ready,
  input  logic [15:0] accept_limit,
  input  logic        isolated,
  input  logic [3:0]  initiator_busy,
  output logic        ar_blocked,
  output logic        accept_expired,
  output logic        read_owed,

  input  logic        r_pin_valid,
  input  logic        r_pin_ready,
  input  logic        r_pin_last,

  input  logic        r_valid,
  input  logic [9:0]  r_id,
  input  logic        r_last,
  output logic        r_pop,

  output logic        pin_claim,
  output logic        flush_claim,
  output logic [1:0]  flush_initiator,
  output logic        claim_write,
  output logic [6:0]  claim_addr,
  input  logic        claim_won
);

  logic [3:0]       entry_valid;
  logic [3:0][9:0]  entry_id;
  logic [3:0][6:0]  entry_slot;
  logic [3:0][8:0]  entry_remaining;
  logic [3:0]       entry_discard;
  logic [3:0]       entry_flush;
  logic [3:0]       entry_returned;
  logic [3:0][3:0]  older;
  logic [1:0]       presented;
  logic [15:0]      accept_count;
  logic [2:0]       outstanding;

  logic [3:0]  match;
  logic [3:0]  owner;
  logic        owner_found;
  logic [1:0]  owner_index;
  logic [3:0]  closing;
  logic        owner_closing;
  logic        pin_write;
  logic [3:0]  flush_ready;
  logic [1:0]  flush_index;
  logic        any_free;
  logic [1:0]  free_index;
  logic [1:0]  alloc_index;
  logic        accepted;
  logic        waiting;
  logic        returned;

  // Keep an entry past its last beat from the pins while error beats are still
  // owed for it, as for a read accepted after its acceptance timeout. It matches
  // no later beat, so a newer read with the same ID gets its own data.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      closing[k] = (entry_remaining[k] == 9'd0) || (!entry_discard[k] && (entry_remaining[k] == 9'd1));
    end
  end

  // find the oldest entry with the beat's ID
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      match[k] = entry_valid[k] && !entry_returned[k] && (entry_id[k] == r_id);
    end
    for (int k = 0; k < 4; k++) begin
      owner[k] = match[k];
      for (int j = 0; j < 4; j++) begin
        if ((j != k) && match[j] && older[j][k]) begin
          owner[k] = 1'b0;
        end
      end
    end
    owner_found = |owner;
    owner_closing = |(owner & closing);
    owner_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (owner[k]) begin
        owner_index = 2'(k);
      end
    end
  end

  // pick an entry to answer with error beats, skipping initiators that take
  // a beat from the other target's pins this cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      flush_ready[k] = entry_valid[k] && (entry_flush[k] || isolated) && (entry_remaining[k] != 9'd0)
                       && !initiator_busy[entry_id[k][9:8]];
    end
    flush_index = '0;
    for (int k = 3; k >= 0; k--) begin
      if (flush_ready[k]) begin
        flush_index = 2'(k);
      end
    end
    any_free = !(&entry_valid);
    free_index = '0;
    for (int k = 3; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        free_index = 2'(k);
      end
    end
  end

  assign pin_claim = r_valid && !isolated;
  assign pin_write = owner_found && !entry_discard[owner_index] && (entry_remaining[owner_index] != 9'd0);
  assign flush_claim = !pin_claim && (|flush_ready);

  assign flush_initiator = entry_id[flush_index][9:8];
  assign claim_write = pin_claim ? pin_write : 1'b1;
  assign claim_addr = pin_claim ? entry_slot[owner_index] : entry_slot[flush_index];

  // late beats are taken and dropped while isolated
  assign r_pop = r_valid && (isolated || claim_won);

  // return a credit with the last beat
  assign credit_ok = any_free || (r_valid && r_last && claim_won && owner_closing);
  assign alloc_index = any_free ? free_index : owner_index;

  assign accepted = ar_valid && ar_ready;
  assign waiting = ar_valid && !ar_ready && !ar_blocked;
  assign accept_expired = waiting && (accept_limit != 16'd0) && (accept_count == accept_limit - 16'd1);

  // Count the reads that the target has accepted and not ended with rlast at its
  // pins. Beats waiting inside the block and cycles with rready low are not the
  // target's delay.
  assign returned = r_pin_valid && r_pin_ready && r_pin_last && (outstanding != 3'd0);
  assign read_owed = !isolated && r_pin_ready && (outstanding != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_id <= '0;
      entry_slot <= '0;
      entry_remaining <= '0;
      entry_discard <= '0;
      entry_flush <= '0;
      entry_returned <= '0;
      older <= '0;
      presented <= '0;
      accept_count <= '0;
      outstanding <= '0;
      ar_blocked <= 1'b0;
    end else begin
      // advance the owner of a beat at the pins
      if (pin_claim && claim_won && owner_found) begin
        if (pin_write) begin
          entry_slot[owner_index] <= entry_slot[owner_index] + 7'd1;
          entry_remaining[owner_index] <= entry_remaining[owner_index] - 9'd1;
        end
        if (r_last && owner_closing) begin
          entry_valid[owner_index] <= 1'b0;
        end
        if (r_last && !owner_closing) begin
          entry_returned[owner_index] <= 1'b1;
        end
      end

      // advance an entry answered with error beats
      if (flush_claim && claim_won) begin
        entry_slot[flush_index] <= entry_slot[flush_index] + 7'd1;
        entry_remaining[flush_index] <= entry_remaining[flush_index] - 9'd1;
        if (entry_returned[flush_index] && (entry_remaining[flush_index] == 9'd1)) begin
          entry_valid[flush_index] <= 1'b0;
        end
      end

      if (isolated) begin
        for (int k = 0; k < 4; k++) begin
          if (entry_remaining[k] == 9'd0) begin
            entry_valid[k] <= 1'b0;
          end
        end
      end

      // count reads at the target's pins
      outstanding <= outstanding + 3'(accepted) - 3'(returned);

      // time the presented request
      if (accept_expired) begin
        ar_blocked <= 1'b1;
        entry_flush[presented] <= 1'b1;
        entry_discard[presented] <= 1'b1;
        accept_count <= '0;
      end else if (waiting) begin
        accept_count <= accept_count + 16'd1;
      end else begin
        accept_count <= '0;
      end
      if (accepted) begin
        ar_blocked <= 1'b0;
      end

      // allocate at grant
      if (grant) begin
        entry_valid[alloc_index] <= 1'b1;
        entry_id[alloc_index] <= grant_id;
        entry_slot[alloc_index] <= grant_slot;
        entry_remaining[alloc_index] <= grant_beats;
        entry_discard[alloc_index] <= 1'b0;
        entry_flush[alloc_index] <= 1'b0;
        entry_returned[alloc_index] <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          older[alloc_index][k] <= 1'b0;
          older[k][alloc_index] <= (k != 32'(alloc_index));
        end
        presented <= alloc_index;
      end
    end
  end

endmodule
