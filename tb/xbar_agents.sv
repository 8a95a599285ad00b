// Teslin-XBAR port models

package xbar_agents_pkg;
  import xbar_ref_pkg::*;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // AXI initiator: issues queued bursts, takes every response
  class initiator_agent;
    int          index;
    xbar_model   model;

    logic        arvalid;
    request_t    ar;
    logic        awvalid;
    request_t    aw;
    logic        wvalid;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
    logic        wlast;
    logic        rready;
    logic        bready;

    read_txn     ar_queue [$];
    write_txn    aw_queue [$];
    write_txn    w_queue [$];
    read_txn     ar_current;
    write_txn    aw_current;
    write_txn    w_current;
    int          w_beat_index;

    int          rready_percent;
    int          bready_percent;
    int          request_gap_percent;
    bit          w_with_aw;
    int          max_read_beats;
    int          max_writes_per_target;

    int          open_read_beats [$];
    int          read_beats_open;
    int          writes_open [TARGETS];
    longint      r_beats;
    longint      w_beats;

    function new(int index, xbar_model model);
      this.index = index;
      this.model = model;
      rready_percent = 100;
      bready_percent = 100;
      request_gap_percent = 0;
      w_with_aw = 1;
      max_read_beats = 0;
      max_writes_per_target = 0;
      r_beats = 0;
      w_beats = 0;
      reset();
    endfunction

    function void reset();
      ar_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      open_read_beats.delete();
      ar_current = null;
      aw_current = null;
      w_current = null;
      w_beat_index = 0;
      read_beats_open = 0;
      writes_open[0] = 0;
      writes_open[1] = 0;
      arvalid = 0;
      awvalid = 0;
      wvalid = 0;
      rready = 0;
      bready = 0;
      ar = '0;
      aw = '0;
      wdata = '0;
      wstrb = '0;
      wlast = 0;
    endfunction

    function bit idle();
      return ar_queue.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 && !arvalid && !awvalid && !wvalid;
    endfunction

    function void read(read_txn x);
      ar_queue.push_back(x);
    endfunction

    function void write(write_txn x);
      aw_queue.push_back(x);
      w_queue.push_back(x);
    endfunction

    // Handshakes at the coming edge
    function void sample(logic arready, logic awready, logic wready,
                         logic rvalid, logic [7:0] rid, logic [63:0] rdata, logic [1:0] rresp, logic rlast,
                         logic bvalid, logic [7:0] bid, logic [1:0] bresp);
      if (arvalid && arready === 1'b1) begin
        model.initiator_ar(ar_current);
        read_beats_open += ar_current.beats;
        open_read_beats.push_back(ar_current.beats);
        ar_current = null;
        arvalid = 0;
      end
      if (awvalid && awready === 1'b1) begin
        model.initiator_aw(aw_current);
        aw_current.aw_done = 1;
        writes_open[aw_current.target]++;
        aw_current = null;
        awvalid = 0;
      end
      if (wvalid && wready === 1'b1) begin
        model.initiator_w(w_current, w_beat_index);
        w_beats++;
        w_beat_index++;
        if (w_beat_index == w_current.beats) begin
          void'(w_queue.pop_front());
          w_beat_index = 0;
        end
        wvalid = 0;
      end
      if (rvalid === 1'b1 && rready) begin
        r_beats++;
        if (rlast === 1'b1 && open_read_beats.size() > 0)
          read_beats_open -= open_read_beats.pop_front();
        model.initiator_r(index, rid, rdata, rresp, rlast);
      end
      if (bvalid === 1'b1 && bready) begin
        if (model.write_order[index].size() > 0 && writes_open[model.write_order[index][0].target] > 0)
          writes_open[model.write_order[index][0].target]--;
        model.initiator_b(index, bid, bresp);
      end
    endfunction

    // Pin values for the next edge
    function void drive();
      write_txn x;
      if (!arvalid && ar_queue.size() > 0 && !chance(request_gap_percent)
          && (max_read_beats == 0 || read_beats_open == 0 || read_beats_open + ar_queue[0].beats <= max_read_beats)) begin
        ar_current = ar_queue.pop_front();
        ar = ar_current.req;
        arvalid = 1;
      end
      if (!awvalid && aw_queue.size() > 0 && !chance(request_gap_percent)
          && (max_writes_per_target == 0 || writes_open[aw_queue[0].target] < max_writes_per_target)) begin
        aw_current = aw_queue.pop_front();
        aw = aw_current.req;
        awvalid = 1;
      end
      if (!wvalid && w_queue.size() > 0) begin
        x = w_queue[0];
        if ((x.aw_done || (w_with_aw && x == aw_current)) && (x.hold_after < 0 || w_beat_index < x.hold_after)) begin
          w_current = x;
          wdata = x.data[w_beat_index];
          wstrb = x.strb[w_beat_index];
          wlast = (w_beat_index == x.beats - 1);
          wvalid = 1;
        end
      end
      rready = chance(rready_percent);
      bready = chance(bready_percent);
    endfunction
  endclass

  class target_read;
    read_part part;
    request_t req;
    longint   due;
    int       beat;
  endclass

  class target_write;
    write_txn txn;
    request_t req;
    bit       accepted;
    longint   accept_edge;
    bit       last_done;
    longint   last_edge;
  endclass

  // AXI target with a memory behind it
  class target_agent;
    int          index;
    xbar_model   model;

    logic        arready;
    logic        awready;
    logic        wready;
    logic        rvalid;
    logic [9:0]  rid;
    logic [63:0] rdata;
    logic [1:0]  rresp;
    logic        rlast;
    logic        bvalid;
    logic [9:0]  bid;
    logic [1:0]  bresp;

    int          read_latency;
    int          b_latency;
    int          arready_percent;
    int          awready_percent;
    int          wready_percent;
    int          r_gap_percent;
    bit          ar_stall;
    int          ar_accept_wait;
    bit          aw_stall;
    bit          w_stall;
    bit          r_dead;
    bit          b_dead;
    bit          reorder;
    bit          wready_needs_address;

    logic [63:0] mem [logic [36:0]];
    target_read  reads [$];
    target_read  r_current;
    target_write writes [$];
    target_write b_current;

    bit          ar_presented;
    read_part    ar_part;
    int          ar_wait;
    bit          ar_timed;
    bit          aw_presented;
    target_write aw_entry;
    int          aw_wait;
    bit          aw_timed;
    int          response_wait;
    bit          response_expired;
    bit          w_waiting;
    longint      w_first_edge;
    longint      ar_count;
    longint      aw_count;
    longint      r_beats;
    longint      w_beats;

    function new(int index, xbar_model model);
      this.index = index;
      this.model = model;
      read_latency = 10;
      b_latency = 4;
      arready_percent = 100;
      awready_percent = 100;
      wready_percent = 100;
      r_gap_percent = 0;
      ar_stall = 0;
      ar_accept_wait = -1;
      aw_stall = 0;
      w_stall = 0;
      r_dead = 0;
      b_dead = 0;
      reorder = 0;
      wready_needs_address = 0;
      ar_count = 0;
      aw_count = 0;
      r_beats = 0;
      w_beats = 0;
      reset();
    endfunction

    // Memory keeps its contents across a reset
    function void reset();
      reads.delete();
      writes.delete();
      r_current = null;
      b_current = null;
      ar_presented = 0;
      ar_part = null;
      ar_wait = 0;
      ar_timed = 0;
      aw_presented = 0;
      aw_entry = null;
      aw_wait = 0;
      aw_timed = 0;
      response_wait = 0;
      response_expired = 0;
      w_waiting = 0;
      w_first_edge = 0;
      arready = 0;
      awready = 0;
      wready = 0;
      rvalid = 0;
      rid = '0;
      rdata = '0;
      rresp = '0;
      rlast = 0;
      bvalid = 0;
      bid = '0;
      bresp = '0;
    endfunction

    function bit idle();
      return reads.size() == 0 && writes.size() == 0 && !rvalid && !bvalid;
    endfunction

    function logic [63:0] fill_pattern(logic [36:0] word);
      return {word[31:0] ^ 32'hC3A5_0F1E, ~word[31:0] + 32'(index * 32'h1357_9BDF)};
    endfunction

    function logic [63:0] peek(logic [39:0] address);
      logic [36:0] word;
      word = address[39:3];
      return mem.exists(word) ? mem[word] : fill_pattern(word);
    endfunction

    function void poke(logic [39:0] address, logic [63:0] data, logic [7:0] strobes);
      logic [36:0] word;
      logic [63:0] value;
      word = address[39:3];
      value = peek(address);
      for (int b = 0; b < 8; b++)
        if (strobes[b])
          value[8*b +: 8] = data[8*b +: 8];
      mem[word] = value;
    endfunction

    // Whether the burst of the next W beat has had its address accepted
    function bit w_address_accepted();
      write_txn x;
      if (model.w_pending[index].size() != 0 || model.w_order[index].size() == 0)
        return 0;
      x = model.w_order[index][0];
      foreach (writes[n])
        if (writes[n].txn == x)
          return writes[n].accepted;
      return 0;
    endfunction

    function int clamp_limit(int limit);
      return (limit > 3) ? limit - 3 : 1;
    endfunction

    // Handshakes at the coming edge
    function void sample(logic arvalid, request_t ar, logic awvalid, request_t aw,
                         logic wvalid, logic [63:0] wdata, logic [7:0] wstrb, logic wlast,
                         logic rready, logic bready);
      bit          handshake;
      bit          owed;
      target_read  tr;
      target_write tw;
      w_beat       b;
      int          limit;
      bit          w_accepted;
      handshake = 0;

      // Handshakes owed over the cycle before this edge, none while the block holds the ready low
      w_accepted = w_address_accepted();
      owed = (reads.size() > 0 && rready === 1'b1) || (wvalid === 1'b1 && w_accepted);
      foreach (writes[n])
        if (writes[n].accepted && writes[n].last_done && bready === 1'b1)
          owed = 1;

      // AR channel
      if (arvalid === 1'b1) begin
        if (!ar_presented) begin
          ar_part = model.target_ar(index, ar);
          ar_presented = 1;
          ar_wait = 0;
          ar_timed = 0;
        end
        if (arready) begin
          tr = new();
          tr.part = ar_part;
          tr.req = ar;
          tr.due = now + read_latency;
          tr.beat = 0;
          reads.push_back(tr);
          ar_count++;
          ar_accept_wait = -1;
          if (ar_timed)
            model.ar_blocked[index] = 0;
          ar_presented = 0;
        end else begin
          ar_wait++;
          limit = int'(model.cfg.timeout[index][15:0]);
          if (limit != 0 && !ar_timed && ar_wait == clamp_limit(limit)) begin
            ar_timed = 1;
            model.acceptance_timeout_read(index, ar_part);
          end
        end
      end

      // AW channel
      if (awvalid === 1'b1) begin
        if (!aw_presented) begin
          tw = new();
          tw.txn = model.target_aw(index, aw);
          tw.req = aw;
          tw.accepted = 0;
          tw.last_done = 0;
          writes.push_back(tw);
          aw_entry = tw;
          aw_presented = 1;
          aw_wait = 0;
          aw_timed = 0;
        end
        if (awready) begin
          aw_entry.accepted = 1;
          aw_entry.accept_edge = now;
          if (aw_entry.txn != null)
            aw_entry.txn.address_accepted = 1;
          aw_count++;
          if (aw_timed)
            model.aw_blocked[index] = 0;
          aw_presented = 0;
        end else begin
          aw_wait++;
          limit = int'(model.cfg.timeout[index][15:0]);
          if (limit != 0 && !aw_timed && aw_wait == clamp_limit(limit)) begin
            aw_timed = 1;
            model.acceptance_timeout_write(index, aw_entry.txn);
          end
        end
      end

      // W channel into the memory, each beat only once its address is accepted
      if (wvalid === 1'b1 && !w_waiting) begin
        if (!w_address_accepted())
          fail($sformatf("%s W beat (wstrb %02h wlast %0d) presented before the address of its burst was accepted",
                         target_name(index), wstrb, wlast));
        w_waiting = 1;
        w_first_edge = now;
      end
      if (wvalid === 1'b1 && wready) begin
        model.target_w(index, wdata, wstrb, wlast, w_first_edge);
        w_beats++;
        handshake = 1;
        w_waiting = 0;
      end
      while (model.w_matched[index].size() > 0) begin
        b = model.w_matched[index].pop_front();
        poke(beat_address(b.txn.req, b.beat), b.data, b.strb);
        if (b.beat == b.txn.beats - 1) begin
          foreach (writes[n]) begin
            if (writes[n].txn == b.txn && !writes[n].last_done) begin
              writes[n].last_done = 1;
              writes[n].last_edge = now;
              break;
            end
          end
        end
      end

      // R channel
      if (rvalid && rready === 1'b1) begin
        model.target_r(r_current.part, rdata, rresp);
        r_beats++;
        handshake = 1;
        r_current.beat++;
        if (r_current.beat > int'(r_current.req.len)) begin
          foreach (reads[n]) begin
            if (reads[n] == r_current) begin
              reads.delete(n);
              break;
            end
          end
          r_current = null;
        end
        rvalid = 0;
      end

      // B channel
      if (bvalid && bready === 1'b1) begin
        model.target_b(b_current.txn, bresp);
        handshake = 1;
        foreach (writes[n]) begin
          if (writes[n] == b_current) begin
            writes.delete(n);
            break;
          end
        end
        b_current = null;
        bvalid = 0;
      end

      // Mirror of the response timer
      if (owed && !handshake)
        response_wait++;
      else
        response_wait = 0;
      limit = int'(model.cfg.timeout[index][31:16]);
      if (limit != 0 && !response_expired && !model.isolated[index] && response_wait == clamp_limit(limit)) begin
        response_expired = 1;
        model.expect_isolation(index, now, now + 16);
      end
    endfunction

    // Pin values for the next edge
    function void drive();
      int candidates [$];
      bit older;
      longint next_edge;
      next_edge = now + 1;
      // Hold a delayed acceptance until the AR has waited its cycles
      if (ar_accept_wait >= 0)
        arready = ar_presented && ar_wait >= ar_accept_wait;
      else
        arready = !ar_stall && chance(arready_percent);
      awready = !aw_stall && chance(awready_percent);
      wready = !w_stall && chance(wready_percent) && (!wready_needs_address || w_address_accepted());

      if (!rvalid) begin
        if (r_current == null && !r_dead) begin
          candidates.delete();
          foreach (reads[n]) begin
            if (reads[n].due <= next_edge) begin
              older = 0;
              for (int m = 0; m < n; m++)
                if (reads[m].req.id == reads[n].req.id)
                  older = 1;
              if (!older)
                candidates.push_back(n);
            end
            if (!reorder)
              break;
          end
          if (candidates.size() > 0)
            r_current = reads[candidates[reorder ? $urandom % candidates.size() : 0]];
        end
        if (r_current != null && !r_dead && !chance(r_gap_percent)) begin
          rvalid = 1;
          rid = r_current.req.id;
          rdata = peek(beat_address(r_current.req, r_current.beat)) & lane_bits(beat_lanes(r_current.req, r_current.beat));
          rresp = RESP_OKAY;
          rlast = (r_current.beat == int'(r_current.req.len));
        end
      end

      if (!bvalid && !b_dead) begin
        foreach (writes[n]) begin
          if (writes[n].accepted && writes[n].last_done
              && ((writes[n].last_edge > writes[n].accept_edge) ? writes[n].last_edge : writes[n].accept_edge) + b_latency <= next_edge) begin
            b_current = writes[n];
            bvalid = 1;
            bid = writes[n].req.id;
            bresp = RESP_OKAY;
            break;
          end
        end
      end
    endfunction
  endclass

  // Ring master: sends request frames, collects what the node sends on
  class ring_agent;
    logic        in_valid;
    logic [7:0]  in_data;
    logic [9:0]  tx [$];
    longint      sent_edges [$];
    logic [7:0]  rx [$];
    logic [63:0] frames [$];
    longint      frame_edges [$];
    longint      first_byte_edges [$];
    longint      edge_count;
    longint      rx_first_edge;
    bit          allow_partial;

    function new();
      edge_count = 0;
      allow_partial = 0;
      reset();
    endfunction

    function void reset();
      tx.delete();
      rx.delete();
      in_valid = 0;
      in_data = '0;
    endfunction

    function void send(logic [63:0] frame);
      for (int k = 0; k < 8; k++)
        tx.push_back({k == 0, 1'b1, frame[63 - 8*k -: 8]});
    endfunction

    function void gap(int cycles);
      for (int k = 0; k < cycles; k++)
        tx.push_back(10'h000);
    endfunction

    function void sample(logic out_valid, logic [7:0] out_data);
      logic [63:0] frame;
      if (out_valid === 1'b1) begin
        if (rx.size() == 0)
          rx_first_edge = edge_count;
        rx.push_back(out_data);
        if (rx.size() == 8) begin
          frame = '0;
          foreach (rx[k])
            frame[63 - 8*k -: 8] = rx[k];
          frames.push_back(frame);
          frame_edges.push_back(edge_count);
          first_byte_edges.push_back(rx_first_edge);
          rx.delete();
        end
      end else begin
        if (out_valid !== 1'b0)
          fail("ring_out_valid is unknown");
        if (rx.size() != 0 && !allow_partial)
          fail($sformatf("ring_out frame ended after %0d bytes", rx.size()));
        rx.delete();
      end
    endfunction

    function void clear_frames();
      frames.delete();
      frame_edges.delete();
      first_byte_edges.delete();
      sent_edges.delete();
    endfunction

    // The byte driven now is taken by the node at next_edge
    function void drive(longint next_edge);
      logic [9:0] next;
      if (tx.size() > 0) begin
        next = tx.pop_front();
        if (next[9])
          sent_edges.push_back(next_edge);
        in_valid = next[8];
        in_data = next[7:0];
      end else begin
        in_valid = 0;
        in_data = '0;
      end
    endfunction
  endclass

endpackage
