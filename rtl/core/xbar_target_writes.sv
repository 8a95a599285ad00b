// Target write tracker

module xbar_target_writes (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 grant,
  input  logic [9:0]           grant_id,
  input  logic [1:0]           grant_entry,
  output logic                 credit_ok,
  output logic                 alloc_index,

  input  logic                 aw_valid,
  input  logic                 aw_ready,
  input  logic [15:0]          accept_limit,
  input  logic                 isolated,
  output logic                 aw_blocked,
  output logic                 accept_expired,
  output logic                 write_owed,

  input  logic                 burst_sent,
  input  logic                 sent_index,
  input  logic                 burst_error,
  input  logic                 error_index,
  output logic [1:0]           discard,
  output logic [1:0]           address_accepted,

  input  logic                 b_valid,
  input  logic [9:0]           b_id,
  input  logic [1:0]           b_resp,

  output logic [3:0][3:0]      complete,
  output logic [3:0][3:0][1:0] complete_resp
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic [1:0]      entry_valid;
  logic [1:0][9:0] entry_id;
  logic [1:0][1:0] entry_index;
  logic [1:0]      entry_sent;
  logic [1:0]      entry_error;
  logic [1:0]      entry_discard;
  logic [1:0]      entry_accepted;
  logic            first_older;
  logic            presented;
  logic [15:0]     accept_count;

  logic [1:0] match;
  logic       owner_found;
  logic       owner_index;
  logic       b_take;
  logic [1:0] unanswered;
  logic       any_free;
  logic       accepted;
  logic       waiting;

  // the oldest entry with the ID owns the response
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match[k] = entry_valid[k] && (entry_id[k] == b_id);
    end
    owner_found = |match;
    owner_index = match[1] && !(match[0] && first_older);
  end

  assign b_take = b_valid && !isolated && owner_found;
  assign any_free = !(&entry_valid);
  assign credit_ok = any_free || b_take;
  assign alloc_index = any_free ? entry_valid[0] : owner_index;
  assign discard = entry_discard;
  assign address_accepted = entry_accepted;

  assign accepted = aw_valid && aw_ready;
  assign waiting = aw_valid && !aw_ready && !aw_blocked;
  assign accept_expired = waiting && (accept_limit != 16'd0) && (accept_count == accept_limit - 16'd1);

  // A B response handshaked at the pins reaches the entry one cycle later, so the
  // entry it answers owes nothing in that cycle.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      unanswered[k] = entry_valid[k] && entry_sent[k] && entry_accepted[k]
                      && !(b_take && (owner_index == 1'(k)));
    end
  end
  assign write_owed = !isolated && (|unanswered);

  // answer the initiators
  always_comb begin
    complete = '0;
    complete_resp = '0;
    if (b_take && !entry_discard[owner_index]) begin
      complete[entry_id[owner_index][9:8]][entry_index[owner_index]] = 1'b1;
      complete_resp[entry_id[owner_index][9:8]][entry_index[owner_index]] =
        entry_error[owner_index] ? SLVERR : b_resp;
    end
    for (int k = 0; k < 2; k++) begin
      if (entry_valid[k] && !entry_discard[k]
          && (isolated || (accept_expired && (presented == 1'(k))))) begin
        complete[entry_id[k][9:8]][entry_index[k]] = 1'b1;
        complete_resp[entry_id[k][9:8]][entry_index[k]] = SLVERR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_id <= '0;
      entry_index <= '0;
      entry_sent <= '0;
      entry_error <= '0;
      entry_discard <= '0;
      entry_accepted <= '0;
      first_older <= 1'b0;
      presented <= 1'b0;
      accept_count <= '0;
      aw_blocked <= 1'b0;
    end else begin
      if (b_take) begin
        entry_valid[owner_index] <= 1'b0;
      end
      if (isolated) begin
        entry_valid <= '0;
      end

      if (burst_sent) begin
        entry_sent[sent_index] <= 1'b1;
      end
      if (burst_error) begin
        entry_error[error_index] <= 1'b1;
      end
      if (accepted) begin
        entry_accepted[presented] <= 1'b1;
        aw_blocked <= 1'b0;
      end

      // time the presented request
      if (accept_expired) begin
        aw_blocked <= 1'b1;
        entry_discard[presented] <= 1'b1;
        accept_count <= '0;
      end else if (waiting) begin
        accept_count <= accept_count + 16'd1;
      end else begin
        accept_count <= '0;
      end

      // allocate at grant
      if (grant) begin
        entry_valid[alloc_index] <= 1'b1;
        entry_id[alloc_index] <= grant_id;
        entry_index[alloc_index] <= grant_entry;
        entry_sent[alloc_index] <= 1'b0;
        entry_error[alloc_index] <= 1'b0;
        entry_discard[alloc_index] <= 1'b0;
        entry_accepted[alloc_index] <= 1'b0;
        first_older <= alloc_index;
        presented <= alloc_index;
      end
    end
  end

endmodule
