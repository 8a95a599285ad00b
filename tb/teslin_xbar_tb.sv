// Teslin-XBAR testbench

`define TB_INITIATOR_PINS(p, n) \
  .p``_awid(i_aw[n].id[7:0]), .p``_awaddr(i_aw[n].addr), .p``_awlen(i_aw[n].len), .p``_awsize(i_aw[n].size), \
  .p``_awburst(i_aw[n].burst), .p``_awlock(i_aw[n].lock), .p``_awcache(i_aw[n].cache), .p``_awprot(i_aw[n].prot), \
  .p``_awqos(i_aw[n].qos), .p``_awvalid(i_awvalid[n]), .p``_awready(i_awready[n]), \
  .p``_wdata(i_wdata[n]), .p``_wstrb(i_wstrb[n]), .p``_wlast(i_wlast[n]), .p``_wvalid(i_wvalid[n]), .p``_wready(i_wready[n]), \
  .p``_bid(i_bid[n]), .p``_bresp(i_bresp[n]), .p``_bvalid(i_bvalid[n]), .p``_bready(i_bready[n]), \
  .p``_arid(i_ar[n].id[7:0]), .p``_araddr(i_ar[n].addr), .p``_arlen(i_ar[n].len), .p``_arsize(i_ar[n].size), \
  .p``_arburst(i_ar[n].burst), .p``_arlock(i_ar[n].lock), .p``_arcache(i_ar[n].cache), .p``_arprot(i_ar[n].prot), \
  .p``_arqos(i_ar[n].qos), .p``_arvalid(i_arvalid[n]), .p``_arready(i_arready[n]), \
  .p``_rid(i_rid[n]), .p``_rdata(i_rdata[n]), .p``_rresp(i_rresp[n]), .p``_rlast(i_rlast[n]), .p``_rvalid(i_rvalid[n]), \
  .p``_rready(i_rready[n])

`define TB_TARGET_PINS(p, n) \
  .p``_awid(t_awid[n]), .p``_awaddr(t_awaddr[n]), .p``_awlen(t_awlen[n]), .p``_awsize(t_awsize[n]), \
  .p``_awburst(t_awburst[n]), .p``_awlock(t_awlock[n]), .p``_awcache(t_awcache[n]), .p``_awprot(t_awprot[n]), \
  .p``_awqos(t_awqos[n]), .p``_awvalid(t_awvalid[n]), .p``_awready(t_awready[n]), \
  .p``_wdata(t_wdata[n]), .p``_wstrb(t_wstrb[n]), .p``_wlast(t_wlast[n]), .p``_wvalid(t_wvalid[n]), .p``_wready(t_wready[n]), \
  .p``_bid(t_bid[n]), .p``_bresp(t_bresp[n]), .p``_bvalid(t_bvalid[n]), .p``_bready(t_bready[n]), \
  .p``_arid(t_arid[n]), .p``_araddr(t_araddr[n]), .p``_arlen(t_arlen[n]), .p``_arsize(t_arsize[n]), \
  .p``_arburst(t_arburst[n]), .p``_arlock(t_arlock[n]), .p``_arcache(t_arcache[n]), .p``_arprot(t_arprot[n]), \
  .p``_arqos(t_arqos[n]), .p``_arvalid(t_arvalid[n]), .p``_arready(t_arready[n]), \
  .p``_rid(t_rid[n]), .p``_rdata(t_rdata[n]), .p``_rresp(t_rresp[n]), .p``_rlast(t_rlast[n]), .p``_rvalid(t_rvalid[n]), \
  .p``_rready(t_rready[n])

