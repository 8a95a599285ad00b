// Teslin-XBAR reference model and scoreboard

package xbar_ref_pkg;

  localparam int INITIATORS = 4;
  localparam int TARGETS = 2;
  localparam int FW_REGIONS = 4;
  localparam int SPLIT_BEATS = 128;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h5458_0001;

  typedef struct packed {
    logic [9:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } request_t;

  // Run state common to the bench and the models
  int unsigned error_count = 0;
  longint now = 0;
  string phase = "start";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("CHECK FAILED edge %0d (%s): %s", now, phase, message);
    if (error_count == 40)
      $display("CHECK FAILED: further failures not printed");
  endfunction

  function automatic string initiator_name(int index);
    case (index)
      0: return "cluster0";
      1: return "cluster1";
      2: return "dma";
      default: return "bridge";
    endcase
  endfunction

  function automatic string target_name(int index);
    return (index == 0) ? "ddr" : "sram";
  endfunction

  function automatic string request_text(request_t r);
    return $sformatf("id %03h addr %010h len %0d size %0d burst %0d lock %0d cache %0h prot %0d qos %0h",
                     r.id, r.addr, r.len, r.size, r.burst, r.lock, r.cache, r.prot, r.qos);
  endfunction

  function automatic int target_of(logic [39:0] address);
    return address[39] ? 0 : 1;
  endfunction

  // Address of beat k of a burst
  function automatic logic [39:0] beat_address(request_t r, int beat);
    logic [39:0] bytes;
    logic [39:0] aligned;
    logic [39:0] wrap_bytes;
    logic [39:0] wrap_base;
    bytes = 40'd1 << r.size;
    aligned = r.addr & ~(bytes - 1);
    case (r.burst)
      BURST_FIXED: return r.addr;
      BURST_WRAP: begin
        wrap_bytes = bytes * (40'(r.len) + 1);
        wrap_base = r.addr & ~(wrap_bytes - 1);
        return wrap_base + ((r.addr - wrap_base + 40'(beat) * bytes) % wrap_bytes);
      end
      default: return (beat == 0) ? r.addr : aligned + 40'(beat) * bytes;
    endcase
  endfunction

  // Byte lanes that carry data in beat k of a burst on the 8-byte bus
  function automatic logic [7:0] beat_lanes(request_t r, int beat);
    logic [39:0] address;
    int          lower;
    int          upper;
    logic [7:0]  lanes;
    address = beat_address(r, beat);
    lower = int'(address[2:0]);
    upper = int'(address[2:0] & ~3'((1 << r.size) - 1)) + (1 << r.size) - 1;
    lanes = '0;
    for (int b = lower; b <= upper && b < 8; b++)
      lanes[b] = 1'b1;
    return lanes;
  endfunction

  function automatic logic [63:0] lane_bits(logic [7:0] lanes);
    logic [63:0] bits;
    for (int b = 0; b < 8; b++)
      bits[8*b +: 8] = {8{lanes[b]}};
    return bits;
  endfunction

  // Mirror of the register file
  class xbar_config;
    logic [27:0] region_base  [INITIATORS][FW_REGIONS];
    logic [27:0] region_limit [INITIATORS][FW_REGIONS];
    logic [3:0]  region_attr  [INITIATORS][FW_REGIONS];
    logic [31:0] read_limit  [INITIATORS];
    logic [31:0] write_limit [INITIATORS];
    logic [31:0] timeout [TARGETS];
    logic [31:0] fault_inject;
    logic [31:0] ecc_inject;
    int          ecc_corrected;
    int          ecc_uncorrected;
    logic [1:0]  isolated;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < INITIATORS; i++) begin
        for (int r = 0; r < FW_REGIONS; r++) begin
          region_base[i][r] = '0;
          region_limit[i][r] = '0;
          region_attr[i][r] = '0;
        end
        read_limit[i] = '0;
        write_limit[i] = '0;
      end
      for (int t = 0; t < TARGETS; t++)
        timeout[t] = '0;
      fault_inject = '0;
      ecc_inject = '0;
      ecc_corrected = 0;
      ecc_uncorrected = 0;
      isolated = '0;
    endfunction

    // Decode a region register address into initiator, region and field
    function bit region_field(logic [15:0] address, output int initiator, output int region, output int field);
      int offset;
      initiator = 0;
      region = 0;
      field = 0;
      if (address < 16'h0100 || address >= 16'h0200)
        return 0;
      offset = int'(address) - 'h100;
      initiator = offset / 64;
      region = (offset % 64) / 4;
      field = offset % 4;
      return (field < 3) && (region < FW_REGIONS);
    endfunction

    function bit listed(logic [15:0] address);
      int i, r, f;
      if (address <= 16'h0005)
        return 1;
      if (address == 16'h0008 || address == 16'h0009)
        return 1;
      if (address >= 16'h0010 && address <= 16'h0017)
        return 1;
      return region_field(address, i, r, f);
    endfunction

    function bit writable(logic [15:0] address);
      return listed(address) && address > 16'h0003;
    endfunction

    function logic [31:0] field_mask(logic [15:0] address);
      int i, r, f;
      if (address == 16'h0004)
        return 32'hC000_07FF;
      if (address == 16'h0005)
        return 32'h8000_FF77;
      if (region_field(address, i, r, f))
        return (f == 2) ? 32'h0000_000F : 32'h0FFF_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    function logic [31:0] read(logic [15:0] address);
      int i, r, f;
      if (!listed(address))
        return '0;
      if (region_field(address, i, r, f)) begin
        case (f)
          0: return {4'b0, region_base[i][r]};
          1: return {4'b0, region_limit[i][r]};
          default: return {28'b0, region_attr[i][r]};
        endcase
      end
      case (address)
        16'h0000: return ID_VALUE;
        16'h0001: return {16'b0, 8'(FW_REGIONS), 6'b0, isolated};
        16'h0002: return (ecc_corrected > 16'hFFFF) ? 32'h0000_FFFF : 32'(ecc_corrected);
        16'h0003: return (ecc_uncorrected > 16'hFFFF) ? 32'h0000_FFFF : 32'(ecc_uncorrected);
        16'h0004: return fault_inject;
        16'h0005: return ecc_inject;
        16'h0008: return timeout[0];
        16'h0009: return timeout[1];
        default: begin
          if (address >= 16'h0010 && address <= 16'h0013)
            return read_limit[address - 16'h0010];
          return write_limit[address - 16'h0014];
        end
      endcase
    endfunction

    // Apply a write that the node acknowledged
    function void write(logic [15:0] address, logic [31:0] data);
      int i, r, f;
      logic [31:0] value;
      if (!writable(address))
        return;
      value = data & field_mask(address);
      if (region_field(address, i, r, f)) begin
        case (f)
          0: region_base[i][r] = value[27:0];
          1: region_limit[i][r] = value[27:0];
          default: region_attr[i][r] = value[3:0];
        endcase
        return;
      end
      case (address)
        16'h0004: fault_inject = value & 32'h7FFF_FFFF;
        16'h0005: ecc_inject = value;
        16'h0008: timeout[0] = value;
        16'h0009: timeout[1] = value;
        default: begin
          if (address >= 16'h0010 && address <= 16'h0013)
            read_limit[address - 16'h0010] = value;
          else
            write_limit[address - 16'h0014] = value;
        end
      endcase
    endfunction

    // Firewall decision for one request
    function bit permits(int initiator, request_t req, bit is_write);
      logic [27:0] page;
      int          bytes;
      logic [3:0]  attr;
      page = req.addr[39:12];
      if (req.size > 3)
        return 0;
      bytes = (int'(req.len) + 1) << req.size;
      if (req.burst == BURST_INCR && int'(req.addr[11:0] & ~12'((1 << req.size) - 1)) + bytes > 4096)
        return 0;
      for (int r = 0; r < FW_REGIONS; r++) begin
        attr = region_attr[initiator][r];
        if (attr[0] && page >= region_base[initiator][r] && page <= region_limit[initiator][r]
            && (is_write ? attr[2] : attr[1]) && (!attr[3] || req.prot[0]))
          return 1;
      end
      return 0;
    endfunction
  endclass

  // One read burst as the initiator issued it
  class read_txn;
    int          initiator;
    request_t    req;
    int          beats;
    int          target;
    bit          allowed;
    bit          slverr_all;
    bit          slverr_tail_ok;
    bit          in_tail;
    int          ecc_slverr_beat = -1;
    int          slverr_from = -1;
    bit          has_expected;
    logic [63:0] expected [];
    logic [63:0] data [];
    logic [1:0]  resp [];
    bit          got [];
    longint      target_edge [];
    longint      initiator_edge [];
    int          delivered;
    longint      accept_edge;
    longint      present_edge;

    function new(int initiator, request_t req);
      this.initiator = initiator;
      this.req = req;
      beats = int'(req.len) + 1;
      target = target_of(req.addr);
      data = new[beats];
      resp = new[beats];
      got = new[beats];
      target_edge = new[beats];
      initiator_edge = new[beats];
      foreach (got[k]) begin
        got[k] = 0;
        data[k] = '0;
        resp[k] = '0;
        target_edge[k] = 0;
        initiator_edge[k] = 0;
      end
      delivered = 0;
      accept_edge = 0;
      present_edge = 0;
    endfunction
  endclass

  // The target-side part of a read (split reads have two)
  class read_part;
    read_txn  txn;
    request_t req;
    int       offset;
    int       beats;
    int       returned;
    bit       discard;
    bit       timed_out;
    longint   present_edge;

    function new(read_txn txn, request_t req, int offset);
      this.txn = txn;
      this.req = req;
      this.offset = offset;
      beats = int'(req.len) + 1;
      returned = 0;
      discard = 0;
      timed_out = 0;
      present_edge = 0;
    endfunction
  endclass

  // One write burst as the initiator issued it
  class write_txn;
    int          initiator;
    request_t    req;
    int          beats;
    int          target;
    bit          allowed;
    logic [63:0] data [];
    logic [7:0]  strb [];
    int          given;
    int          sent;
    int          hold_after = -1;
    bit          aw_done;
    bit          address_accepted;
    bit          zero_strobes;
    bit          w_timeout_ok;
    bit          w_timed_out;
    bit          slverr_early;
    bit          slverr_late;
    bit          target_answered;
    logic [1:0]  target_bresp;
    bit          timed_out;
    longint      timeout_edge;
    longint      accept_edge;
    longint      present_edge;
    longint      target_b_edge;
    longint      last_given_edge;

    function new(int initiator, request_t req);
      this.initiator = initiator;
      this.req = req;
      beats = int'(req.len) + 1;
      target = target_of(req.addr);
      data = new[beats];
      strb = new[beats];
      foreach (data[k]) begin
        data[k] = '0;
        strb[k] = '1;
      end
      given = 0;
      sent = 0;
      accept_edge = 0;
      present_edge = 0;
      target_b_edge = 0;
      last_given_edge = 0;
    endfunction
  endclass

  // A W beat seen at a target, and its owner once known
  class w_beat;
    write_txn    txn;
    int          beat;
    logic [63:0] data;
    logic [7:0]  strb;
    logic        last;
    longint      present_edge;

    function new(logic [63:0] data, logic [7:0] strb, logic last);
      this.data = data;
      this.strb = strb;
      this.last = last;
      txn = null;
      beat = 0;
    endfunction
  endclass

  // Predicts every handshake at every port and compares
  class xbar_model;
    xbar_config cfg;
    read_txn    read_order  [INITIATORS][$];
    write_txn   write_order [INITIATORS][$];
    read_part   ar_expect   [TARGETS][INITIATORS][$];
    write_txn   aw_expect   [TARGETS][INITIATORS][$];
    write_txn   w_order     [TARGETS][$];
    int         w_index     [TARGETS];
    w_beat      w_pending   [TARGETS][$];
    w_beat      w_matched   [TARGETS][$];
    bit         ar_blocked  [TARGETS];
    bit         aw_blocked  [TARGETS];
    bit         isolated    [TARGETS];
    int         zero_strobe_allowance [TARGETS];
    longint     timeout_window_start [$];
    longint     timeout_window_end [$];
    longint     timeout_pulse_edges [$];
    int         w_wait [TARGETS];
    longint     isolation_window_start [TARGETS];
    longint     isolation_window_end [TARGETS];
    int         reads_done;
    int         writes_done;
    int         misses;

    function new();
      cfg = new();
      reset();
    endfunction

    // Drop everything, as the fclk reset does for the whole system
    function void reset();
      for (int i = 0; i < INITIATORS; i++) begin
        read_order[i].delete();
        write_order[i].delete();
      end
      for (int t = 0; t < TARGETS; t++) begin
        for (int i = 0; i < INITIATORS; i++) begin
          ar_expect[t][i].delete();
          aw_expect[t][i].delete();
        end
        w_order[t].delete();
        w_pending[t].delete();
        w_matched[t].delete();
        w_index[t] = 0;
        ar_blocked[t] = 0;
        aw_blocked[t] = 0;
        isolated[t] = 0;
        zero_strobe_allowance[t] = 0;
        w_wait[t] = 0;
        isolation_window_start[t] = -1;
        isolation_window_end[t] = -1;
      end
      timeout_window_start.delete();
      timeout_window_end.delete();
      timeout_pulse_edges.delete();
      cfg.reset();
    endfunction

    function request_t target_request(int initiator, request_t req);
      request_t out;
      out = req;
      out.id = {2'(initiator), req.id[7:0]};
      return out;
    endfunction

    // Initiator AR handshake
    function void initiator_ar(read_txn x);
      int       t;
      request_t first;
      request_t second;
      read_part part;
      t = x.target;
      x.accept_edge = now;
      x.allowed = cfg.permits(x.initiator, x.req, 0) && !isolated[t] && !ar_blocked[t];
      x.slverr_all = !x.allowed;
      if (!x.allowed)
        misses++;
      if (x.allowed) begin
        first = target_request(x.initiator, x.req);
        if (x.req.burst == BURST_INCR && x.req.len >= 8'(SPLIT_BEATS)) begin
          second = first;
          first.len = 8'(SPLIT_BEATS - 1);
          second.len = x.req.len - 8'(SPLIT_BEATS);
          second.addr = (x.req.addr & ~40'((1 << x.req.size) - 1)) + (40'(SPLIT_BEATS) << x.req.size);
          part = new(x, first, 0);
          ar_expect[t][x.initiator].push_back(part);
          part = new(x, second, SPLIT_BEATS);
          ar_expect[t][x.initiator].push_back(part);
        end else begin
          part = new(x, first, 0);
          ar_expect[t][x.initiator].push_back(part);
        end
      end
      read_order[x.initiator].push_back(x);
    endfunction

    // Initiator AW handshake
    function void initiator_aw(write_txn x);
      int t;
      t = x.target;
      x.accept_edge = now;
      x.allowed = cfg.permits(x.initiator, x.req, 1) && !isolated[t] && !aw_blocked[t];
      x.slverr_early = !x.allowed;
      if (!x.allowed)
        misses++;
      if (x.allowed)
        aw_expect[t][x.initiator].push_back(x);
      write_order[x.initiator].push_back(x);
    endfunction

    // Initiator W handshake
    function void initiator_w(write_txn x, int beat);
      if (beat != x.given)
        fail($sformatf("%s W beat %0d given out of order", initiator_name(x.initiator), beat));
      x.given = beat + 1;
      if (x.given == x.beats)
        x.last_given_edge = now;
    endfunction

    // Initiator R handshake
    function void initiator_r(int i, logic [7:0] id, logic [63:0] data, logic [1:0] resp, logic last);
      read_txn x;
      int      k;
      string   who;
      who = initiator_name(i);
      if (read_order[i].size() == 0) begin
        fail($sformatf("%s R beat (rid %02h rdata %016h rresp %0d) with no read outstanding", who, id, data, resp));
        return;
      end
      x = read_order[i][0];
      k = x.delivered;
      if (id !== x.req.id[7:0])
        fail($sformatf("%s R beat %0d: rid %02h, expected %02h (read order, %s)", who, k, id, x.req.id[7:0], request_text(x.req)));
      if (last !== (k == x.beats - 1))
        fail($sformatf("%s R beat %0d of %0d: rlast %0d", who, k, x.beats, last));
      if (x.slverr_all || x.in_tail || (x.slverr_from >= 0 && k >= x.slverr_from)) begin
        if (resp !== RESP_SLVERR || data !== '0)
          fail($sformatf("%s R beat %0d: rresp %0d rdata %016h, expected SLVERR with zero data (%s)", who, k, resp, data, request_text(x.req)));
      end else if (!x.got[k]) begin
        if (x.slverr_tail_ok && resp === RESP_SLVERR && data === '0)
          x.in_tail = 1;
        else
          fail($sformatf("%s R beat %0d (rresp %0d rdata %016h) before its target returned it (%s)", who, k, resp, data, request_text(x.req)));
      end else if (k == x.ecc_slverr_beat) begin
        if (resp !== RESP_SLVERR)
          fail($sformatf("%s R beat %0d: rresp %0d, expected SLVERR after a double-bit error", who, k, resp));
      end else begin
        if (resp !== x.resp[k])
          fail($sformatf("%s R beat %0d: rresp %0d, target gave %0d", who, k, resp, x.resp[k]));
        if (data !== x.data[k])
          fail($sformatf("%s R beat %0d: rdata %016h, target gave %016h (%s)", who, k, data, x.data[k], request_text(x.req)));
        if (x.has_expected && ((data ^ x.expected[k]) & lane_bits(beat_lanes(x.req, k))) !== '0)
          fail($sformatf("%s R beat %0d: rdata %016h, expected %016h on lanes %02h (%s)", who, k, data, x.expected[k],
                         beat_lanes(x.req, k), request_text(x.req)));
      end
      x.initiator_edge[k] = now;
      x.delivered++;
      if (x.delivered == x.beats) begin
        void'(read_order[i].pop_front());
        reads_done++;
      end
    endfunction

    // Initiator B handshake
    function void initiator_b(int i, logic [7:0] id, logic [1:0] resp);
      write_txn x;
      string    who;
      who = initiator_name(i);
      if (write_order[i].size() == 0) begin
        fail($sformatf("%s B (bid %02h bresp %0d) with no write outstanding", who, id, resp));
        return;
      end
      x = write_order[i][0];
      if (id !== x.req.id[7:0])
        fail($sformatf("%s B: bid %02h, expected %02h (write order, %s)", who, id, x.req.id[7:0], request_text(x.req)));
      if (x.given != x.beats)
        fail($sformatf("%s B after %0d of %0d W beats, before wlast was taken", who, x.given, x.beats));
      if (x.slverr_early || x.w_timed_out) begin
        if (resp !== RESP_SLVERR)
          fail($sformatf("%s B: bresp %0d, expected SLVERR (%s)", who, resp, request_text(x.req)));
      end else if (!x.target_answered) begin
        fail($sformatf("%s B (bresp %0d) before its target answered (%s)", who, resp, request_text(x.req)));
      end else if (x.slverr_late) begin
        if (resp !== RESP_SLVERR)
          fail($sformatf("%s B: bresp %0d, expected SLVERR after a replay double-bit error", who, resp));
      end else if (resp !== x.target_bresp) begin
        fail($sformatf("%s B: bresp %0d, target gave %0d", who, resp, x.target_bresp));
      end
      void'(write_order[i].pop_front());
      writes_done++;
    endfunction

    function bit same_request(request_t got, request_t want);
      return got === want;
    endfunction

    // First presentation of an AR at a target
    function read_part target_ar(int t, request_t req);
      int       i;
      read_part p;
      i = int'(req.id[9:8]);
      if (ar_expect[t][i].size() == 0) begin
        fail($sformatf("%s AR not predicted: %s", target_name(t), request_text(req)));
        return null;
      end
      p = ar_expect[t][i].pop_front();
      if (!same_request(req, p.req))
        fail($sformatf("%s AR: got %s, expected %s", target_name(t), request_text(req), request_text(p.req)));
      p.present_edge = now;
      if (p.offset == 0)
        p.txn.present_edge = now;
      return p;
    endfunction

    // First presentation of an AW at a target
    function write_txn target_aw(int t, request_t req);
      int       i;
      write_txn x;
      i = int'(req.id[9:8]);
      if (aw_expect[t][i].size() == 0) begin
        fail($sformatf("%s AW not predicted: %s", target_name(t), request_text(req)));
        return null;
      end
      x = aw_expect[t][i].pop_front();
      if (!same_request(req, target_request(x.initiator, x.req)))
        fail($sformatf("%s AW: got %s, expected %s", target_name(t), request_text(req), request_text(target_request(x.initiator, x.req))));
      x.present_edge = now;
      w_order[t].push_back(x);
      match_w(t);
      return x;
    endfunction

    // W beat handshake at a target
    function void target_w(int t, logic [63:0] data, logic [7:0] strb, logic last, longint present_edge);
      w_beat b;
      b = new(data, strb, last);
      b.present_edge = present_edge;
      w_pending[t].push_back(b);
      match_w(t);
    endfunction

    // Pair target W beats with granted writes in grant order
    function void match_w(int t);
      w_beat    b;
      write_txn x;
      int       k;
      string    where;
      while (w_pending[t].size() > 0 && w_order[t].size() > 0) begin
        b = w_pending[t].pop_front();
        x = w_order[t][0];
        k = w_index[t];
        b.txn = x;
        b.beat = k;
        where = $sformatf("%s W beat %0d of %s write (%s)", target_name(t), k, initiator_name(x.initiator), request_text(x.req));
        if (b.last !== (k == x.beats - 1))
          fail($sformatf("%s: wlast %0d", where, b.last));
        if (x.zero_strobes) begin
          if (b.strb !== '0)
            fail($sformatf("%s: wstrb %02h, expected zero after an acceptance timeout", where, b.strb));
        end else if (x.w_timed_out) begin
          if (b.strb !== '0)
            fail($sformatf("%s: wstrb %02h, expected zero after the W-beat timeout", where, b.strb));
        end else if (k >= x.given && !x.zero_strobes) begin
          if (x.w_timeout_ok && b.strb === '0)
            x.w_timed_out = 1;
          else
            fail($sformatf("%s: beat (wdata %016h wstrb %02h) before the initiator gave it", where, b.data, b.strb));
        end else if (b.strb === '0 && x.strb[k] !== '0 && zero_strobe_allowance[t] > 0) begin
          zero_strobe_allowance[t]--;
          x.slverr_late = 1;
        end else begin
          if (b.strb !== x.strb[k])
            fail($sformatf("%s: wstrb %02h, given %02h", where, b.strb, x.strb[k]));
          if (b.data !== x.data[k])
            fail($sformatf("%s: wdata %016h, given %016h", where, b.data, x.data[k]));
        end
        w_matched[t].push_back(b);
        x.sent++;
        w_index[t]++;
        if (w_index[t] == x.beats) begin
          void'(w_order[t].pop_front());
          w_index[t] = 0;
        end
      end
    endfunction

    // R handshake at a target, for the part the target is serving
    function void target_r(read_part p, logic [63:0] data, logic [1:0] resp);
      int k;
      if (p == null)
        return;
      k = p.offset + p.returned;
      p.returned++;
      if (p.discard || k >= p.txn.beats)
        return;
      p.txn.data[k] = data;
      p.txn.resp[k] = resp;
      p.txn.got[k] = 1;
      p.txn.target_edge[k] = now;
    endfunction

    // B handshake at a target
    function void target_b(write_txn x, logic [1:0] resp);
      if (x == null)
        return;
      x.target_answered = 1;
      x.target_bresp = resp;
      x.target_b_edge = now;
    endfunction

    // Acceptance timeout of a presented request
    function void acceptance_timeout_read(int t, read_part p);
      expect_timeout_pulse(now, now + 16);
      ar_blocked[t] = 1;
      drop_waiting_reads(t);
      if (p == null)
        return;
      p.discard = 1;
      p.timed_out = 1;
      p.txn.slverr_all = 1;
    endfunction

    function void acceptance_timeout_write(int t, write_txn x);
      expect_timeout_pulse(now, now + 16);
      aw_blocked[t] = 1;
      drop_waiting_writes(t);
      if (x == null)
        return;
      x.zero_strobes = 1;
      x.slverr_early = 1;
      x.timed_out = 1;
      x.timeout_edge = now;
    endfunction

    // Requests not yet sent to a blocked target are answered without being sent
    function void drop_waiting_reads(int t);
      read_part waiting;
      for (int i = 0; i < INITIATORS; i++) begin
        foreach (ar_expect[t][i][n]) begin
          waiting = ar_expect[t][i][n];
          if (waiting.offset == 0) begin
            waiting.txn.slverr_all = 1;
            waiting.txn.allowed = 0;
          end else if (!waiting.txn.slverr_all) begin
            waiting.txn.slverr_from = waiting.offset;
          end
        end
        ar_expect[t][i].delete();
      end
    endfunction

    function void drop_waiting_writes(int t);
      for (int i = 0; i < INITIATORS; i++) begin
        foreach (aw_expect[t][i][n]) begin
          aw_expect[t][i][n].slverr_early = 1;
          aw_expect[t][i][n].allowed = 0;
        end
        aw_expect[t][i].delete();
      end
    endfunction

    function void expect_timeout_pulse(longint first, longint last);
      timeout_window_start.push_back(first);
      timeout_window_end.push_back(last);
    endfunction

    // Beats of a burst that wait in the initiator's port, because the target's W
    // path is not yet taking that burst in
    function bit in_port_register(write_txn x);
      write_txn y;
      if (x.present_edge == 0)
        return 1;
      foreach (w_order[x.target][n]) begin
        y = w_order[x.target][n];
        if (y == x)
          return 0;
        if (y.given < y.beats && !y.w_timed_out)
          return 1;
      end
      return 0;
    endfunction

    // Beats taken from an initiator that the block can still send
    function int held_beats(int i);
      write_txn x;
      int       held;
      held = 0;
      foreach (write_order[i][n]) begin
        x = write_order[i][n];
        if (x.allowed && !isolated[x.target] && !x.w_timed_out && x.given > x.sent
            && (x.address_accepted || in_port_register(x)))
          held += x.given - x.sent;
      end
      return held;
    endfunction

    // Mirror of the W timer of a target over the cycle before the coming edge.
    // The target cannot see the initiator's port, so the count takes the owing
    // initiator's wvalid and the beats it gave that can still reach a target.
    // Beats behind an address that its target has not accepted do not stop the
    // count, because they cannot leave until it is accepted.
    function void w_timer_cycle(int t, logic w_valid, logic initiator_w_valid [INITIATORS]);
      write_txn x;
      int       limit;
      x = (w_order[t].size() > 0 && w_pending[t].size() == 0) ? w_order[t][0] : null;
      if (x == null || isolated[t] || w_valid === 1'b1 || x.w_timeout_ok
          || initiator_w_valid[x.initiator] === 1'b1 || held_beats(x.initiator) != 0) begin
        w_wait[t] = 0;
        return;
      end
      w_wait[t]++;
      limit = int'(cfg.timeout[t][31:16]);
      if (limit != 0 && w_wait[t] == ((limit > 3) ? limit - 3 : 1)) begin
        x.w_timeout_ok = 1;
        expect_timeout_pulse(now, now + 16);
      end
    endfunction

    function void expect_isolation(int t, longint first, longint last);
      isolation_window_start[t] = first;
      isolation_window_end[t] = last;
      expect_timeout_pulse(first, last);
    endfunction

    // The target was seen isolated: predict the SLVERR completions
    function void isolate(int t);
      read_txn  x;
      write_txn w;
      isolated[t] = 1;
      cfg.isolated[t] = 1;
      for (int i = 0; i < INITIATORS; i++) begin
        foreach (read_order[i][n]) begin
          x = read_order[i][n];
          if (x.target == t && x.allowed)
            x.slverr_tail_ok = 1;
        end
        foreach (write_order[i][n]) begin
          w = write_order[i][n];
          if (w.target == t && w.allowed && !w.target_answered)
            w.slverr_early = 1;
        end
        ar_expect[t][i].delete();
        aw_expect[t][i].delete();
      end
    endfunction

    // Everything predicted has happened
    function void check_drained(string when);
      for (int i = 0; i < INITIATORS; i++) begin
        if (read_order[i].size() != 0)
          fail($sformatf("%s: %s still owes %0d read bursts, first %s (%0d of %0d beats)", when, initiator_name(i),
                         read_order[i].size(), request_text(read_order[i][0].req), read_order[i][0].delivered, read_order[i][0].beats));
        if (write_order[i].size() != 0)
          fail($sformatf("%s: %s still owes %0d write responses, first %s (%0d of %0d beats given, target answered %0d)", when,
                         initiator_name(i), write_order[i].size(), request_text(write_order[i][0].req),
                         write_order[i][0].given, write_order[i][0].beats, write_order[i][0].target_answered));
      end
      for (int t = 0; t < TARGETS; t++) begin
        for (int i = 0; i < INITIATORS; i++) begin
          if (ar_expect[t][i].size() != 0)
            fail($sformatf("%s: %s never saw the AR %s", when, target_name(t), request_text(ar_expect[t][i][0].req)));
          if (aw_expect[t][i].size() != 0)
            fail($sformatf("%s: %s never saw the AW %s", when, target_name(t), request_text(target_request(i, aw_expect[t][i][0].req))));
        end
        if (w_order[t].size() != 0 && !isolated[t])
          fail($sformatf("%s: %s still waits for %0d W bursts", when, target_name(t), w_order[t].size()));
        if (w_pending[t].size() != 0)
          fail($sformatf("%s: %s took %0d W beats with no write address", when, target_name(t), w_pending[t].size()));
      end
    endfunction
  endclass

endpackage