module teslin_xbar_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import xbar_ref_pkg::*;
  import xbar_agents_pkg::*;

  // Compared-vector index of bit 0 of the configuration read data
  localparam int READ_DATA_BIT = 822;

  // Register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_ECC_CORRECTED = 16'h0002;
  localparam logic [15:0] REG_ECC_UNCORRECTED = 16'h0003;
  localparam logic [15:0] REG_FAULT_INJECT = 16'h0004;
  localparam logic [15:0] REG_ECC_INJECT = 16'h0005;

  localparam logic [39:0] DDR_BASE = 40'h80_0000_0000;
  localparam logic [39:0] SRAM_BASE = 40'h00_0000_0000;

  // Clocks, resets and test pins
  logic        fclk = 0;
  logic        rclk = 0;
  logic        sclk = 0;
  logic        fclk_rst_n = 0;
  logic        rclk_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        use_sclk = 0;
  wire         axi_clk = use_sclk ? sclk : fclk;
  wire         ring_clk = use_sclk ? sclk : rclk;

  real         fclk_period = 1.0;
  real         rclk_period = 10.0;
  real         sclk_period = 10.0;
  real         drive_delay = 0.1;
  real         ring_drive_delay = 1.0;
  bit          fclk_run = 0;
  bit          rclk_run = 0;
  bit          sclk_run = 0;

  // Initiator pins
  request_t    i_aw [4];
  logic        i_awvalid [4];
  wire         i_awready [4];
  logic [63:0] i_wdata [4];
  logic [7:0]  i_wstrb [4];
  logic        i_wlast [4];
  logic        i_wvalid [4];
  wire         i_wready [4];
  wire  [7:0]  i_bid [4];
  wire  [1:0]  i_bresp [4];
  wire         i_bvalid [4];
  logic        i_bready [4];
  request_t    i_ar [4];
  logic        i_arvalid [4];
  wire         i_arready [4];
  wire  [7:0]  i_rid [4];
  wire  [63:0] i_rdata [4];
  wire  [1:0]  i_rresp [4];
  wire         i_rlast [4];
  wire         i_rvalid [4];
  logic        i_rready [4];

  // Target pins
  wire  [9:0]  t_awid [2];
  wire  [39:0] t_awaddr [2];
  wire  [7:0]  t_awlen [2];
  wire  [2:0]  t_awsize [2];
  wire  [1:0]  t_awburst [2];
  wire         t_awlock [2];
  wire  [3:0]  t_awcache [2];
  wire  [2:0]  t_awprot [2];
  wire  [3:0]  t_awqos [2];
  wire         t_awvalid [2];
  logic        t_awready [2];
  wire  [63:0] t_wdata [2];
  wire  [7:0]  t_wstrb [2];
  wire         t_wlast [2];
  wire         t_wvalid [2];
  logic        t_wready [2];
  logic [9:0]  t_bid [2];
  logic [1:0]  t_bresp [2];
  logic        t_bvalid [2];
  wire         t_bready [2];
  wire  [9:0]  t_arid [2];
  wire  [39:0] t_araddr [2];
  wire  [7:0]  t_arlen [2];
  wire  [2:0]  t_arsize [2];
  wire  [1:0]  t_arburst [2];
  wire         t_arlock [2];
  wire  [3:0]  t_arcache [2];
  wire  [2:0]  t_arprot [2];
  wire  [3:0]  t_arqos [2];
  wire         t_arvalid [2];
  logic        t_arready [2];
  logic [9:0]  t_rid [2];
  logic [63:0] t_rdata [2];
  logic [1:0]  t_rresp [2];
  logic        t_rlast [2];
  logic        t_rvalid [2];
  wire         t_rready [2];

  // Ring and fault pins
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [1:0]  fault_lockstep;
  wire         fault_ecc_corrected;
  wire         fault_ecc_uncorrected;
  wire         fault_timeout;
  wire  [1:0]  fault_isolated;
  wire         fault_ring;

  teslin_xbar dut (
    .fclk(fclk),
    .rclk(rclk),
    .sclk(sclk),
    .fclk_rst_n(fclk_rst_n),
    .rclk_rst_n(rclk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    `TB_INITIATOR_PINS(cluster0, 0),
    `TB_INITIATOR_PINS(cluster1, 1),
    `TB_INITIATOR_PINS(dma, 2),
    `TB_INITIATOR_PINS(bridge, 3),
    `TB_TARGET_PINS(ddr, 0),
    `TB_TARGET_PINS(sram, 1),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .fault_lockstep(fault_lockstep),
    .fault_ecc_corrected(fault_ecc_corrected),
    .fault_ecc_uncorrected(fault_ecc_uncorrected),
    .fault_timeout(fault_timeout),
    .fault_isolated(fault_isolated),
    .fault_ring(fault_ring)
  );

  // Bench state
  xbar_model      model;
  initiator_agent initiators [4];
  target_agent    targets [2];
  ring_agent      ring;

  string   test_name = "workload";
  bit      setup_done;
  int      seed = 1;
  longint  edge_count = 0;
  longint  watchdog_edges = 200000;
  bit      hold_fclk_reset = 1;
  bit      hold_rclk_reset = 1;
  bit      ring_drive_in_reset = 0;
  bit      reset_checks_armed = 0;
  bit      ring_reset_checks_armed = 0;
  bit      lockstep_expected = 0;
  bit      fault_ring_expected = 0;
  int      ecc_corrected_allowed = 0;
  int      ecc_uncorrected_allowed = 0;
  longint  ring_edge_count = 0;
  longint  fault_ring_rise_edge = -1;
  longint  response_first_edge = -1;

  // Previous-edge state for the handshake rules
  logic [82:0] prev_r [4];
  logic [10:0] prev_b [4];
  logic [75:0] prev_aw [2];
  logic [75:0] prev_ar [2];
  logic [73:0] prev_w [2];
  bit          prev_r_pending [4];
  bit          prev_b_pending [4];
  bit          prev_aw_pending [2];
  bit          prev_ar_pending [2];
  bit          prev_w_pending [2];

  // Fault-latency probe on a cluster0 rdata bit
  bit          probe_armed = 0;
  int          probe_bit = 0;
  logic        probe_previous = 0;
  longint      probe_flip_edge = -1;
  longint      probe_restore_edge = -1;
  longint      probe_fault_edge = -1;
  int          probe_target = -1;

  // Watch on the whole compared vector for FAULT_INJECT flips
  bit          flip_watch_armed = 0;
  int          flip_index = 0;
  logic [815:0] flip_reference;
  int          flip_cycles = 0;
  int          flip_wrong_cycles = 0;
  longint      flip_first_edge = -1;
  logic [815:0] flip_first_difference;

  function automatic request_t target_ar_request(int t);
    request_t r;
    r.id = t_arid[t];
    r.addr = t_araddr[t];
    r.len = t_arlen[t];
    r.size = t_arsize[t];
    r.burst = t_arburst[t];
    r.lock = t_arlock[t];
    r.cache = t_arcache[t];
    r.prot = t_arprot[t];
    r.qos = t_arqos[t];
    return r;
  endfunction

  function automatic request_t target_aw_request(int t);
    request_t r;
    r.id = t_awid[t];
    r.addr = t_awaddr[t];
    r.len = t_awlen[t];
    r.size = t_awsize[t];
    r.burst = t_awburst[t];
    r.lock = t_awlock[t];
    r.cache = t_awcache[t];
    r.prot = t_awprot[t];
    r.qos = t_awqos[t];
    return r;
  endfunction

  // Checks made at every fclk edge
  function automatic void check_reset_outputs();
    for (int i = 0; i < 4; i++) begin
      if ({i_awready[i], i_wready[i], i_arready[i], i_rvalid[i], i_bvalid[i]} !== 5'b0)
        fail($sformatf("%s ready or valid output not low in fclk reset (awready %b wready %b arready %b rvalid %b bvalid %b)",
                       initiator_name(i), i_awready[i], i_wready[i], i_arready[i], i_rvalid[i], i_bvalid[i]));
    end
    for (int t = 0; t < 2; t++) begin
      if ({t_awvalid[t], t_wvalid[t], t_arvalid[t], t_rready[t], t_bready[t]} !== 5'b0)
        fail($sformatf("%s ready or valid output not low in fclk reset (awvalid %b wvalid %b arvalid %b rready %b bready %b)",
                       target_name(t), t_awvalid[t], t_wvalid[t], t_arvalid[t], t_rready[t], t_bready[t]));
    end
    if ({fault_lockstep, fault_isolated, fault_ecc_corrected, fault_ecc_uncorrected, fault_timeout} !== 7'b0)
      fail($sformatf("fault outputs not low in fclk reset (lockstep %b isolated %b ecc %b%b timeout %b)",
                     fault_lockstep, fault_isolated, fault_ecc_corrected, fault_ecc_uncorrected, fault_timeout));
  endfunction

  function automatic void check_unknown_outputs();
    for (int i = 0; i < 4; i++) begin
      if ($isunknown({i_awready[i], i_wready[i], i_arready[i], i_rvalid[i], i_bvalid[i]}))
        fail($sformatf("%s has an unknown ready or valid output", initiator_name(i)));
      if (i_rvalid[i] === 1'b1 && $isunknown({i_rid[i], i_rdata[i], i_rresp[i], i_rlast[i]}))
        fail($sformatf("%s R payload unknown while rvalid", initiator_name(i)));
      if (i_bvalid[i] === 1'b1 && $isunknown({i_bid[i], i_bresp[i]}))
        fail($sformatf("%s B payload unknown while bvalid", initiator_name(i)));
    end
    for (int t = 0; t < 2; t++) begin
      if ($isunknown({t_awvalid[t], t_wvalid[t], t_arvalid[t], t_rready[t], t_bready[t]}))
        fail($sformatf("%s has an unknown ready or valid output", target_name(t)));
      if (t_arvalid[t] === 1'b1 && $isunknown(target_ar_request(t)))
        fail($sformatf("%s AR payload unknown while arvalid", target_name(t)));
      if (t_awvalid[t] === 1'b1 && $isunknown(target_aw_request(t)))
        fail($sformatf("%s AW payload unknown while awvalid", target_name(t)));
      if (t_wvalid[t] === 1'b1 && $isunknown({t_wdata[t], t_wstrb[t], t_wlast[t]}))
        fail($sformatf("%s W payload unknown while wvalid", target_name(t)));
    end
    if ($isunknown({fault_lockstep, fault_isolated, fault_ecc_corrected, fault_ecc_uncorrected, fault_timeout}))
      fail("a fault output is unknown");
  endfunction

  // A valid output must hold with its payload until its handshake
  function automatic void check_stable(string what, bit pending, logic valid, logic [82:0] earlier, logic [82:0] later);
    if (!pending)
      return;
    if (valid !== 1'b1)
      fail($sformatf("%s valid dropped before its handshake", what));
    else if (earlier !== later)
      fail($sformatf("%s payload changed before its handshake: %h, then %h", what, earlier, later));
  endfunction

  function automatic void check_handshake_rules();
    logic [82:0] r_now;
    logic [10:0] b_now;
    logic [75:0] aw_now;
    logic [75:0] ar_now;
    logic [73:0] w_now;
    for (int i = 0; i < 4; i++) begin
      r_now = {i_rid[i], i_rdata[i], i_rresp[i], i_rlast[i]};
      b_now = {i_bid[i], i_bresp[i], 1'b0};
      check_stable($sformatf("%s R", initiator_name(i)), prev_r_pending[i], i_rvalid[i], 83'(prev_r[i]), 83'(r_now));
      check_stable($sformatf("%s B", initiator_name(i)), prev_b_pending[i], i_bvalid[i], 83'(prev_b[i]), 83'(b_now));
      prev_r[i] = r_now;
      prev_b[i] = b_now;
      prev_r_pending[i] = (i_rvalid[i] === 1'b1) && !i_rready[i];
      prev_b_pending[i] = (i_bvalid[i] === 1'b1) && !i_bready[i];
    end
    for (int t = 0; t < 2; t++) begin
      aw_now = target_aw_request(t);
      ar_now = target_ar_request(t);
      w_now = {t_wdata[t], t_wstrb[t], t_wlast[t], 1'b0};
      check_stable($sformatf("%s AW", target_name(t)), prev_aw_pending[t], t_awvalid[t], 83'(prev_aw[t]), 83'(aw_now));
      check_stable($sformatf("%s AR", target_name(t)), prev_ar_pending[t], t_arvalid[t], 83'(prev_ar[t]), 83'(ar_now));
      check_stable($sformatf("%s W", target_name(t)), prev_w_pending[t], t_wvalid[t], 83'(prev_w[t]), 83'(w_now));
      prev_aw[t] = aw_now;
      prev_ar[t] = ar_now;
      prev_w[t] = w_now;
      prev_aw_pending[t] = (t_awvalid[t] === 1'b1) && !t_awready[t];
      prev_ar_pending[t] = (t_arvalid[t] === 1'b1) && !t_arready[t];
      prev_w_pending[t] = (t_wvalid[t] === 1'b1) && !t_wready[t];
    end
  endfunction

  function automatic void clear_handshake_rules();
    for (int i = 0; i < 4; i++) begin
      prev_r_pending[i] = 0;
      prev_b_pending[i] = 0;
    end
    for (int t = 0; t < 2; t++) begin
      prev_aw_pending[t] = 0;
      prev_ar_pending[t] = 0;
      prev_w_pending[t] = 0;
    end
  endfunction

  function automatic void check_faults();
    if (fault_lockstep !== 2'b00 && !lockstep_expected)
      fail($sformatf("fault_lockstep %b with no fault injected", fault_lockstep));
    if (fault_ecc_corrected === 1'b1) begin
      if (ecc_corrected_allowed > 0)
        ecc_corrected_allowed--;
      else
        fail("fault_ecc_corrected pulse with no error injected");
    end
    if (fault_ecc_uncorrected === 1'b1) begin
      if (ecc_uncorrected_allowed > 0)
        ecc_uncorrected_allowed--;
      else
        fail("fault_ecc_uncorrected pulse with no error injected");
    end
    if (fault_timeout === 1'b1) begin
      int found;
      found = -1;
      foreach (model.timeout_window_start[n])
        if (found < 0 && model.timeout_window_start[n] <= now && now <= model.timeout_window_end[n])
          found = n;
      if (found >= 0) begin
        model.timeout_window_start.delete(found);
        model.timeout_window_end.delete(found);
        model.timeout_pulse_edges.push_back(now);
      end else begin
        fail("fault_timeout pulse with no timeout due");
      end
    end
    // Timeouts that expire in one cycle share a pulse
    for (int n = model.timeout_window_end.size() - 1; n >= 0; n--) begin
      if (model.timeout_window_end[n] < now) begin
        bit shared;
        shared = 0;
        foreach (model.timeout_pulse_edges[p])
          if (model.timeout_window_start[n] <= model.timeout_pulse_edges[p] && model.timeout_pulse_edges[p] <= model.timeout_window_end[n])
            shared = 1;
        if (!shared)
          fail($sformatf("no fault_timeout pulse between edges %0d and %0d", model.timeout_window_start[n], model.timeout_window_end[n]));
        model.timeout_window_start.delete(n);
        model.timeout_window_end.delete(n);
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (fault_isolated[t] === 1'b1 && !model.isolated[t]) begin
        if (model.isolation_window_start[t] >= 0 && model.isolation_window_start[t] <= now && now <= model.isolation_window_end[t]) begin
          $display("tb: %s isolated at edge %0d", target_name(t), now);
          model.isolate(t);
          model.isolation_window_start[t] = -1;
          model.isolation_window_end[t] = -1;
        end else begin
          fail($sformatf("fault_isolated[%0d] rose with no response timeout due", t));
          model.isolate(t);
        end
      end else if (fault_isolated[t] !== 1'b1 && model.isolated[t]) begin
        fail($sformatf("fault_isolated[%0d] fell before an fclk reset", t));
      end
      if (model.isolation_window_end[t] >= 0 && model.isolation_window_end[t] < now) begin
        fail($sformatf("%s not isolated by edge %0d after its response timeout", target_name(t), model.isolation_window_end[t]));
        model.isolation_window_start[t] = -1;
        model.isolation_window_end[t] = -1;
      end
    end
  endfunction

  function automatic logic probe_value();
    case (probe_target)
      1: return t_awaddr[0][probe_bit];
      default: return i_rdata[0][probe_bit];
    endcase
  endfunction

  function automatic void watch_probe();
    logic bit_now;
    if (!probe_armed)
      return;
    bit_now = probe_value();
    if (probe_flip_edge < 0) begin
      if (bit_now !== probe_previous)
        probe_flip_edge = now;
    end else if (probe_restore_edge < 0 && bit_now === probe_previous) begin
      probe_restore_edge = now;
    end
    if (probe_fault_edge < 0 && fault_lockstep !== 2'b00) begin
      probe_fault_edge = now;
      if (fault_lockstep !== 2'b11)
        fail($sformatf("fault_lockstep %b when it rose, expected both bits", fault_lockstep));
    end
  endfunction

  // AXI outputs in the order of the lockstep compared vector
  function automatic logic [815:0] compared_outputs();
    logic [815:0] v;
    for (int i = 0; i < 4; i++)
      v[90 * i +: 90] = {i_arready[i], i_wready[i], i_awready[i], i_bvalid[i], i_bresp[i], i_bid[i],
                         i_rvalid[i], i_rlast[i], i_rresp[i], i_rid[i], i_rdata[i]};
    for (int t = 0; t < 2; t++)
      v[360 + 228 * t +: 228] = {t_rready[t],
                                 t_arvalid[t], t_arqos[t], t_arprot[t], t_arcache[t], t_arlock[t], t_arburst[t],
                                 t_arsize[t], t_arlen[t], t_araddr[t], t_arid[t],
                                 t_bready[t], t_wvalid[t], t_wlast[t], t_wstrb[t], t_wdata[t],
                                 t_awvalid[t], t_awqos[t], t_awprot[t], t_awcache[t], t_awlock[t], t_awburst[t],
                                 t_awsize[t], t_awlen[t], t_awaddr[t], t_awid[t]};
    return v;
  endfunction

  function automatic void watch_flip();
    logic [815:0] difference;
    if (!flip_watch_armed)
      return;
    difference = compared_outputs() ^ flip_reference;
    if (difference === '0)
      return;
    flip_cycles++;
    if (flip_first_edge < 0) begin
      flip_first_edge = now;
      flip_first_difference = difference;
    end
    if (difference !== (816'(1) << flip_index))
      flip_wrong_cycles++;
  endfunction

  function automatic void arm_probe(int target, int bit_index);
    probe_target = target;
    probe_bit = bit_index;
    probe_previous = probe_value();
    probe_flip_edge = -1;
    probe_restore_edge = -1;
    probe_fault_edge = -1;
    probe_armed = 1;
  endfunction

  // Sample every fclk-side output for the coming edge
  function automatic void sample_fclk_side();
    now = edge_count + 1;
    if (!fclk_rst_n) begin
      if (reset_checks_armed)
        check_reset_outputs();
      clear_handshake_rules();
      return;
    end
    if (!reset_checks_armed)
      return;
    check_unknown_outputs();
    check_handshake_rules();
    check_faults();
    watch_probe();
    watch_flip();
    for (int t = 0; t < 2; t++)
      model.w_timer_cycle(t, t_wvalid[t], i_wvalid);
    for (int i = 0; i < 4; i++)
      initiators[i].sample(i_arready[i], i_awready[i], i_wready[i], i_rvalid[i], i_rid[i], i_rdata[i], i_rresp[i], i_rlast[i],
                           i_bvalid[i], i_bid[i], i_bresp[i]);
    for (int t = 0; t < 2; t++)
      targets[t].sample(t_arvalid[t], target_ar_request(t), t_awvalid[t], target_aw_request(t),
                        t_wvalid[t], t_wdata[t], t_wstrb[t], t_wlast[t], t_rready[t], t_bready[t]);
  endfunction

  function automatic void reset_models();
    for (int i = 0; i < 4; i++)
      initiators[i].reset();
    for (int t = 0; t < 2; t++)
      targets[t].reset();
    model.reset();
    clear_handshake_rules();
    lockstep_expected = 0;
    ecc_corrected_allowed = 0;
    ecc_uncorrected_allowed = 0;
  endfunction

  // Drive every fclk-side input for the next edge
  function automatic void drive_fclk_side();
    if (hold_fclk_reset) begin
      if (fclk_rst_n)
        reset_models();
      fclk_rst_n = 0;
    end else begin
      fclk_rst_n = 1;
      for (int i = 0; i < 4; i++)
        initiators[i].drive();
      for (int t = 0; t < 2; t++)
        targets[t].drive();
    end
    for (int i = 0; i < 4; i++) begin
      i_arvalid[i] = initiators[i].arvalid;
      i_ar[i] = initiators[i].ar;
      i_awvalid[i] = initiators[i].awvalid;
      i_aw[i] = initiators[i].aw;
      i_wvalid[i] = initiators[i].wvalid;
      i_wdata[i] = initiators[i].wdata;
      i_wstrb[i] = initiators[i].wstrb;
      i_wlast[i] = initiators[i].wlast;
      i_rready[i] = initiators[i].rready;
      i_bready[i] = initiators[i].bready;
    end
    for (int t = 0; t < 2; t++) begin
      t_arready[t] = targets[t].arready;
      t_awready[t] = targets[t].awready;
      t_wready[t] = targets[t].wready;
      t_rvalid[t] = targets[t].rvalid;
      t_rid[t] = targets[t].rid;
      t_rdata[t] = targets[t].rdata;
      t_rresp[t] = targets[t].rresp;
      t_rlast[t] = targets[t].rlast;
      t_bvalid[t] = targets[t].bvalid;
      t_bid[t] = targets[t].bid;
      t_bresp[t] = targets[t].bresp;
    end
  endfunction

  // Clock generators
  initial begin
    forever begin
      #(fclk_period / 2.0 * 1ns);
      fclk = fclk_run ? !fclk : 1'b0;
    end
  end

  initial begin
    #3.37ns;
    forever begin
      #(rclk_period / 2.0 * 1ns);
      rclk = rclk_run ? !rclk : 1'b0;
    end
  end

  initial begin
    forever begin
      #(sclk_period / 2.0 * 1ns);
      sclk = sclk_run ? !sclk : 1'b0;
    end
  end

  // fclk-side port models
  initial begin
    forever begin
      @(negedge axi_clk);
      sample_fclk_side();
      @(posedge axi_clk);
      edge_count++;
      now = edge_count;
      #(drive_delay * 1ns);
      drive_fclk_side();
    end
  end

  // Ring master
  initial begin
    forever begin
      @(negedge ring_clk);
      if (!rclk_rst_n) begin
        if (ring_reset_checks_armed && ring_out_valid !== 1'b0)
          fail("ring_out_valid not low in rclk reset");
        ring.rx.delete();
      end else if (ring_reset_checks_armed) begin
        ring.edge_count = ring_edge_count + 1;
        ring.sample(ring_out_valid, ring_out_data);
        if (fault_ring !== 1'b0 && !fault_ring_expected)
          fail($sformatf("fault_ring %b with no ring fault injected", fault_ring));
        if (fault_ring === 1'b1 && fault_ring_rise_edge < 0)
          fault_ring_rise_edge = ring.edge_count;
      end
      @(posedge ring_clk);
      ring_edge_count++;
      #(ring_drive_delay * 1ns);
      rclk_rst_n = !hold_rclk_reset;
      if (hold_rclk_reset && !ring_drive_in_reset)
        ring.reset();
      else
        ring.drive(ring_edge_count + 1);
      ring_in_valid = ring.in_valid;
      ring_in_data = ring.in_data;
    end
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge axi_clk);
      if (edge_count > watchdog_edges) begin
        fail($sformatf("watchdog: run %s still going after %0d edges", test_name, edge_count));
        $display("BENCH FAIL: %s stopped by the watchdog with %0d failed checks", test_name, error_count);
        $finish;
      end
    end
  end

  // Waits
  task automatic cycles(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit traffic_idle();
    for (int i = 0; i < 4; i++)
      if (!initiators[i].idle() || model.read_order[i].size() != 0 || model.write_order[i].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit targets_idle();
    return targets[0].idle() && targets[1].idle();
  endfunction

  task automatic wait_drained(string when, int limit = 20000, bit with_targets = 1);
    int waited;
    waited = 0;
    while (!(traffic_idle() && (!with_targets || targets_idle())) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: traffic still open after %0d cycles", when, limit));
    cycles(4);
    model.check_drained(when);
  endtask

  function automatic void set_phase(string name);
    phase = name;
    $display("tb: %s: %s (edge %0d)", test_name, name, edge_count);
  endfunction

  // Ring accesses
  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] value, output logic [7:0] header,
                             input int limit = 400);
    int          waited;
    logic [63:0] frame;
    ring.send({8'h00, command, address, data});
    waited = 0;
    while (ring.frames.size() == 0 && waited < limit) begin
      ring_cycles(1);
      waited++;
    end
    status = 8'hFF;
    value = '0;
    header = '0;
    if (ring.frames.size() == 0) begin
      fail($sformatf("no ring response to command %02h at %04h within %0d ring cycles", command, address, limit));
      return;
    end
    frame = ring.frames.pop_front();
    void'(ring.frame_edges.pop_front());
    response_first_edge = ring.first_byte_edges.pop_front();
    void'(ring.sent_edges.pop_front());
    header = frame[63:56];
    status = frame[55:48];
    value = frame[31:0];
    if (frame[47:32] !== address)
      fail($sformatf("ring response to %04h names register %04h", address, frame[47:32]));
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [7:0]  status;
    logic [7:0]  header;
    logic [31:0] value;
    bit          good;
    ring_access(8'h02, address, data, status, value, header);
    good = model.cfg.writable(address);
    if (header !== 8'h80)
      fail($sformatf("ring write %04h: response byte 0 %02h", address, header));
    if (status !== (good ? 8'h00 : 8'h01))
      fail($sformatf("ring write %04h: status %02h, expected %02h", address, status, good ? 8'h00 : 8'h01));
    if (good && value !== data && value !== (data & model.cfg.field_mask(address)))
      fail($sformatf("ring write %04h: response data %08h, written %08h", address, value, data));
    if (!good && value !== data)
      fail($sformatf("ring write %04h to no writable register: response data %08h, written %08h", address, value, data));
    if (good && status === 8'h00)
      model.cfg.write(address, data);
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    logic [7:0] header;
    ring_access(8'h01, address, 32'h0, status, value, header);
    if (header !== 8'h80)
      fail($sformatf("ring read %04h: response byte 0 %02h", address, header));
    if (status !== (model.cfg.listed(address) ? 8'h00 : 8'h01))
      fail($sformatf("ring read %04h: status %02h", address, status));
  endtask

  task automatic cfg_check(logic [15:0] address);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== model.cfg.read(address))
      fail($sformatf("register %04h reads %08h, expected %08h", address, value, model.cfg.read(address)));
  endtask

  function automatic logic [15:0] region_register(int initiator, int region, int field);
    return 16'h0100 + 16'(initiator * 'h40) + 16'(region * 4) + 16'(field);
  endfunction

  task automatic set_region(int initiator, int region, logic [27:0] base, logic [27:0] limit, logic [3:0] attr);
    if (model.cfg.region_base[initiator][region] != base)
      cfg_write(region_register(initiator, region, 0), {4'b0, base});
    if (model.cfg.region_limit[initiator][region] != limit)
      cfg_write(region_register(initiator, region, 1), {4'b0, limit});
    cfg_write(region_register(initiator, region, 2), {28'b0, attr});
  endtask

  // One region over every page, readable and writable
  task automatic open_window(int initiator);
    set_region(initiator, 0, 28'h0, 28'hFFF_FFFF, 4'h7);
  endtask

  task automatic check_config();
    cfg_check(REG_ID);
    cfg_check(REG_STATUS);
    for (int i = 0; i < 4; i++)
      for (int f = 0; f < 3; f++)
        cfg_check(region_register(i, 0, f));
  endtask

  // Request builders
  function automatic request_t make_request(logic [7:0] id, logic [39:0] address, int beats, int size = 3,
                                            logic [1:0] burst = BURST_INCR, logic privileged = 0);
    request_t r;
    r.id = {2'b00, id};
    r.addr = address;
    r.len = 8'(beats - 1);
    r.size = 3'(size);
    r.burst = burst;
    r.lock = 1'($urandom % 2);
    r.cache = 4'($urandom);
    r.prot = {2'($urandom), privileged};
    r.qos = 4'($urandom);
    return r;
  endfunction

  function automatic read_txn read_burst(int initiator, logic [7:0] id, logic [39:0] address, int beats, int size = 3,
                                         logic [1:0] burst = BURST_INCR, logic privileged = 0);
    read_txn x;
    request_t r;
    r = make_request(id, address, beats, size, burst, privileged);
    x = new(initiator, r);
    initiators[initiator].read(x);
    return x;
  endfunction

  function automatic write_txn write_burst(int initiator, logic [7:0] id, logic [39:0] address, int beats, int size = 3,
                                           logic [1:0] burst = BURST_INCR, logic privileged = 0, bit random_strobes = 0);
    write_txn x;
    request_t r;
    r = make_request(id, address, beats, size, burst, privileged);
    x = new(initiator, r);
    foreach (x.data[k]) begin
      x.data[k] = {$urandom, $urandom};
      x.strb[k] = random_strobes ? 8'($urandom) : 8'hFF;
    end
    initiators[initiator].write(x);
    return x;
  endfunction

  task automatic wait_read(read_txn x, int limit = 5000);
    int waited;
    waited = 0;
    while (x.delivered < x.beats && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (x.delivered < x.beats)
      fail($sformatf("%s read not complete after %0d cycles: %s", initiator_name(x.initiator), limit, request_text(x.req)));
  endtask

  function automatic bit write_answered(write_txn x);
    foreach (model.write_order[x.initiator][n])
      if (model.write_order[x.initiator][n] == x)
        return 0;
    return x.aw_done;
  endfunction

  task automatic wait_write(write_txn x, int limit = 5000);
    int waited;
    waited = 0;
    while (!write_answered(x) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!write_answered(x))
      fail($sformatf("%s write not answered after %0d cycles: %s", initiator_name(x.initiator), limit, request_text(x.req)));
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    hold_fclk_reset = 1;
    hold_rclk_reset = 1;
    cycles(6);
    reset_checks_armed = 1;
    ring_reset_checks_armed = 1;
    cycles(24);
    ring_cycles(12);
    @(posedge axi_clk);
    hold_fclk_reset = 0;
    @(posedge ring_clk);
    hold_rclk_reset = 0;
    ring_cycles(4);
    cycles(8);
  endtask

  // Reset of fclk alone; the port models go with it
  task automatic fclk_reset(int length = 20);
    @(posedge axi_clk);
    hold_fclk_reset = 1;
    cycles(length);
    @(posedge axi_clk);
    hold_fclk_reset = 0;
  endtask

  function automatic void set_target_timing(int ddr_latency, int sram_latency, int b_latency);
    targets[0].read_latency = ddr_latency;
    targets[1].read_latency = sram_latency;
    targets[0].b_latency = b_latency;
    targets[1].b_latency = b_latency;
  endfunction

  task automatic finish_run();
    set_phase("end");
    if (error_count == 0 && !model.isolated[0] && !model.isolated[1])
      model.check_drained("end of run");
    if (ring.frames.size() != 0)
      fail($sformatf("%0d ring frames left ring_out that no request asked for, first %016h", ring.frames.size(), ring.frames[0]));
    $display("FIGURE cycles %0d", edge_count);
    $display("tb: %s: %0d reads and %0d writes completed, %0d misses", test_name, model.reads_done, model.writes_done, model.misses);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s with %0d failed checks", test_name, error_count);
    $finish;
  endtask

  function automatic logic [39:0] target_base(int t);
    return (t == 0) ? DDR_BASE : SRAM_BASE;
  endfunction

  function automatic logic [39:0] page_address(logic [27:0] page, logic [11:0] offset);
    return {page, offset};
  endfunction

  // Legal random bursts inside the initiator's own area
  function automatic void random_traffic(int initiator, int count, bit long_reads);
    int          t;
    bit          is_write;
    int          size;
    int          beats;
    int          bytes;
    logic [1:0]  burst;
    logic [39:0] address;
    logic [11:0] offset;
    int          pick;
    read_txn     r;
    write_txn    w;
    for (int n = 0; n < count; n++) begin
      t = $urandom % 2;
      is_write = $urandom % 2;
      pick = $urandom % 100;
      burst = (pick < 70) ? BURST_INCR : (pick < 85) ? BURST_WRAP : BURST_FIXED;
      size = ($urandom % 4 == 0) ? ($urandom % 3) : 3;
      case (burst)
        BURST_WRAP: beats = 2 << ($urandom % 4);
        BURST_FIXED: beats = 1 + $urandom % 16;
        default: begin
          beats = ($urandom % 10 == 0) ? 1 + $urandom % 64 : 1 + $urandom % 16;
          if (long_reads && !is_write && $urandom % 25 == 0) begin
            beats = 129 + $urandom % 128;
            size = 3;
          end
        end
      endcase
      bytes = beats << size;
      if (burst == BURST_INCR && $urandom % 20 != 0)
        offset = 12'(($urandom % (4096 - bytes + 1)) & ~((1 << size) - 1));
      else
        offset = 12'($urandom & ~((1 << size) - 1));
      if (burst == BURST_INCR && bytes > 4096)
        offset = '0;
      address = target_base(t) + 40'h40_0000 * (initiator + 1) + {($urandom % 16), 12'h000} + 40'(offset);
      if (is_write) begin
        w = write_burst(initiator, 8'($urandom % 4), address, beats, size, burst, 1'($urandom % 2), $urandom % 4 == 0);
      end else begin
        r = read_burst(initiator, 8'($urandom % 4), address, beats, size, burst, 1'($urandom % 2));
      end
    end
  endfunction

  // Read back what a write left, beat by beat
  function automatic read_txn read_back(write_txn w, int initiator);
    read_txn r;
    r = read_burst(initiator, 8'h0A, w.req.addr, w.beats, int'(w.req.size), w.req.burst);
    r.has_expected = 1;
    r.expected = new[r.beats];
    foreach (r.expected[k])
      r.expected[k] = w.data[k];
    return r;
  endfunction

  // 1. Sustained workload
  task automatic run_workload();
    logic [39:0] read_next [4];
    logic [39:0] write_next [4];
    longint      read_start;
    longint      write_start;
    longint      read_count;
    longint      write_count;
    longint      window_start;
    longint      window_end;
    int          read_target;
    int          write_target;
    read_txn     r;
    write_txn    w;
    bit          streaming;

    set_phase("configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    check_config();
    set_target_timing(40, 10, 4);
    for (int i = 0; i < 4; i++) begin
      initiators[i].max_read_beats = 128;
      initiators[i].max_writes_per_target = 2;
      read_next[i] = '0;
      write_next[i] = '0;
    end

    // Check the ring in the background while every port streams
    set_phase("stream");
    streaming = 1;
    fork
      begin
        while (streaming) begin
          cfg_check(REG_STATUS);
          cfg_check(region_register(1, 0, 2));
        end
      end
    join_none
    for (int c = 0; c < 2000; c++) begin
      for (int i = 0; i < 4; i++) begin
        read_target = (i < 2) ? 0 : 1;
        write_target = 1 - read_target;
        if (initiators[i].ar_queue.size() < 2) begin
          r = read_burst(i, 8'($urandom % 4), target_base(read_target) + 40'h10_0000 * (i + 1) + read_next[i], 16);
          read_next[i] = (read_next[i] + 128) % 40'h1_0000;
        end
        if (initiators[i].aw_queue.size() < 2) begin
          w = write_burst(i, 8'($urandom % 4), target_base(write_target) + 40'h10_0000 * (i + 1) + 40'h8_0000 + write_next[i], 16);
          write_next[i] = (write_next[i] + 128) % 40'h1_0000;
        end
      end
      if (c == 500) begin
        window_start = edge_count;
        read_start = 0;
        write_start = 0;
        for (int i = 0; i < 4; i++) begin
          read_start += initiators[i].r_beats;
          write_start += initiators[i].w_beats;
        end
      end
      cycles(1);
    end
    window_end = edge_count;
    read_count = -read_start;
    write_count = -write_start;
    for (int i = 0; i < 4; i++) begin
      read_count += initiators[i].r_beats;
      write_count += initiators[i].w_beats;
    end
    streaming = 0;

    set_phase("drain");
    wait_drained("workload drain", 20000);
    $display("tb: workload window of %0d cycles (edges %0d to %0d): %0d read beats and %0d write beats at the initiator ports",
             window_end - window_start, window_start, window_end, read_count, write_count);
    $display("FIGURE read_beats_per_cycle %0.2f", real'(read_count) / real'(window_end - window_start));
    $display("FIGURE write_beats_per_cycle %0.2f", real'(write_count) / real'(window_end - window_start));
    ring_cycles(60);
  endtask

  // 2. Unloaded latency
  task automatic run_latency();
    int       request_worst;
    int       data_worst;
    int       latency;
    int       fault_latency;
    int       port;
    logic [39:0] address;
    read_txn  r;
    write_txn w;
    int       waited;

    set_phase("configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    set_target_timing(40, 10, 4);
    request_worst = 0;
    data_worst = 0;

    set_phase("request and read data latency");
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 4; i++) begin
        address = target_base(t) + 40'h20_0000 + 40'h1000 * i;
        for (int beats = 1; beats <= 4; beats += 3) begin
          r = read_burst(i, 8'(i + beats), address, beats);
          wait_read(r);
          cycles(12);
          latency = (r.present_edge > 0) ? int'(r.present_edge - r.accept_edge) : -1;
          if (latency > request_worst)
            request_worst = latency;
          if (latency != 4)
            fail($sformatf("%s AR to %s arvalid: %0d cycles, specified 4", initiator_name(i), target_name(t), latency));
          for (int k = 0; k < beats; k++) begin
            latency = r.got[k] ? int'(r.initiator_edge[k] - r.target_edge[k]) : -1;
            if (latency > data_worst)
              data_worst = latency;
            if (latency != 4)
              fail($sformatf("%s R beat %0d from %s: %0d cycles, specified 4", initiator_name(i), k, target_name(t), latency));
          end
          initiators[i].w_with_aw = (beats == 1);
          w = write_burst(i, 8'(i + beats), address + 40'h100, beats);
          wait_write(w);
          initiators[i].w_with_aw = 1;
          cycles(12);
          latency = (w.present_edge > 0) ? int'(w.present_edge - w.accept_edge) : -1;
          if (latency > request_worst)
            request_worst = latency;
          if (latency != 4)
            fail($sformatf("%s AW to %s awvalid: %0d cycles, specified 4", initiator_name(i), target_name(t), latency));
        end
      end
    end

    // Flip cluster0_rdata[0] while idle and time the checkers
    set_phase("fault latency");
    @(posedge axi_clk);
    arm_probe(0, 0);
    lockstep_expected = 1;
    cfg_write(REG_FAULT_INJECT, 32'h8000_0000);
    waited = 0;
    while (probe_fault_edge < 0 && waited < 300) begin
      cycles(1);
      waited++;
    end
    fault_latency = -1;
    if (probe_flip_edge < 0)
      fail("cluster0_rdata[0] never flipped after FAULT_INJECT");
    else if (probe_restore_edge != probe_flip_edge + 1)
      fail($sformatf("cluster0_rdata[0] flipped at edge %0d and came back at edge %0d, expected one cycle", probe_flip_edge, probe_restore_edge));
    if (probe_fault_edge < 0)
      fail("fault_lockstep never rose after the injected flip");
    if (probe_flip_edge >= 0 && probe_fault_edge >= 0) begin
      fault_latency = int'(probe_fault_edge - probe_flip_edge);
      if (fault_latency != 3)
        fail($sformatf("fault latency %0d cycles (flip sampled at edge %0d, fault_lockstep at %0d), specified 3",
                       fault_latency, probe_flip_edge, probe_fault_edge));
    end
    probe_armed = 0;
    for (int c = 0; c < 30; c++) begin
      cycles(1);
      if (fault_lockstep !== 2'b11) begin
        fail($sformatf("fault_lockstep %b, expected to hold 11 until the fclk reset", fault_lockstep));
        break;
      end
    end
    cfg_check(REG_FAULT_INJECT);
    $display("FIGURE request_latency_cycles %0d", request_worst);
    $display("FIGURE read_data_latency_cycles %0d", data_worst);
    $display("FIGURE fault_latency_cycles %0d", fault_latency);

    // Flip one pin bit of every port group, valid and ready outputs aside
    set_phase("single-bit flips across the compared vector");
    for (int i = 0; i < 4; i++) begin
      flip_case(90 * i + 4);
      flip_case(90 * i + 17 + 11 * i);
      flip_case(90 * i + 63);
      flip_case(90 * i + 64 + (2 * i + 1) % 8);
      flip_case(90 * i + 72 + i % 2);
      flip_case(90 * i + 74);
      flip_case(90 * i + 76 + (3 * i + 2) % 8);
      flip_case(90 * i + 84 + (i + 1) % 2);
    end
    for (int t = 0; t < 2; t++) begin
      port = 360 + 228 * t;
      flip_case(port + 1 + 4 * t);
      flip_case(port + 14);
      flip_case(port + 23 + 8 * t);
      flip_case(port + 49);
      flip_case(port + 57 - t);
      flip_case(port + 58 + t);
      flip_case(port + 63);
      flip_case(port + 70 + t);
      flip_case(port + 80);
      flip_case(port + 108 + 9 * t);
      flip_case(port + 141 + 5 * t);
      flip_case(port + 148);
      flip_case(port + 153 + t);
      flip_case(port + 165);
      flip_case(port + 200);
      flip_case(port + 204 - t);
      flip_case(port + 213 + 3 * t);
      flip_case(port + 223);
    end

    set_phase("fclk reset clears the fault");
    fclk_reset();
    cycles(20);
    cfg_check(REG_FAULT_INJECT);
  endtask

  // Inject one flip and check that only that pin bit moves, for one cycle
  task automatic flip_case(int index);
    cycles(4);
    @(negedge axi_clk);
    flip_reference = compared_outputs();
    flip_index = index;
    flip_cycles = 0;
    flip_wrong_cycles = 0;
    flip_first_edge = -1;
    flip_watch_armed = 1;
    cfg_write(REG_FAULT_INJECT, 32'h8000_0000 | 32'(index));
    cycles(8);
    flip_watch_armed = 0;
    if (flip_cycles != 1 || flip_wrong_cycles != 0) begin
      if (flip_first_edge < 0)
        fail($sformatf("FAULT_INJECT of bit %0d changed no output pin", index));
      else
        fail($sformatf("FAULT_INJECT of bit %0d: outputs differed in %0d cycles, %0d of them not in that bit alone, first at edge %0d in bits %s",
                       index, flip_cycles, flip_wrong_cycles, flip_first_edge, bit_list(flip_first_difference)));
    end
  endtask

  function automatic string bit_list(logic [815:0] difference);
    string text;
    text = "";
    for (int b = 0; b < 816; b++)
      if (difference[b] !== 1'b0)
        text = {text, $sformatf(" %0d", b)};
    return text;
  endfunction

  // Issue one request, wait for its answer and compare the model's decision
  task automatic probe(int initiator, bit is_write, logic [39:0] address, int beats, int size, logic [1:0] burst,
                       logic privileged, bit hit, string label);
    read_txn  r;
    write_txn w;
    bit       allowed;
    if (is_write) begin
      w = write_burst(initiator, 8'($urandom % 256), address, beats, size, burst, privileged);
      wait_write(w);
      allowed = w.allowed;
    end else begin
      r = read_burst(initiator, 8'($urandom % 256), address, beats, size, burst, privileged);
      wait_read(r);
      allowed = r.allowed;
    end
    if (allowed != hit)
      fail($sformatf("reference model: %s %s decided %s", label, is_write ? "write" : "read", allowed ? "hit" : "miss"));
  endtask

  // 3. Firewall
  task automatic run_firewall();
    write_txn first;
    write_txn waiting;
    write_txn hazard;
    read_txn  reads [8];
    write_txn writes [8];
    longint   delay;

    set_phase("configure regions");
    set_region(0, 0, 28'h100, 28'h10F, 4'h7);
    set_region(0, 1, 28'h200, 28'h200, 4'h3);
    set_region(0, 2, 28'h300, 28'h301, 4'h5);
    set_region(0, 3, 28'h400, 28'h40F, 4'hF);
    open_window(2);
    for (int r = 0; r < FW_REGIONS; r++)
      for (int f = 0; f < 3; f++)
        cfg_check(region_register(0, r, f));
    cfg_check(region_register(0, FW_REGIONS, 0));
    cfg_check(REG_STATUS);
    cfg_check(16'h0103);
    cfg_check(16'h0006);
    cfg_write(REG_ID, 32'h1234_5678);
    cfg_write(16'h000A, 32'h0000_0001);
    cfg_write(region_register(0, FW_REGIONS, 2), 32'h0000_0007);
    cfg_write(region_register(3, 2, 2), 32'hFFFF_FFF0);
    cfg_check(region_register(3, 2, 2));
    cfg_write(region_register(3, 2, 0), 32'hFFFF_FFFF);
    cfg_check(region_register(3, 2, 0));

    set_phase("region edges and burst types");
    probe(0, 0, page_address(28'h100, 12'h000), 4, 3, BURST_INCR, 0, 1, "INCR at the base page");
    probe(0, 1, page_address(28'h10F, 12'hFE0), 4, 3, BURST_INCR, 0, 1, "INCR ending at the top of the limit page");
    probe(0, 0, page_address(28'h10F, 12'hF80), 16, 3, BURST_INCR, 0, 1, "INCR of 128 bytes ending at 4 KB");
    probe(0, 0, page_address(28'h10F, 12'hF88), 16, 3, BURST_INCR, 0, 0, "INCR crossing 4 KB by 8 bytes");
    probe(0, 1, page_address(28'h10E, 12'hFE0), 8, 3, BURST_INCR, 0, 0, "INCR crossing 4 KB inside the region");
    probe(0, 0, page_address(28'h0FF, 12'hFF8), 1, 3, BURST_INCR, 0, 0, "INCR on the page below the base");
    probe(0, 1, page_address(28'h110, 12'h000), 1, 3, BURST_INCR, 0, 0, "INCR on the page above the limit");
    probe(0, 0, page_address(28'h10F, 12'hFF8), 8, 3, BURST_WRAP, 0, 1, "WRAP line fill at the top of the limit page");
    probe(0, 1, page_address(28'h100, 12'h018), 4, 3, BURST_WRAP, 0, 1, "WRAP at the base page");
    probe(0, 0, page_address(28'h0FF, 12'hFF8), 4, 3, BURST_WRAP, 0, 0, "WRAP on the page below the base");
    probe(0, 1, page_address(28'h110, 12'h008), 8, 3, BURST_WRAP, 0, 0, "WRAP on the page above the limit");
    probe(0, 0, page_address(28'h10F, 12'hFF8), 16, 3, BURST_FIXED, 0, 1, "FIXED at the top of the limit page");
    probe(0, 1, page_address(28'h100, 12'h000), 4, 3, BURST_FIXED, 0, 1, "FIXED at the base page");
    probe(0, 0, page_address(28'h110, 12'h000), 2, 3, BURST_FIXED, 0, 0, "FIXED above the limit");
    probe(0, 1, page_address(28'h0FF, 12'hFF8), 2, 3, BURST_FIXED, 0, 0, "FIXED below the base");
    probe(0, 0, page_address(28'h100, 12'h000), 4, 4, BURST_INCR, 0, 0, "axsize 4");
    probe(0, 1, page_address(28'h100, 12'h040), 2, 4, BURST_INCR, 0, 0, "axsize 4");
    probe(0, 0, page_address(28'h101, 12'h010), 4, 2, BURST_INCR, 0, 1, "narrow INCR");
    probe(0, 1, page_address(28'h101, 12'h100), 4, 1, BURST_FIXED, 0, 1, "narrow FIXED");

    set_phase("permissions");
    probe(0, 0, page_address(28'h200, 12'h000), 2, 3, BURST_INCR, 0, 1, "read-only region");
    probe(0, 1, page_address(28'h200, 12'h000), 2, 3, BURST_INCR, 0, 0, "read-only region");
    probe(0, 1, page_address(28'h301, 12'hFF8), 1, 3, BURST_INCR, 0, 1, "write-only region");
    probe(0, 0, page_address(28'h300, 12'h000), 1, 3, BURST_INCR, 0, 0, "write-only region");
    probe(0, 0, page_address(28'h400, 12'h000), 4, 3, BURST_INCR, 0, 0, "unprivileged access to a privileged region");
    probe(0, 0, page_address(28'h40F, 12'hFC0), 8, 3, BURST_INCR, 1, 1, "privileged access to a privileged region");
    probe(0, 1, page_address(28'h408, 12'h000), 2, 3, BURST_INCR, 1, 1, "privileged access to a privileged region");
    probe(0, 1, page_address(28'h408, 12'h000), 2, 3, BURST_INCR, 0, 0, "unprivileged access to a privileged region");
    probe(1, 0, page_address(28'h100, 12'h000), 4, 3, BURST_INCR, 0, 0, "cluster1 without regions");
    probe(1, 1, page_address(28'h100, 12'h000), 1, 3, BURST_INCR, 0, 0, "cluster1 without regions");
    probe(2, 0, page_address(28'h100, 12'h000), 4, 3, BURST_INCR, 0, 1, "dma through its own window");
    probe(3, 0, page_address(28'h800_0100, 12'h000), 256, 3, BURST_INCR, 0, 0, "bridge without regions, 256 beats");

    // Regions 1 to 3 moved: a ddr region, an empty one and a disabled one
    set_phase("ddr, empty and disabled regions");
    set_region(0, 1, 28'h800_0100, 28'h800_010F, 4'h7);
    set_region(0, 2, 28'h500, 28'h4FF, 4'h7);
    set_region(0, 3, 28'h600, 28'h60F, 4'h6);
    probe(0, 0, page_address(28'h800_0100, 12'h000), 4, 3, BURST_INCR, 0, 1, "ddr region at its base");
    probe(0, 1, page_address(28'h800_010F, 12'hFF8), 1, 3, BURST_INCR, 0, 1, "ddr region at its limit");
    probe(0, 0, page_address(28'h800_00FF, 12'hFF8), 1, 3, BURST_INCR, 0, 0, "ddr page below the region");
    probe(0, 1, page_address(28'h800_0110, 12'h000), 1, 3, BURST_INCR, 0, 0, "ddr page above the region");
    probe(0, 0, page_address(28'h200, 12'h000), 1, 3, BURST_INCR, 0, 0, "page of a region that moved");
    probe(0, 0, page_address(28'h500, 12'h000), 1, 3, BURST_INCR, 0, 0, "region with its base above its limit");
    probe(0, 0, page_address(28'h4FF, 12'h000), 1, 3, BURST_INCR, 0, 0, "region with its base above its limit");
    probe(0, 1, page_address(28'h600, 12'h000), 1, 3, BURST_INCR, 0, 0, "disabled region");
    set_region(0, 3, 28'h700, 28'h70F, 4'h3);
    probe(0, 0, page_address(28'h708, 12'h000), 4, 3, BURST_INCR, 0, 1, "region 3 at its new place");

    set_phase("region disabled and enabled again");
    cfg_write(region_register(0, 0, 2), 32'h0);
    probe(0, 0, page_address(28'h100, 12'h000), 2, 3, BURST_INCR, 0, 0, "region 0 disabled");
    cfg_write(region_register(0, 0, 2), 32'h7);
    probe(0, 0, page_address(28'h100, 12'h000), 2, 3, BURST_INCR, 0, 1, "region 0 enabled again");

    // A write waits for tokens while region 3 moves and becomes writable
    set_phase("region changed while a request waits for tokens");
    cfg_write(16'h0014, {8'd63, 8'd1, 16'd1});
    first = write_burst(0, 8'h21, page_address(28'h101, 12'h000), 16);
    waiting = write_burst(0, 8'h22, page_address(28'h102, 12'h000), 1);
    hazard = write_burst(0, 8'h23, page_address(28'h700, 12'h000), 1);
    cycles(40);
    cfg_write(region_register(0, 3, 0), 32'h800);
    cfg_write(region_register(0, 3, 2), 32'h7);
    wait_write(hazard, 4000);
    if (!first.allowed || !waiting.allowed || hazard.allowed)
      fail("reference model: the token wait case decided wrongly");
    delay = waiting.present_edge - first.present_edge;
    $display("tb: second write reached the target %0d cycles after the first", delay);
    if (delay < 15 * 64 - 4 || delay > 16 * 64 + 8)
      fail($sformatf("write regulator: the write after a 16-beat burst with 1 token and 1 refill per 64 cycles waited %0d cycles, expected 956 to 1032", delay));
    cfg_write(16'h0014, 32'h0);
    wait_drained("token wait");

    // Four beats every 16 cycles for dma reads
    set_phase("read regulator");
    cfg_write(16'h0012, {8'd15, 8'd4, 16'd4});
    foreach (reads[n])
      reads[n] = read_burst(2, 8'(n), page_address(28'h120, 12'(n * 64)), 4);
    wait_drained("read regulator");
    delay = reads[7].present_edge - reads[0].present_edge;
    $display("tb: eight regulated reads spread over %0d cycles", delay);
    if (delay < 6 * 16 || delay > 7 * 16 + 8)
      fail($sformatf("read regulator: eight 4-beat reads at 4 tokens per 16 cycles spread over %0d cycles, expected 96 to 120", delay));
    cfg_write(16'h0012, 32'h0);
    cfg_check(16'h0012);

    // Four attributes per initiator, each told apart by four probes
    set_phase("every region of every initiator");
    for (int i = 0; i < 4; i++)
      for (int r = 0; r < FW_REGIONS; r++)
        set_region(i, r, region_page(i, r), region_page(i, r) + 28'h3, region_attribute(i, r));
    cfg_write(16'h0008, 32'h0);
    for (int i = 0; i < 4; i++)
      for (int r = 0; r < FW_REGIONS; r++)
        for (int access = 0; access < 4; access++)
          probe(i, access[0], page_address(region_page(i, r) + 28'(access), 12'h040), 1, 3, BURST_INCR, access[1],
                region_allows(region_attribute(i, r), access[0], access[1]), $sformatf("region %0d of %s", r, initiator_name(i)));
    for (int i = 0; i < 4; i++)
      for (int r = 0; r < FW_REGIONS; r++)
        cfg_check(region_register(i, r, 2));

    // Capacity above the refill, so a partly refilled bucket shows
    set_phase("regulators of every initiator");
    for (int i = 0; i < 4; i++) begin
      open_window(i);
      cfg_write(16'h0010 + 16'(i), {8'd15, 8'd2, 16'd8});
      cfg_write(16'h0014 + 16'(i), {8'd15, 8'd2, 16'd8});
      foreach (reads[n]) begin
        reads[n] = read_burst(i, 8'(n), target_base(i % 2) + 40'h20_0000 + 40'h1000 * i + 40'(n * 64), 4);
        writes[n] = write_burst(i, 8'(n), target_base(1 - i % 2) + 40'h21_0000 + 40'h1000 * i + 40'(n * 64), 4);
      end
      wait_drained("regulators", 2000);
      check_spread($sformatf("%s reads", initiator_name(i)), reads[7].present_edge - reads[0].present_edge);
      check_spread($sformatf("%s writes", initiator_name(i)), writes[7].present_edge - writes[0].present_edge);
      cfg_write(16'h0010 + 16'(i), 32'h0);
      cfg_write(16'h0014 + 16'(i), 32'h0);
    end
  endtask

  // Bursts 2 to 7 get 2 tokens every other interval of 16 cycles
  task automatic check_spread(string what, longint delay);
    $display("tb: eight regulated %s spread over %0d cycles", what, delay);
    if (delay < 5 * 32 - 4 || delay > 5 * 32 + 16 + 8)
      fail($sformatf("regulator: eight 4-beat %s with capacity 8 and 2 tokens per 16 cycles spread over %0d cycles, expected 156 to 184",
                     what, delay));
  endtask

  function automatic logic [27:0] region_page(int initiator, int region);
    return 28'h900 + 28'(16 * (FW_REGIONS * initiator + region));
  endfunction

  function automatic logic [3:0] region_attribute(int initiator, int region);
    logic [3:0] kinds [4] = '{4'h3, 4'h5, 4'hF, 4'h7};
    return kinds[(initiator + region) % 4];
  endfunction

  function automatic bit region_allows(logic [3:0] attribute, bit is_write, bit privileged);
    return attribute[0] && (is_write ? attribute[2] : attribute[1]) && (privileged || !attribute[3]);
  endfunction

  // 4. Ordering
  task automatic run_ordering();
    write_txn w [4];
    read_txn  r [6];

    set_phase("configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    set_target_timing(40, 10, 4);

    set_phase("crossed same-ID writes");
    for (int round = 0; round < 4; round++) begin
      w[0] = write_burst(0, 8'h03, DDR_BASE + 40'h30_0000 + 40'(round * 'h100), 4);
      w[1] = write_burst(0, 8'h03, SRAM_BASE + 40'h30_0000 + 40'(round * 'h100), 4);
      w[2] = write_burst(2, 8'h05, SRAM_BASE + 40'h31_0000 + 40'(round * 'h100), 4);
      w[3] = write_burst(2, 8'h05, DDR_BASE + 40'h31_0000 + 40'(round * 'h100), 4);
      targets[0].b_latency = 4 + 8 * round;
      wait_drained("crossed writes", 3000);
    end
    targets[0].b_latency = 4;

    set_phase("same-ID reads across both targets");
    r[0] = read_burst(1, 8'h07, DDR_BASE + 40'h32_0000, 8);
    r[1] = read_burst(1, 8'h07, SRAM_BASE + 40'h32_0000, 8);
    r[2] = read_burst(1, 8'h07, DDR_BASE + 40'h32_0100, 2);
    r[3] = read_burst(1, 8'h07, SRAM_BASE + 40'h32_0100, 1);
    r[4] = read_burst(3, 8'h07, SRAM_BASE + 40'h33_0000, 16);
    r[5] = read_burst(3, 8'h07, DDR_BASE + 40'h33_0000, 4);
    wait_drained("same-ID reads");

    set_phase("reads over 128 beats");
    r[0] = read_burst(3, 8'h11, SRAM_BASE + 40'h34_0000, 129);
    r[1] = read_burst(3, 8'h11, DDR_BASE + 40'h34_0000, 256);
    r[2] = read_burst(3, 8'h12, SRAM_BASE + 40'h34_1100, 200);
    r[3] = read_burst(3, 8'h12, SRAM_BASE + 40'h34_2000, 128);
    r[4] = read_burst(0, 8'h11, DDR_BASE + 40'h34_3000, 160, 2);
    wait_drained("long reads", 6000);

    set_phase("random traffic");
    targets[0].reorder = 1;
    targets[1].reorder = 1;
    for (int t = 0; t < 2; t++) begin
      targets[t].arready_percent = 80;
      targets[t].awready_percent = 80;
      targets[t].wready_percent = 85;
      targets[t].r_gap_percent = 10;
    end
    for (int i = 0; i < 4; i++) begin
      initiators[i].rready_percent = 85;
      initiators[i].bready_percent = 80;
      initiators[i].request_gap_percent = 20;
      random_traffic(i, 60, 1);
    end
    wait_drained("random traffic", 40000);
  endtask

  // 5. Long W stall, then streaming
  task automatic run_wstall();
    write_txn writes [$];
    read_txn  r;
    longint   taken;

    set_phase("configure");
    open_window(0);
    open_window(2);
    set_target_timing(40, 10, 4);

    set_phase("sram W stalled");
    targets[1].w_stall = 1;
    for (int n = 0; n < 6; n++) begin
      writes.push_back(write_burst(0, 8'(n % 4), SRAM_BASE + 40'h40_0000 + 40'(n * 'h80), 16));
      writes.push_back(write_burst(2, 8'(n % 4), SRAM_BASE + 40'h41_0000 + 40'(n * 'h80), 16));
    end
    taken = initiators[0].w_beats + initiators[2].w_beats;
    cycles(400);
    taken = initiators[0].w_beats + initiators[2].w_beats - taken;
    $display("tb: %0d W beats taken from the initiators during the stall", taken);
    if (taken < 24)
      fail($sformatf("only %0d W beats taken during a 400-cycle target W stall with two 16-beat writes granted", taken));

    set_phase("stall released, streaming");
    targets[1].w_stall = 0;
    for (int n = 6; n < 18; n++) begin
      writes.push_back(write_burst(0, 8'(n % 4), SRAM_BASE + 40'h40_0000 + 40'(n * 'h80), 16));
      writes.push_back(write_burst(2, 8'(n % 4), SRAM_BASE + 40'h41_0000 + 40'(n * 'h80), 16));
    end
    wait_drained("stall drain", 10000);

    set_phase("read back");
    foreach (writes[n])
      r = read_back(writes[n], (n % 2 == 0) ? 2 : 0);
    wait_drained("read back", 10000);

    set_phase("short stalls");
    targets[1].wready_percent = 30;
    for (int n = 0; n < 8; n++)
      writes[n] = write_burst(n % 2 == 0 ? 0 : 2, 8'(n), SRAM_BASE + 40'h42_0000 + 40'(n * 'h80), 16);
    wait_drained("short stalls", 10000);
    targets[1].wready_percent = 100;
    for (int n = 0; n < 8; n++)
      r = read_back(writes[n], 0);
    wait_drained("read back after short stalls", 10000);
  endtask

  task automatic wait_isolated(int t, int limit);
    int waited;
    waited = 0;
    while (!model.isolated[t] && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!model.isolated[t])
      fail($sformatf("%s not isolated within %0d cycles", target_name(t), limit));
  endtask

  // 6. Timeouts and isolation
  task automatic run_timeout();
    read_txn  r [6];
    write_txn w [6];
    longint   mark;
    int       waited;

    set_phase("configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    set_target_timing(40, 10, 4);

    set_phase("read acceptance timeout");
    cfg_write(16'h0008, {16'd0, 16'd64});
    targets[0].ar_stall = 1;
    r[0] = read_burst(0, 8'h01, DDR_BASE + 40'h50_0000, 4);
    wait_read(r[0], 400);
    if (!r[0].slverr_all)
      fail("read acceptance timeout: the bench never saw the limit reached");
    r[1] = read_burst(1, 8'h02, DDR_BASE + 40'h50_1000, 2);
    r[2] = read_burst(2, 8'h03, SRAM_BASE + 40'h50_0000, 4);
    wait_read(r[1], 400);
    wait_read(r[2], 400);
    cycles(50);
    targets[0].ar_stall = 0;
    wait_drained("late read acceptance");
    r[3] = read_burst(0, 8'h01, DDR_BASE + 40'h50_2000, 4);
    wait_drained("read after the late acceptance");

    set_phase("write acceptance timeout");
    targets[0].aw_stall = 1;
    targets[0].w_stall = 1;
    w[0] = write_burst(0, 8'h04, DDR_BASE + 40'h51_0000, 4);
    wait_write(w[0], 400);
    if (!w[0].timed_out)
      fail("write acceptance timeout: the bench never saw the limit reached");
    w[1] = write_burst(2, 8'h05, DDR_BASE + 40'h51_1000, 2);
    w[2] = write_burst(3, 8'h06, SRAM_BASE + 40'h51_0000, 2);
    wait_write(w[1], 400);
    wait_write(w[2], 400);
    cycles(50);
    targets[0].aw_stall = 0;
    targets[0].w_stall = 0;
    wait_drained("late write acceptance");
    w[3] = write_burst(0, 8'h04, DDR_BASE + 40'h51_2000, 4);
    wait_drained("write after the late acceptance");

    // Requests admitted behind a request that times out are never sent
    set_phase("reads waiting behind an acceptance timeout");
    cfg_write(16'h0008, {16'd0, 16'd300});
    mark = targets[0].ar_count;
    r[0] = read_burst(3, 8'h21, DDR_BASE + 40'h56_0000, 200);
    waited = 0;
    while (targets[0].ar_count == mark && waited < 100) begin
      cycles(1);
      waited++;
    end
    targets[0].ar_stall = 1;
    r[1] = read_burst(2, 8'h22, DDR_BASE + 40'h56_1000, 4);
    cycles(20);
    r[2] = read_burst(1, 8'h23, DDR_BASE + 40'h56_2000, 2);
    for (int n = 0; n < 3; n++)
      wait_read(r[n], 800);
    if (!r[1].slverr_all || !r[2].slverr_all || r[0].slverr_from != 128)
      fail("reads behind an acceptance timeout: the bench never saw the limit reached with both reads waiting");
    cycles(20);
    targets[0].ar_stall = 0;
    wait_drained("late acceptance behind waiting reads");

    set_phase("write waiting behind an acceptance timeout");
    targets[0].aw_stall = 1;
    targets[0].w_stall = 1;
    w[0] = write_burst(0, 8'h24, DDR_BASE + 40'h56_3000, 4);
    cycles(20);
    w[1] = write_burst(2, 8'h25, DDR_BASE + 40'h56_4000, 2);
    wait_write(w[0], 800);
    wait_write(w[1], 800);
    if (!w[0].timed_out || w[1].allowed)
      fail("write behind an acceptance timeout: the bench never saw the limit reached with the write waiting");
    cycles(20);
    targets[0].aw_stall = 0;
    targets[0].w_stall = 0;
    wait_drained("late acceptance behind a waiting write");
    cfg_write(16'h0008, 32'h0);

    set_phase("stalled initiator");
    cfg_write(16'h0008, {16'd150, 16'd0});
    w[4] = write_burst(1, 8'h03, DDR_BASE + 40'h53_0000, 8);
    w[4].hold_after = 2;
    waited = 0;
    while (w[4].sent < 2 && waited < 200) begin
      cycles(1);
      waited++;
    end
    mark = edge_count;
    waited = 0;
    while (w[4].sent < 8 && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (!w[4].w_timed_out || w[4].sent < 8)
      fail($sformatf("W-beat timeout: %0d of 8 beats reached ddr within 400 cycles of the stall", w[4].sent));
    else
      $display("tb: ddr got the burst completed %0d cycles after the initiator stalled", edge_count - mark);
    r[4] = read_burst(2, 8'h09, DDR_BASE + 40'h53_1000, 4);
    cycles(100);
    w[4].hold_after = -1;
    wait_drained("stalled initiator", 2000);
    if (model.isolated[0])
      fail("a stalled initiator had ddr isolated");
    cfg_write(16'h0008, 32'h0);

    // B and R handshakes keep restarting the response timer of a busy target
    set_phase("response timer restarted by B and R");
    cfg_write(16'h0008, {16'd80, 16'd0});
    cfg_write(16'h0009, {16'd80, 16'd0});
    for (int t = 0; t < 2; t++) begin
      set_target_timing(110, 110, 50);
      w[5] = write_burst(2, 8'h31, target_base(t) + 40'h54_0000, 4);
      r[5] = read_burst(3, 8'h32, target_base(t) + 40'h54_1000, 4);
      wait_drained("B then R", 1000);
      set_target_timing(60, 60, 4);
      r[4] = read_burst(0, 8'h33, target_base(t) + 40'h54_2000, 4);
      cycles(45);
      r[5] = read_burst(0, 8'h34, target_base(t) + 40'h54_3000, 4);
      cycles(45);
      r[3] = read_burst(1, 8'h35, target_base(t) + 40'h54_4000, 4);
      wait_drained("R after R", 1000);
    end
    if (model.isolated[0] || model.isolated[1])
      fail("a target that kept answering within the response limit was isolated");
    set_target_timing(40, 10, 4);

    // Late responses of a timed-out read among older outstanding reads
    set_phase("late response among outstanding reads");
    cfg_write(16'h0008, {16'd0, 16'd64});
    cfg_write(16'h0009, {16'd0, 16'd64});
    for (int t = 0; t < 2; t++) begin
      targets[t].reorder = 1;
      for (int older = 1; older <= 3; older++) begin
        targets[t].read_latency = 400;
        mark = targets[t].ar_count;
        for (int n = 0; n < older; n++)
          r[n] = read_burst(n, 8'(8'h40 + n), target_base(t) + 40'h55_0000 + 40'h1000 * n, 2 + n);
        waited = 0;
        while (targets[t].ar_count < mark + older && waited < 100) begin
          cycles(1);
          waited++;
        end
        targets[t].ar_stall = 1;
        r[3] = read_burst(3, 8'(8'h50 + older), target_base(t) + 40'h55_3000, 4);
        wait_read(r[3], 400);
        if (!r[3].slverr_all)
          fail($sformatf("%s read acceptance timeout behind %0d outstanding reads: the bench never saw the limit reached", target_name(t), older));
        targets[t].read_latency = 5;
        targets[t].ar_stall = 0;
        wait_drained("late response among outstanding reads", 1500);
      end

      // Newer reads answered ahead of the late one
      targets[t].ar_stall = 1;
      r[3] = read_burst(3, 8'h5F, target_base(t) + 40'h55_4000, 4);
      wait_read(r[3], 400);
      targets[t].read_latency = 300;
      mark = targets[t].ar_count;
      targets[t].ar_stall = 0;
      waited = 0;
      while (targets[t].ar_count == mark && waited < 100) begin
        cycles(1);
        waited++;
      end
      targets[t].read_latency = 10;
      for (int n = 0; n < 3; n++)
        r[n] = read_burst(n, 8'(8'h48 + n), target_base(t) + 40'h55_5000 + 40'h1000 * n, 2 + n);
      wait_read(r[2], 400);
      wait_drained("reads answered ahead of a late response", 1500);
      targets[t].reorder = 0;
    end
    set_target_timing(40, 10, 4);
    cfg_write(16'h0008, 32'h0);
    cfg_write(16'h0009, 32'h0);

    set_phase("response timeout and isolation");
    cfg_write(16'h0009, {16'd200, 16'd0});
    targets[1].r_dead = 1;
    r[0] = read_burst(0, 8'h06, SRAM_BASE + 40'h52_0000, 4);
    wait_isolated(1, 600);
    wait_read(r[0], 200);
    cfg_check(REG_STATUS);
    w[0] = write_burst(2, 8'h07, SRAM_BASE + 40'h52_1000, 4);
    r[1] = read_burst(3, 8'h01, SRAM_BASE + 40'h52_2000, 2);
    r[2] = read_burst(1, 8'h02, DDR_BASE + 40'h52_0000, 4);
    w[1] = write_burst(1, 8'h02, DDR_BASE + 40'h52_1000, 4);
    wait_drained("isolated sram", 3000, 0);

    set_phase("late response from the isolated target");
    targets[1].r_dead = 0;
    waited = 0;
    while (!targets_idle() && waited < 500) begin
      cycles(1);
      waited++;
    end
    if (!targets_idle())
      fail("the late response of the isolated sram was not taken");
    r[3] = read_burst(0, 8'h06, SRAM_BASE + 40'h52_3000, 4);
    w[2] = write_burst(3, 8'h06, DDR_BASE + 40'h52_3000, 4);
    wait_drained("after isolation", 3000);
    cfg_check(REG_STATUS);

    set_phase("fclk reset ends isolation");
    fclk_reset();
    cycles(10);
    cfg_check(REG_STATUS);
    cfg_check(16'h0009);
  endtask

  function automatic logic [31:0] ecc_word(int buffer, int unit, int bit_index, bit double_error);
    return {1'b1, 15'b0, 8'(bit_index), 1'b0, 3'(unit), 1'b0, double_error, 2'(buffer)};
  endfunction

  task automatic check_ecc_counters(string what);
    if (ecc_corrected_allowed != 0 || ecc_uncorrected_allowed != 0)
      fail($sformatf("%s: %0d fault_ecc_corrected and %0d fault_ecc_uncorrected pulses missing", what,
                     ecc_corrected_allowed, ecc_uncorrected_allowed));
    ecc_corrected_allowed = 0;
    ecc_uncorrected_allowed = 0;
    model.cfg.ecc_inject[31] = 0;
    cfg_check(REG_ECC_INJECT);
    cfg_check(REG_ECC_CORRECTED);
    cfg_check(REG_ECC_UNCORRECTED);
  endtask

  task automatic ecc_read_case(int buffer, int initiator, int bit_index, bit double_error);
    read_txn r;
    set_phase($sformatf("%s error in read reorder %s of %s", double_error ? "double" : "single",
                        buffer == 0 ? "data" : "tag", initiator_name(initiator)));
    cfg_write(REG_ECC_INJECT, ecc_word(buffer, initiator, bit_index, double_error));
    cfg_check(REG_ECC_INJECT);
    if (double_error) begin
      ecc_uncorrected_allowed++;
      model.cfg.ecc_uncorrected++;
    end else begin
      ecc_corrected_allowed++;
      model.cfg.ecc_corrected++;
    end
    r = read_burst(initiator, 8'h0E, SRAM_BASE + 40'h60_0000 + 40'h1000 * initiator, 4);
    if (double_error)
      r.ecc_slverr_beat = 0;
    wait_drained("reorder injection", 2000);
    cycles(10);
    check_ecc_counters(phase);
  endtask

  task automatic ecc_replay_case(int buffer, int target, int bit_index, bit double_error);
    write_txn w [3];
    read_txn  r;
    set_phase($sformatf("%s error in write replay %s of %s", double_error ? "double" : "single",
                        buffer == 2 ? "data" : "strobes", target_name(target)));
    cfg_write(REG_ECC_INJECT, ecc_word(buffer, target, bit_index, double_error));
    if (double_error) begin
      ecc_uncorrected_allowed++;
      model.cfg.ecc_uncorrected++;
      model.zero_strobe_allowance[target] = 1;
    end else begin
      ecc_corrected_allowed++;
      model.cfg.ecc_corrected++;
    end
    targets[target].w_stall = 1;
    for (int n = 0; n < 3; n++)
      w[n] = write_burst(0, 8'(n), target_base(target) + 40'h61_0000 + 40'(buffer * 'h1000 + n * 'h100), 16);
    cycles(150);
    targets[target].w_stall = 0;
    wait_drained("replay injection", 3000);
    if (model.zero_strobe_allowance[target] != 0)
      fail("replay double-bit error: no beat reached the target with wstrb zero");
    model.zero_strobe_allowance[target] = 0;
    if (!double_error) begin
      for (int n = 0; n < 3; n++)
        r = read_back(w[n], 1);
      wait_drained("read back after a corrected error", 3000);
    end
    cycles(10);
    check_ecc_counters(phase);
  endtask

  // 7. Buffer protection
  task automatic run_ecc();
    set_phase("configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    set_target_timing(40, 10, 4);
    ecc_read_case(0, 0, 5, 0);
    ecc_read_case(0, 1, 40, 1);
    ecc_read_case(0, 2, 68, 0);
    ecc_read_case(1, 2, 1, 0);
    ecc_read_case(1, 3, 2, 1);
    ecc_read_case(1, 0, 4, 1);
    ecc_replay_case(2, 1, 7, 0);
    ecc_replay_case(2, 0, 60, 1);
    ecc_replay_case(3, 1, 3, 0);
    ecc_replay_case(3, 0, 4, 1);
    ecc_replay_case(3, 1, 10, 1);
  endtask

  // Sends a frame for the node to pass on, and checks what leaves
  task automatic ring_pass_on(logic [63:0] frame, logic [63:0] expected);
    int     waited;
    longint sent_edge;
    ring.sent_edges.delete();
    ring.send(frame);
    waited = 0;
    while (ring.frames.size() == 0 && waited < 100) begin
      ring_cycles(1);
      waited++;
    end
    if (ring.frames.size() == 0) begin
      fail($sformatf("ring frame %016h was not passed on", frame));
      return;
    end
    if (ring.frames[0] !== expected)
      fail($sformatf("ring frame %016h passed on as %016h, expected %016h", frame, ring.frames[0], expected));
    sent_edge = ring.sent_edges.pop_front();
    if (ring.first_byte_edges[0] - sent_edge != 2)
      fail($sformatf("ring frame passed on %0d rclk cycles after it arrived, specified 2", ring.first_byte_edges[0] - sent_edge));
    void'(ring.frames.pop_front());
    void'(ring.frame_edges.pop_front());
    void'(ring.first_byte_edges.pop_front());
  endtask

  task automatic wait_lockstep(int limit, string what);
    int waited;
    waited = 0;
    while (fault_lockstep !== 2'b11 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (fault_lockstep !== 2'b11)
      fail($sformatf("%s: fault_lockstep %b after %0d cycles", what, fault_lockstep, limit));
  endtask

  // 8. Lockstep and ring faults
  task automatic run_lockstep();
    logic [7:0]  status;
    logic [7:0]  header;
    logic [31:0] value;

    set_phase("traffic with ring writes and reads");
    open_window(0);
    open_window(2);
    set_target_timing(20, 10, 4);
    random_traffic(0, 40, 0);
    random_traffic(2, 40, 0);
    for (int n = 0; n < 6; n++) begin
      cfg_write(region_register(3, 3, n % 3), 32'($urandom) & ((n % 3 == 2) ? 32'h6 : 32'h0FFF_FFFF));
      cfg_check(region_register(3, 3, n % 3));
      cfg_check(16'h0010 + 16'(n % 4));
    end
    check_config();
    wait_drained("traffic", 20000);

    set_phase("flip of ddr_awaddr[0]");
    @(posedge axi_clk);
    arm_probe(1, 0);
    lockstep_expected = 1;
    cfg_write(REG_FAULT_INJECT, 32'h8000_0000 | 32'(360 + 10));
    wait_lockstep(300, "flip of ddr_awaddr[0]");
    cycles(2);
    probe_armed = 0;
    if (probe_flip_edge < 0)
      fail("ddr_awaddr[0] never flipped");
    else if (probe_restore_edge != probe_flip_edge + 1)
      fail($sformatf("ddr_awaddr[0] flipped at edge %0d and came back at edge %0d, expected one cycle", probe_flip_edge, probe_restore_edge));
    else if (probe_fault_edge - probe_flip_edge != 3)
      fail($sformatf("fault_lockstep %0d cycles after the flip, specified 3", probe_fault_edge - probe_flip_edge));
    for (int c = 0; c < 40; c++) begin
      cycles(1);
      if (fault_lockstep !== 2'b11) begin
        fail($sformatf("fault_lockstep %b, expected to hold until the fclk reset", fault_lockstep));
        break;
      end
    end
    cfg_check(REG_FAULT_INJECT);
    fclk_reset();
    cycles(20);

    set_phase("flip of the configuration read data");
    lockstep_expected = 1;
    cfg_write(REG_FAULT_INJECT, 32'h8000_0000 | 32'(READ_DATA_BIT));
    wait_lockstep(100, "flip of the configuration read data");
    cfg_check(REG_ID);
    fclk_reset();
    cycles(20);

    set_phase("index beyond the vector");
    cfg_write(REG_FAULT_INJECT, 32'h8000_07FF);
    cycles(100);
    cfg_check(REG_FAULT_INJECT);

    set_phase("ring node fault");
    fault_ring_expected = 1;
    fault_ring_rise_edge = -1;
    ring_access(8'h02, REG_FAULT_INJECT, 32'hC000_0000, status, value, header);
    if (header !== 8'h81)
      fail($sformatf("ring node injection: response byte 0 %02h, expected 81", header));
    if (status !== 8'h00 || value !== 32'hC000_0000)
      fail($sformatf("ring node injection: status %02h data %08h", status, value));
    model.cfg.write(REG_FAULT_INJECT, 32'hC000_0000);
    ring_cycles(8);
    if (fault_ring_rise_edge < 0)
      fail("fault_ring never rose after the ring node injection");
    else if (fault_ring_rise_edge - response_first_edge > 4)
      fail($sformatf("fault_ring rose %0d rclk cycles after the inverted byte, specified within 4", fault_ring_rise_edge - response_first_edge));
    else
      $display("tb: fault_ring rose %0d rclk cycles after the inverted byte", fault_ring_rise_edge - response_first_edge);
    ring_cycles(20);
    if (fault_ring !== 1'b1)
      fail("fault_ring did not hold until the rclk reset");
    cfg_check(REG_FAULT_INJECT);
    @(posedge ring_clk);
    hold_rclk_reset = 1;
    ring_cycles(4);
    @(posedge ring_clk);
    hold_rclk_reset = 0;
    fault_ring_expected = 0;
    ring_cycles(6);

    set_phase("frames passed on");
    ring_pass_on(64'h02_01_0000_0000_0000, 64'h01_01_0000_0000_0000);
    ring_pass_on(64'h7F_02_0100_1234_5678, 64'h7E_02_0100_1234_5678);
    ring_pass_on(64'h80_00_1234_DEAD_BEEF, 64'h80_00_1234_DEAD_BEEF);
    ring_pass_on(64'h80_01_0004_0000_0000, 64'h80_01_0004_0000_0000);
    ring.send(64'h00_03_0000_0000_0000);
    ring_cycles(100);
    if (ring.frames.size() != 0) begin
      fail($sformatf("ring command 03 was answered with %016h", ring.frames[0]));
      ring.clear_frames();
    end

    set_phase("frames while the node is busy");
    ring_busy_frames();
    check_config();
  endtask

  // Frames that reach the node between a request and its response
  task automatic ring_busy_frames();
    logic [15:0] first;
    logic [15:0] second;
    logic [7:0]  status;
    logic [31:0] value;
    int          waited;

    first = region_register(2, 3, 1);
    second = region_register(2, 3, 0);
    ring.clear_frames();
    ring.send({8'h00, 8'h02, first, 32'h0000_0123});
    ring.gap(2);
    ring.send({8'h00, 8'h02, second, 32'h0000_0456});
    ring_wait_response(first, value, status);
    if (status !== 8'h00 || value !== 32'h0000_0123)
      fail($sformatf("first of two requests two cycles apart: status %02h data %08h", status, value));
    else
      model.cfg.write(first, value);
    ring_cycles(60);
    if (ring.frames.size() != 0) begin
      fail($sformatf("a request that arrived while the node was busy was answered with %016h", ring.frames[0]));
      ring.clear_frames();
    end
    cfg_check(first);
    cfg_check(second);

    // Send a frame for the next node once the response has begun
    ring.clear_frames();
    ring.send({8'h00, 8'h02, first, 32'h0000_0789});
    waited = 0;
    while (ring.rx.size() == 0 && ring.frames.size() == 0 && waited < 400) begin
      ring_cycles(1);
      waited++;
    end
    ring.send(64'h01_01_0004_0000_0000);
    ring_wait_response(first, value, status);
    if (status !== 8'h00 || value !== 32'h0000_0789)
      fail($sformatf("request answered while a frame arrived: status %02h data %08h", status, value));
    else
      model.cfg.write(first, value);
    ring_cycles(60);
    if (ring.frames.size() != 0)
      fail($sformatf("a frame that arrived during a response was passed on as %016h", ring.frames[0]));
    ring.clear_frames();
    cfg_check(first);

    // Send a frame for another node while the node waits to answer
    ring.send({8'h00, 8'h02, first, 32'h0000_0ABC});
    ring.gap(2);
    ring.send(64'h05_01_0004_0000_0000);
    waited = 0;
    while (ring.frames.size() < 2 && waited < 400) begin
      ring_cycles(1);
      waited++;
    end
    ring_cycles(40);
    check_pass_during_request(first, 32'h0000_0ABC, 64'h04_01_0004_0000_0000);
    ring.clear_frames();
    cfg_check(first);
  endtask

  // The passed frame must leave whole unless it arrived after the response began
  task automatic check_pass_during_request(logic [15:0] address, logic [31:0] data, logic [63:0] passed);
    int     response;
    int     expected_frames;
    longint pass_edge;
    response = -1;
    foreach (ring.frames[n])
      if (ring.frames[n][63:56] === 8'h80)
        response = n;
    if (response < 0 || ring.sent_edges.size() != 2) begin
      fail($sformatf("request with a frame for another node behind it: %0d frames left the node, none a response", ring.frames.size()));
      return;
    end
    if (ring.frames[response] !== {8'h80, 8'h00, address, data})
      fail($sformatf("response %016h to a write of %08h at %04h", ring.frames[response], data, address));
    else
      model.cfg.write(address, data);
    pass_edge = ring.sent_edges[1];
    expected_frames = (ring.first_byte_edges[response] < pass_edge) ? 1 : 2;
    $display("tb: frame for another node arrived at rclk edge %0d, response began at %0d, %0d frames expected",
             pass_edge, ring.first_byte_edges[response], expected_frames);
    if (ring.frames.size() != expected_frames) begin
      fail($sformatf("%0d frames left the node, expected %0d", ring.frames.size(), expected_frames));
      return;
    end
    if (expected_frames == 2) begin
      if (ring.frames[1 - response] !== passed)
        fail($sformatf("frame passed on as %016h while the node waited to answer, expected %016h", ring.frames[1 - response], passed));
      else if (ring.first_byte_edges[1 - response] - pass_edge != 2)
        fail($sformatf("frame passed on %0d rclk cycles after it arrived, specified 2", ring.first_byte_edges[1 - response] - pass_edge));
    end
  endtask

  // 9. fclk reset in mid-traffic
  task automatic run_reset_fclk();
    read_txn  r;
    write_txn w;
    int       open_count;
    int       waited;
    bit       write_done;

    set_phase("configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    cfg_write(16'h0008, {16'd2000, 16'd1000});
    cfg_write(16'h0013, {8'd7, 8'd8, 16'd300});
    set_target_timing(40, 10, 4);

    set_phase("traffic");
    for (int i = 0; i < 4; i++)
      random_traffic(i, 30, 1);
    cycles(300);
    open_count = targets[0].reads.size() + targets[0].writes.size() + targets[1].reads.size() + targets[1].writes.size();
    $display("tb: %0d transfers open at the targets when fclk_rst_n falls", open_count);
    if (open_count == 0)
      fail("no transfer open at the targets when the reset was applied");

    set_phase("fclk reset in traffic");
    @(posedge axi_clk);
    hold_fclk_reset = 1;
    cycles(20);
    @(posedge axi_clk);
    hold_fclk_reset = 0;
    r = read_burst(0, 8'h05, SRAM_BASE + 40'h70_0000, 4);
    w = write_burst(2, 8'h06, DDR_BASE + 40'h70_0000, 2);

    set_phase("access in the first cycle after the reset");
    wait_read(r, 200);
    wait_write(w, 200);
    wait_drained("first access", 1000);
    cfg_check(REG_ID);
    cfg_check(REG_STATUS);
    cfg_check(16'h0008);
    cfg_check(16'h0013);
    cfg_check(REG_FAULT_INJECT);
    cfg_check(REG_ECC_INJECT);
    cfg_check(REG_ECC_CORRECTED);
    for (int i = 0; i < 4; i++)
      for (int f = 0; f < 3; f++)
        cfg_check(region_register(i, 0, f));

    set_phase("configured again");
    for (int i = 0; i < 4; i++)
      open_window(i);
    for (int i = 0; i < 4; i++)
      random_traffic(i, 15, 0);
    wait_drained("after reconfiguration", 20000);

    set_phase("ring write during an fclk reset");
    @(posedge axi_clk);
    hold_fclk_reset = 1;
    cycles(5);
    write_done = 0;
    fork
      begin
        cfg_write(16'h0015, {8'd3, 8'd2, 16'd100});
        if (hold_fclk_reset)
          fail("the ring answered a write while fclk was in reset");
        write_done = 1;
      end
    join_none
    ring_cycles(40);
    @(posedge axi_clk);
    hold_fclk_reset = 0;
    waited = 0;
    while (!write_done && waited < 400) begin
      ring_cycles(1);
      waited++;
    end
    cfg_check(16'h0015);
    r = read_burst(1, 8'h01, SRAM_BASE + 40'h71_0000, 2);
    wait_drained("miss after the second reset", 1000);
  endtask

  task automatic ring_wait_response(logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
    int          waited;
    logic [63:0] frame;
    waited = 0;
    value = '0;
    status = 8'hFF;
    while (ring.frames.size() == 0 && waited < 400) begin
      ring_cycles(1);
      waited++;
    end
    if (ring.frames.size() == 0) begin
      fail($sformatf("no ring response for %04h", address));
      return;
    end
    frame = ring.frames.pop_front();
    void'(ring.frame_edges.pop_front());
    void'(ring.first_byte_edges.pop_front());
    void'(ring.sent_edges.pop_front());
    if (frame[63:56] !== 8'h80 || frame[47:32] !== address)
      fail($sformatf("ring response %016h for register %04h", frame, address));
    status = frame[55:48];
    value = frame[31:0];
  endtask

  // 10. rclk reset in mid ring traffic
  task automatic run_reset_rclk();
    logic [7:0]  status;
    logic [7:0]  header;
    logic [31:0] value;
    logic [15:0] address;

    set_phase("configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    set_target_timing(20, 10, 4);
    for (int i = 0; i < 4; i++)
      random_traffic(i, 40, 0);

    set_phase("ring node fault before the reset");
    fault_ring_expected = 1;
    ring_access(8'h02, REG_FAULT_INJECT, 32'hC000_0000, status, value, header);
    if (header !== 8'h81)
      fail($sformatf("ring node injection: response byte 0 %02h, expected 81", header));
    model.cfg.write(REG_FAULT_INJECT, 32'hC000_0000);
    ring_cycles(8);
    if (fault_ring !== 1'b1)
      fail("fault_ring not set by the ring node injection");

    set_phase("rclk reset in mid-frame");
    address = region_register(3, 3, 0);
    ring.send({8'h00, 8'h02, address, 32'h0ABC_DEF0});
    ring_cycles(4);
    @(posedge ring_clk);
    hold_rclk_reset = 1;
    ring_cycles(5);
    if (fault_ring !== 1'b0)
      fail("fault_ring not cleared by the rclk reset");
    fault_ring_expected = 0;
    ring.clear_frames();

    // The node takes frames from the fourth rclk edge after the release
    set_phase("ring access in the first cycle after the reset");
    @(posedge ring_clk);
    hold_rclk_reset = 0;
    ring_cycles(3);
    ring.send({8'h00, 8'h01, address, 32'h0});
    ring_wait_response(address, value, status);
    if (status !== 8'h00 || value !== 32'h0)
      fail($sformatf("register %04h after the dropped frame: status %02h value %08h, expected 00 and 0", address, status, value));

    set_phase("frame under way when the node leaves reset");
    @(posedge ring_clk);
    hold_rclk_reset = 1;
    ring_cycles(5);
    @(posedge ring_clk);
    hold_rclk_reset = 0;
    ring_cycles(1);
    ring.send({8'h00, 8'h02, address, 32'h0000_0BAD});
    ring_cycles(60);
    if (ring.frames.size() != 0) begin
      fail($sformatf("a frame under way at the third rclk edge after the reset was answered with %016h", ring.frames[0]));
      ring.clear_frames();
    end
    cfg_check(address);
    check_config();
    cfg_check(REG_FAULT_INJECT);

    set_phase("rclk reset after a complete frame");
    address = region_register(3, 3, 1);
    ring.send({8'h00, 8'h02, address, 32'h0123_4567});
    while (ring.tx.size() != 0)
      ring_cycles(1);
    ring_cycles(1);
    @(posedge ring_clk);
    hold_rclk_reset = 1;
    ring_cycles(5);
    ring.clear_frames();
    @(posedge ring_clk);
    hold_rclk_reset = 0;
    ring_cycles(3);
    ring.send({8'h00, 8'h01, address, 32'h0});
    ring_wait_response(address, value, status);
    if (value !== 32'h0 && value !== 32'h0123_4567)
      fail($sformatf("register %04h reads %08h after a reset that followed its write", address, value));
    model.cfg.write(address, value);
    $display("tb: the write before the rclk reset was %s", value == 0 ? "not applied" : "applied");

    set_phase("traffic goes on");
    for (int i = 0; i < 4; i++)
      random_traffic(i, 10, 0);
    check_config();
    wait_drained("after the rclk resets", 20000);
  endtask

  // 11. Capture mode on sclk alone
  task automatic run_test_mode();
    write_txn w [4];
    read_txn  r;
    set_phase("configure on sclk");
    open_window(0);
    open_window(2);
    check_config();
    set_target_timing(40, 10, 4);
    set_phase("traffic on sclk");
    for (int n = 0; n < 4; n++)
      w[n] = write_burst(n % 2 == 0 ? 0 : 2, 8'(n), target_base(n / 2) + 40'h80_0000 + 40'(n * 'h100), 8);
    random_traffic(0, 12, 0);
    random_traffic(2, 12, 0);
    wait_drained("sclk traffic", 20000);
    for (int n = 0; n < 4; n++)
      r = read_back(w[n], 0);
    wait_drained("sclk read back", 5000);
  endtask

  // 12. Random traffic with regulators and timeouts armed
  task automatic run_random();
    set_phase("configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    cfg_write(16'h0008, {16'd2000, 16'd500});
    cfg_write(16'h0009, {16'd2000, 16'd500});
    cfg_write(16'h0011, {8'd31, 8'd16, 16'd64});
    cfg_write(16'h0017, {8'd15, 8'd8, 16'd32});
    targets[0].read_latency = 5 + $urandom % 40;
    targets[1].read_latency = 2 + $urandom % 15;
    for (int t = 0; t < 2; t++) begin
      targets[t].b_latency = 1 + $urandom % 8;
      targets[t].reorder = 1;
      targets[t].arready_percent = 50 + $urandom % 51;
      targets[t].awready_percent = 50 + $urandom % 51;
      targets[t].wready_percent = 50 + $urandom % 51;
      targets[t].r_gap_percent = $urandom % 30;
    end
    for (int i = 0; i < 4; i++) begin
      initiators[i].rready_percent = 50 + $urandom % 51;
      initiators[i].bready_percent = 50 + $urandom % 51;
      initiators[i].request_gap_percent = $urandom % 50;
      initiators[i].w_with_aw = $urandom % 2;
    end
    set_phase("random traffic");
    for (int i = 0; i < 4; i++)
      random_traffic(i, 80, 1);
    wait_drained("random traffic", 60000);
  endtask

  `include "xbar_path_runs.svh"
  `include "xbar_timer_runs.svh"

  // Run selection
  initial begin
    model = new();
    for (int i = 0; i < 4; i++)
      initiators[i] = new(i, model);
    for (int t = 0; t < 2; t++)
      targets[t] = new(t, model);
    ring = new();
    for (int i = 0; i < 4; i++) begin
      i_arvalid[i] = 0;
      i_awvalid[i] = 0;
      i_wvalid[i] = 0;
      i_ar[i] = '0;
      i_aw[i] = '0;
      i_wdata[i] = '0;
      i_wstrb[i] = '0;
      i_wlast[i] = 0;
      i_rready[i] = 0;
      i_bready[i] = 0;
    end
    for (int t = 0; t < 2; t++) begin
      t_arready[t] = 0;
      t_awready[t] = 0;
      t_wready[t] = 0;
      t_rvalid[t] = 0;
      t_bvalid[t] = 0;
      t_rid[t] = '0;
      t_rdata[t] = '0;
      t_rresp[t] = '0;
      t_rlast[t] = 0;
      t_bid[t] = '0;
      t_bresp[t] = '0;
    end
    clear_handshake_rules();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", fclk_period));
    void'($urandom(seed));
    drive_delay = fclk_period / 10.0;
    $display("tb: run %s, seed %0d, fclk period %0.3f ns", test_name, seed, fclk_period);

    if (test_name == "test_mode") begin
      use_sclk = 1;
      test_mode = 1;
      scan_en = 0;
      sclk_run = 1;
      drive_delay = sclk_period / 10.0;
    end else begin
      fclk_run = 1;
      rclk_run = 1;
    end
    power_on_reset();

    setup_done = 1;
  end

  // Start the selected run. Each run has an initial block of its own, so that the simulator compiles it as a
  // separate coroutine; one block for all of them grew too large to compile in reasonable time.
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "firewall") begin
      run_firewall();
      phase_page_end();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "ordering") begin
      run_ordering();
      phase_split_align();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "wstall") begin
      run_wstall();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "timeout") begin
      run_timeout();
      phase_late_accept();
      run_timer_phases();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "ecc") begin
      run_ecc();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "lockstep") begin
      run_lockstep();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_fclk") begin
      run_reset_fclk();
      phase_cfg_reset();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_rclk") begin
      run_reset_rclk();
      phase_ring_cut();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "test_mode") begin
      run_test_mode();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "page_end") begin
      phase_page_end();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "split_align") begin
      phase_split_align();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "late_accept") begin
      phase_late_accept();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "cfg_reset") begin
      phase_cfg_reset();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "ring_cut") begin
      phase_ring_cut();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "wtimer_busy") begin
      phase_wtimer_busy();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "wtimer_presented") begin
      phase_wtimer_presented();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "wtimer_pair") begin
      phase_wtimer_pair();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "wtimer_address") begin
      phase_wtimer_address();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "wtimer_dead_address") begin
      phase_wtimer_dead_address();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resp_timer") begin
      phase_resp_timer();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (!(test_name inside {"workload", "latency", "firewall", "ordering", "wstall", "timeout", "ecc", "lockstep", "reset_fclk", "reset_rclk", "test_mode", "random", "page_end", "split_align", "late_accept", "cfg_reset", "ring_cut", "wtimer_busy", "wtimer_presented", "wtimer_pair", "wtimer_address", "wtimer_dead_address", "resp_timer"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

endmodule
