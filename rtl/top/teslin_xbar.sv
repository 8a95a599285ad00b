// Teslin-XBAR top level

module teslin_xbar #(
  parameter int FW_REGIONS = 4
) (
  // Clocks, resets and test
  input  logic         fclk,
  input  logic         rclk,
  input  logic         sclk,
  input  logic         fclk_rst_n,
  input  logic         rclk_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // cluster0
  input  logic [7:0]   cluster0_awid,
  input  logic [39:0]  cluster0_awaddr,
  input  logic [7:0]   cluster0_awlen,
  input  logic [2:0]   cluster0_awsize,
  input  logic [1:0]   cluster0_awburst,
  input  logic         cluster0_awlock,
  input  logic [3:0]   cluster0_awcache,
  input  logic [2:0]   cluster0_awprot,
  input  logic [3:0]   cluster0_awqos,
  input  logic         cluster0_awvalid,
  output logic         cluster0_awready,
  input  logic [63:0]  cluster0_wdata,
  input  logic [7:0]   cluster0_wstrb,
  input  logic         cluster0_wlast,
  input  logic         cluster0_wvalid,
  output logic         cluster0_wready,
  output logic [7:0]   cluster0_bid,
  output logic [1:0]   cluster0_bresp,
  output logic         cluster0_bvalid,
  input  logic         cluster0_bready,
  input  logic [7:0]   cluster0_arid,
  input  logic [39:0]  cluster0_araddr,
  input  logic [7:0]   cluster0_arlen,
  input  logic [2:0]   cluster0_arsize,
  input  logic [1:0]   cluster0_arburst,
  input  logic         cluster0_arlock,
  input  logic [3:0]   cluster0_arcache,
  input  logic [2:0]   cluster0_arprot,
  input  logic [3:0]   cluster0_arqos,
  input  logic         cluster0_arvalid,
  output logic         cluster0_arready,
  output logic [7:0]   cluster0_rid,
  output logic [63:0]  cluster0_rdata,
  output logic [1:0]   cluster0_rresp,
  output logic         cluster0_rlast,
  output logic         cluster0_rvalid,
  input  logic         cluster0_rready,

  // cluster1
  input  logic [7:0]   cluster1_awid,
  input  logic [39:0]  cluster1_awaddr,
  input  logic [7:0]   cluster1_awlen,
  input  logic [2:0]   cluster1_awsize,
  input  logic [1:0]   cluster1_awburst,
  input  logic         cluster1_awlock,
  input  logic [3:0]   cluster1_awcache,
  input  logic [2:0]   cluster1_awprot,
  input  logic [3:0]   cluster1_awqos,
  input  logic         cluster1_awvalid,
  output logic         cluster1_awready,
  input  logic [63:0]  cluster1_wdata,
  input  logic [7:0]   cluster1_wstrb,
  input  logic         cluster1_wlast,
  input  logic         cluster1_wvalid,
  output logic         cluster1_wready,
  output logic [7:0]   cluster1_bid,
  output logic [1:0]   cluster1_bresp,
  output logic         cluster1_bvalid,
  input  logic         cluster1_bready,
  input  logic [7:0]   cluster1_arid,
  input  logic [39:0]  cluster1_araddr,
  input  logic [7:0]   cluster1_arlen,
  input  logic [2:0]   cluster1_arsize,
  input  logic [1:0]   cluster1_arburst,
  input  logic         cluster1_arlock,
  input  logic [3:0]   cluster1_arcache,
  input  logic [2:0]   cluster1_arprot,
  input  logic [3:0]   cluster1_arqos,
  input  logic         cluster1_arvalid,
  output logic         cluster1_arready,
  output logic [7:0]   cluster1_rid,
  output logic [63:0]  cluster1_rdata,
  output logic [1:0]   cluster1_rresp,
  output logic         cluster1_rlast,
  output logic         cluster1_rvalid,
  input  logic         cluster1_rready,

  // dma
  input  logic [7:0]   dma_awid,
  input  logic [39:0]  dma_awaddr,
  input  logic [7:0]   dma_awlen,
  input  logic [2:0]   dma_awsize,
  input  logic [1:0]   dma_awburst,
  input  logic         dma_awlock,
  input  logic [3:0]   dma_awcache,
  input  logic [2:0]   dma_awprot,
  input  logic [3:0]   dma_awqos,
  input  logic         dma_awvalid,
  output logic         dma_awready,
  input  logic [63:0]  dma_wdata,
  input  logic [7:0]   dma_wstrb,
  input  logic         dma_wlast,
  input  logic         dma_wvalid,
  output logic         dma_wready,
  output logic [7:0]   dma_bid,
  output logic [1:0]   dma_bresp,
  output logic         dma_bvalid,
  input  logic         dma_bready,
  input  logic [7:0]   dma_arid,
  input  logic [39:0]  dma_araddr,
  input  logic [7:0]   dma_arlen,
  input  logic [2:0]   dma_arsize,
  input  logic [1:0]   dma_arburst,
  input  logic         dma_arlock,
  input  logic [3:0]   dma_arcache,
  input  logic [2:0]   dma_arprot,
  input  logic [3:0]   dma_arqos,
  input  logic         dma_arvalid,
  output logic         dma_arready,
  output logic [7:0]   dma_rid,
  output logic [63:0]  dma_rdata,
  output logic [1:0]   dma_rresp,
  output logic         dma_rlast,
  output logic         dma_rvalid,
  input  logic         dma_rready,

  // bridge
  input  logic [7:0]   bridge_awid,
  input  logic [39:0]  bridge_awaddr,
  input  logic [7:0]   bridge_awlen,
  input  logic [2:0]   bridge_awsize,
  input  logic [1:0]   bridge_awburst,
  input  logic         bridge_awlock,
  input  logic [3:0]   bridge_awcache,
  input  logic [2:0]   bridge_awprot,
  input  logic [3:0]   bridge_awqos,
  input  logic         bridge_awvalid,
  output logic         bridge_awready,
  input  logic [63:0]  bridge_wdata,
  input  logic [7:0]   bridge_wstrb,
  input  logic         bridge_wlast,
  input  logic         bridge_wvalid,
  output logic         bridge_wready,
  output logic [7:0]   bridge_bid,
  output logic [1:0]   bridge_bresp,
  output logic         bridge_bvalid,
  input  logic         bridge_bready,
  input  logic [7:0]   bridge_arid,
  input  logic [39:0]  bridge_araddr,
  input  logic [7:0]   bridge_arlen,
  input  logic [2:0]   bridge_arsize,
  input  logic [1:0]   bridge_arburst,
  input  logic         bridge_arlock,
  input  logic [3:0]   bridge_arcache,
  input  logic [2:0]   bridge_arprot,
  input  logic [3:0]   bridge_arqos,
  input  logic         bridge_arvalid,
  output logic         bridge_arready,
  output logic [7:0]   bridge_rid,
  output logic [63:0]  bridge_rdata,
  output logic [1:0]   bridge_rresp,
  output logic         bridge_rlast,
  output logic         bridge_rvalid,
  input  logic         bridge_rready,

  // ddr
  output logic [9:0]   ddr_awid,
  output logic [39:0]  ddr_awaddr,
  output logic [7:0]   ddr_awlen,
  output logic [2:0]   ddr_awsize,
  output logic [1:0]   ddr_awburst,
  output logic         ddr_awlock,
  output logic [3:0]   ddr_awcache,
  output logic [2:0]   ddr_awprot,
  output logic [3:0]   ddr_awqos,
  output logic         ddr_awvalid,
  input  logic         ddr_awready,
  output logic [63:0]  ddr_wdata,
  output logic [7:0]   ddr_wstrb,
  output logic         ddr_wlast,
  output logic         ddr_wvalid,
  input  logic         ddr_wready,
  input  logic [9:0]   ddr_bid,
  input  logic [1:0]   ddr_bresp,
  input  logic         ddr_bvalid,
  output logic         ddr_bready,
  output logic [9:0]   ddr_arid,
  output logic [39:0]  ddr_araddr,
  output logic [7:0]   ddr_arlen,
  output logic [2:0]   ddr_arsize,
  output logic [1:0]   ddr_arburst,
  output logic         ddr_arlock,
  output logic [3:0]   ddr_arcache,
  output logic [2:0]   ddr_arprot,
  output logic [3:0]   ddr_arqos,
  output logic         ddr_arvalid,
  input  logic         ddr_arready,
  input  logic [9:0]   ddr_rid,
  input  logic [63:0]  ddr_rdata,
  input  logic [1:0]   ddr_rresp,
  input  logic         ddr_rlast,
  input  logic         ddr_rvalid,
  output logic         ddr_rready,

  // sram
  output logic [9:0]   sram_awid,
  output logic [39:0]  sram_awaddr,
  output logic [7:0]   sram_awlen,
  output logic [2:0]   sram_awsize,
  output logic [1:0]   sram_awburst,
  output logic         sram_awlock,
  output logic [3:0]   sram_awcache,
  output logic [2:0]   sram_awprot,
  output logic [3:0]   sram_awqos,
  output logic         sram_awvalid,
  input  logic         sram_awready,
  output logic [63:0]  sram_wdata,
  output logic [7:0]   sram_wstrb,
  output logic         sram_wlast,
  output logic         sram_wvalid,
  input  logic         sram_wready,
  input  logic [9:0]   sram_bid,
  input  logic [1:0]   sram_bresp,
  input  logic         sram_bvalid,
  output logic         sram_bready,
  output logic [9:0]   sram_arid,
  output logic [39:0]  sram_araddr,
  output logic [7:0]   sram_arlen,
  output logic [2:0]   sram_arsize,
  output logic [1:0]   sram_arburst,
  output logic         sram_arlock,
  output logic [3:0]   sram_arcache,
  output logic [2:0]   sram_arprot,
  output logic [3:0]   sram_arqos,
  output logic         sram_arvalid,
  input  logic         sram_arready,
  input  logic [9:0]   sram_rid,
  input  logic [63:0]  sram_rdata,
  input  logic [1:0]   sram_rresp,
  input  logic         sram_rlast,
  input  logic         sram_rvalid,
  output logic         sram_rready,

  // Faults
  output logic [1:0]   fault_lockstep,
  output logic         fault_ecc_corrected,
  output logic         fault_ecc_uncorrected,
  output logic         fault_timeout,
  output logic [1:0]   fault_isolated,
  output logic         fault_ring,

  // Configuration ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  import xbar_top_pkg::*;

  localparam int RING_WIDTH = 59;

  logic          fclk_core;
  logic          rclk_ring;
  logic          fclk_rst_sync_n;
  logic          fclk_ports_enabled;
  logic          rclk_rst_sync_n;
  logic          rclk_ports_enabled;
  copy_inputs_t  main_inputs;
  copy_inputs_t  shadow_inputs;
  copy_outputs_t main_raw;
  copy_outputs_t shadow_raw;
  copy_outputs_t main_outputs;
  compared_t     main_compared_raw;
  compared_t     inject_mask;
  compared_t     main_compared;
  compared_t     main_delayed;
  compared_t     shadow_compared;
  logic [3:0]    reorder_inject_done;
  logic [1:0]    replay_inject_done;

  logic                  ring_main_req;
  logic                  ring_main_write;
  logic [15:0]           ring_main_addr;
  logic [31:0]           ring_main_wdata;
  logic [7:0]            ring_main_out_data;
  logic                  ring_main_out_valid;
  logic                  ring_main_in_reset;
  logic                  ring_shadow_req;
  logic                  ring_shadow_write;
  logic [15:0]           ring_shadow_addr;
  logic [31:0]           ring_shadow_wdata;
  logic [7:0]            ring_shadow_out_data;
  logic                  ring_shadow_out_valid;
  logic                  ring_shadow_in_reset;
  logic                  ring_ack;
  logic [31:0]           ring_rdata;
  logic                  ring_error;
  logic                  ring_inject;
  logic                  ring_shadow_rst_n;
  logic [7:0]            ring_shadow_in_data;
  logic                  ring_shadow_in_valid;
  logic                  ring_shadow_enabled;
  logic                  ring_shadow_ack;
  logic [31:0]           ring_shadow_rdata;
  logic                  ring_shadow_error;
  logic                  ring_shadow_inject;
  logic [RING_WIDTH-1:0] ring_main_state;
  logic [RING_WIDTH-1:0] ring_main_delayed;
  logic                  ring_main_in_reset_delayed;
  logic [RING_WIDTH-1:0] ring_shadow_state;
  logic [1:0]            lockstep_fault;
  logic                  ring_fault;

  // Clocks
  xbar_clock_mux u_fclk_mux (
    .functional_clk(fclk),
    .test_clk(sclk),
    .test_mode(test_mode),
    .clk(fclk_core)
  );

  xbar_clock_mux u_rclk_mux (
    .functional_clk(rclk),
    .test_clk(sclk),
    .test_mode(test_mode),
    .clk(rclk_ring)
  );

  // Resets
  xbar_reset_sync u_fclk_reset (
    .clk(fclk_core),
    .async_rst_n(fclk_rst_n),
    .rst_n(fclk_rst_sync_n),
    .ports_enabled(fclk_ports_enabled)
  );

  xbar_reset_sync u_rclk_reset (
    .clk(rclk_ring),
    .async_rst_n(rclk_rst_n),
    .rst_n(rclk_rst_sync_n),
    .ports_enabled(rclk_ports_enabled)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Gather the initiator pins
  assign main_inputs.i_awid = {bridge_awid, dma_awid, cluster1_awid, cluster0_awid};
  assign main_inputs.i_awaddr = {bridge_awaddr, dma_awaddr, cluster1_awaddr, cluster0_awaddr};
  assign main_inputs.i_awlen = {bridge_awlen, dma_awlen, cluster1_awlen, cluster0_awlen};
  assign main_inputs.i_awsize = {bridge_awsize, dma_awsize, cluster1_awsize, cluster0_awsize};
  assign main_inputs.i_awburst = {bridge_awburst, dma_awburst, cluster1_awburst, cluster0_awburst};
  assign main_inputs.i_awlock = {bridge_awlock, dma_awlock, cluster1_awlock, cluster0_awlock};
  assign main_inputs.i_awcache = {bridge_awcache, dma_awcache, cluster1_awcache, cluster0_awcache};
  assign main_inputs.i_awprot = {bridge_awprot, dma_awprot, cluster1_awprot, cluster0_awprot};
  assign main_inputs.i_awqos = {bridge_awqos, dma_awqos, cluster1_awqos, cluster0_awqos};
  assign main_inputs.i_awvalid = {bridge_awvalid, dma_awvalid, cluster1_awvalid, cluster0_awvalid};
  assign main_inputs.i_wdata = {bridge_wdata, dma_wdata, cluster1_wdata, cluster0_wdata};
  assign main_inputs.i_wstrb = {bridge_wstrb, dma_wstrb, cluster1_wstrb, cluster0_wstrb};
  assign main_inputs.i_wlast = {bridge_wlast, dma_wlast, cluster1_wlast, cluster0_wlast};
  assign main_inputs.i_wvalid = {bridge_wvalid, dma_wvalid, cluster1_wvalid, cluster0_wvalid};
  assign main_inputs.i_bready = {bridge_bready, dma_bready, cluster1_bready, cluster0_bready};
  assign main_inputs.i_arid = {bridge_arid, dma_arid, cluster1_arid, cluster0_arid};
  assign main_inputs.i_araddr = {bridge_araddr, dma_araddr, cluster1_araddr, cluster0_araddr};
  assign main_inputs.i_arlen = {bridge_arlen, dma_arlen, cluster1_arlen, cluster0_arlen};
  assign main_inputs.i_arsize = {bridge_arsize, dma_arsize, cluster1_arsize, cluster0_arsize};
  assign main_inputs.i_arburst = {bridge_arburst, dma_arburst, cluster1_arburst, cluster0_arburst};
  assign main_inputs.i_arlock = {bridge_arlock, dma_arlock, cluster1_arlock, cluster0_arlock};
  assign main_inputs.i_arcache = {bridge_arcache, dma_arcache, cluster1_arcache, cluster0_arcache};
  assign main_inputs.i_arprot = {bridge_arprot, dma_arprot, cluster1_arprot, cluster0_arprot};
  assign main_inputs.i_arqos = {bridge_arqos, dma_arqos, cluster1_arqos, cluster0_arqos};
  assign main_inputs.i_arvalid = {bridge_arvalid, dma_arvalid, cluster1_arvalid, cluster0_arvalid};
  assign main_inputs.i_rready = {bridge_rready, dma_rready, cluster1_rready, cluster0_rready};

  // Gather the target pins
  assign main_inputs.t_awready = {sram_awready, ddr_awready};
  assign main_inputs.t_wready = {sram_wready, ddr_wready};
  assign main_inputs.t_bid = {sram_bid, ddr_bid};
  assign main_inputs.t_bresp = {sram_bresp, ddr_bresp};
  assign main_inputs.t_bvalid = {sram_bvalid, ddr_bvalid};
  assign main_inputs.t_arready = {sram_arready, ddr_arready};
  assign main_inputs.t_rid = {sram_rid, ddr_rid};
  assign main_inputs.t_rdata = {sram_rdata, ddr_rdata};
  assign main_inputs.t_rresp = {sram_rresp, ddr_rresp};
  assign main_inputs.t_rlast = {sram_rlast, ddr_rlast};
  assign main_inputs.t_rvalid = {sram_rvalid, ddr_rvalid};

  // Configuration ring, main node
  xbar_ring_node u_ring_main (
    .clk(rclk_ring),
    .rst_n(rclk_rst_sync_n),
    .is_shadow(1'b0),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .requests_enabled(rclk_ports_enabled),
    .ring_out_data(ring_main_out_data),
    .ring_out_valid(ring_main_out_valid),
    .cfg_req(ring_main_req),
    .cfg_write(ring_main_write),
    .cfg_addr(ring_main_addr),
    .cfg_wdata(ring_main_wdata),
    .cfg_ack(ring_ack),
    .cfg_rdata(ring_rdata),
    .cfg_error(ring_error),
    .cfg_ring_inject(ring_inject),
    .in_reset(ring_main_in_reset)
  );

  assign ring_out_data = ring_main_out_data;
  assign ring_out_valid = ring_main_out_valid && rclk_ports_enabled;

  // Cross the request into fclk
  xbar_cfg_request_sync u_cfg_request (
    .clk(fclk_core),
    .ring_req(ring_main_req),
    .ring_write(ring_main_write),
    .ring_addr(ring_main_addr),
    .ring_wdata(ring_main_wdata),
    .cfg_req(main_inputs.cfg_req),
    .cfg_write(main_inputs.cfg_write),
    .cfg_addr(main_inputs.cfg_addr),
    .cfg_wdata(main_inputs.cfg_wdata)
  );

  // Cross the main copy's acknowledge back into rclk. It is taken ahead of
  // the lockstep flip, so the synchronizer sees one register and no logic.
  xbar_cfg_response_sync u_cfg_response (
    .clk(rclk_ring),
    .cfg_ack(main_raw.cfg_ack),
    .cfg_rdata(main_raw.cfg_rdata),
    .cfg_error(main_raw.cfg_error),
    .cfg_ring_inject(main_raw.cfg_ring_inject),
    .ring_ack(ring_ack),
    .ring_rdata(ring_rdata),
    .ring_error(ring_error),
    .ring_inject(ring_inject)
  );

  // Delay the ring node's inputs for its shadow
  always_ff @(posedge rclk_ring) begin
    ring_shadow_rst_n <= rclk_rst_sync_n;
    ring_shadow_in_data <= ring_in_data;
    ring_shadow_in_valid <= ring_in_valid;
    ring_shadow_enabled <= rclk_ports_enabled;
    ring_shadow_ack <= ring_ack;
    ring_shadow_rdata <= ring_rdata;
    ring_shadow_error <= ring_error;
    ring_shadow_inject <= ring_inject;
  end

  xbar_ring_node u_ring_shadow (
    .clk(rclk_ring),
    .rst_n(ring_shadow_rst_n),
    .is_shadow(1'b1),
    .ring_in_data(ring_shadow_in_data),
    .ring_in_valid(ring_shadow_in_valid),
    .requests_enabled(ring_shadow_enabled),
    .ring_out_data(ring_shadow_out_data),
    .ring_out_valid(ring_shadow_out_valid),
    .cfg_req(ring_shadow_req),
    .cfg_write(ring_shadow_write),
    .cfg_addr(ring_shadow_addr),
    .cfg_wdata(ring_shadow_wdata),
    .cfg_ack(ring_shadow_ack),
    .cfg_rdata(ring_shadow_rdata),
    .cfg_error(ring_shadow_error),
    .cfg_ring_inject(ring_shadow_inject),
    .in_reset(ring_shadow_in_reset)
  );

  // Check the ring nodes against each other
  assign ring_main_state = {ring_main_wdata, ring_main_addr, ring_main_write, ring_main_req, ring_main_out_valid, ring_main_out_data};
  assign ring_shadow_state = {ring_shadow_wdata, ring_shadow_addr, ring_shadow_write, ring_shadow_req, ring_shadow_out_valid, ring_shadow_out_data};

  always_ff @(posedge rclk_ring) begin
    ring_main_delayed <= ring_main_state;
    ring_main_in_reset_delayed <= ring_main_in_reset;
  end

  xbar_checker #(
    .WIDTH(RING_WIDTH),
    .GROUP(RING_WIDTH)
  ) u_ring_checker (
    .clk(rclk_ring),
    .rst_n(rclk_rst_sync_n),
    .main_state(ring_main_delayed),
    .shadow_state(ring_shadow_state),
    .main_in_reset(ring_main_in_reset_delayed),
    .shadow_in_reset(ring_shadow_in_reset),
    .fault(ring_fault)
  );

  assign fault_ring = ring_fault && rclk_ports_enabled;

  // Main copy
  assign main_inputs.rst_n = fclk_rst_sync_n;
  assign main_inputs.ecc_inject_done = |{reorder_inject_done, replay_inject_done};

  xbar_core #(
    .FW_REGIONS(FW_REGIONS)
  ) u_main (
    .clk(fclk_core),
    .rst_n(main_inputs.rst_n),
    .is_shadow(1'b0),
    .i_awid(main_inputs.i_awid),
    .i_awaddr(main_inputs.i_awaddr),
    .i_awlen(main_inputs.i_awlen),
    .i_awsize(main_inputs.i_awsize),
    .i_awburst(main_inputs.i_awburst),
    .i_awlock(main_inputs.i_awlock),
    .i_awcache(main_inputs.i_awcache),
    .i_awprot(main_inputs.i_awprot),
    .i_awqos(main_inputs.i_awqos),
    .i_awvalid(main_inputs.i_awvalid),
    .i_awready(main_raw.i_awready),
    .i_wdata(main_inputs.i_wdata),
    .i_wstrb(main_inputs.i_wstrb),
    .i_wlast(main_inputs.i_wlast),
    .i_wvalid(main_inputs.i_wvalid),
    .i_wready(main_raw.i_wready),
    .i_bid(main_raw.i_bid),
    .i_bresp(main_raw.i_bresp),
    .i_bvalid(main_raw.i_bvalid),
    .i_bready(main_inputs.i_bready),
    .i_arid(main_inputs.i_arid),
    .i_araddr(main_inputs.i_araddr),
    .i_arlen(main_inputs.i_arlen),
    .i_arsize(main_inputs.i_arsize),
    .i_arburst(main_inputs.i_arburst),
    .i_arlock(main_inputs.i_arlock),
    .i_arcache(main_inputs.i_arcache),
    .i_arprot(main_inputs.i_arprot),
    .i_arqos(main_inputs.i_arqos),
    .i_arvalid(main_inputs.i_arvalid),
    .i_arready(main_raw.i_arready),
    .i_rid(main_raw.i_rid),
    .i_rdata(main_raw.i_rdata),
    .i_rresp(main_raw.i_rresp),
    .i_rlast(main_raw.i_rlast),
    .i_rvalid(main_raw.i_rvalid),
    .i_rready(main_inputs.i_rready),
    .t_awid(main_raw.t_awid),
    .t_awaddr(main_raw.t_awaddr),
    .t_awlen(main_raw.t_awlen),
    .t_awsize(main_raw.t_awsize),
    .t_awburst(main_raw.t_awburst),
    .t_awlock(main_raw.t_awlock),
    .t_awcache(main_raw.t_awcache),
    .t_awprot(main_raw.t_awprot),
    .t_awqos(main_raw.t_awqos),
    .t_awvalid(main_raw.t_awvalid),
    .t_awready(main_inputs.t_awready),
    .t_wdata(main_raw.t_wdata),
    .t_wstrb(main_raw.t_wstrb),
    .t_wlast(main_raw.t_wlast),
    .t_wvalid(main_raw.t_wvalid),
    .t_wready(main_inputs.t_wready),
    .t_bid(main_inputs.t_bid),
    .t_bresp(main_inputs.t_bresp),
    .t_bvalid(main_inputs.t_bvalid),
    .t_bready(main_raw.t_bready),
    .t_arid(main_raw.t_arid),
    .t_araddr(main_raw.t_araddr),
    .t_arlen(main_raw.t_arlen),
    .t_arsize(main_raw.t_arsize),
    .t_arburst(main_raw.t_arburst),
    .t_arlock(main_raw.t_arlock),
    .t_arcache(main_raw.t_arcache),
    .t_arprot(main_raw.t_arprot),
    .t_arqos(main_raw.t_arqos),
    .t_arvalid(main_raw.t_arvalid),
    .t_arready(main_inputs.t_arready),
    .t_rid(main_inputs.t_rid),
    .t_rdata(main_inputs.t_rdata),
    .t_rresp(main_inputs.t_rresp),
    .t_rlast(main_inputs.t_rlast),
    .t_rvalid(main_inputs.t_rvalid),
    .t_rready(main_raw.t_rready),
    .cfg_req(main_inputs.cfg_req),
    .cfg_write(main_inputs.cfg_write),
    .cfg_addr(main_inputs.cfg_addr),
    .cfg_wdata(main_inputs.cfg_wdata),
    .cfg_ack(main_raw.cfg_ack),
    .cfg_rdata(main_raw.cfg_rdata),
    .cfg_error(main_raw.cfg_error),
    .cfg_ring_inject(main_raw.cfg_ring_inject),
    .rob_write(main_raw.rob_write),
    .rob_write_addr(main_raw.rob_write_addr),
    .rob_write_data(main_raw.rob_write_data),
    .rob_write_resp(main_raw.rob_write_resp),
    .rob_read(main_raw.rob_read),
    .rob_read_addr(main_raw.rob_read_addr),
    .rob_read_data(main_inputs.rob_read_data),
    .rob_read_resp(main_inputs.rob_read_resp),
    .rob_read_corrected(main_inputs.rob_read_corrected),
    .rob_read_uncorrected(main_inputs.rob_read_uncorrected),
    .replay_enable(main_raw.replay_enable),
    .replay_write(main_raw.replay_write),
    .replay_addr(main_raw.replay_addr),
    .replay_write_data(main_raw.replay_write_data),
    .replay_write_strb(main_raw.replay_write_strb),
    .replay_read_data(main_inputs.replay_read_data),
    .replay_read_strb(main_inputs.replay_read_strb),
    .replay_read_corrected(main_inputs.replay_read_corrected),
    .replay_read_uncorrected(main_inputs.replay_read_uncorrected),
    .ecc_inject(main_raw.ecc_inject),
    .ecc_inject_done(main_inputs.ecc_inject_done),
    .lockstep_inject(main_raw.lockstep_inject),
    .lockstep_inject_bit(main_raw.lockstep_inject_bit),
    .fault_ecc_corrected(main_raw.fault_ecc_corrected),
    .fault_ecc_uncorrected(main_raw.fault_ecc_uncorrected),
    .fault_timeout(main_raw.fault_timeout),
    .fault_isolated(main_raw.fault_isolated),
    .in_reset(main_raw.in_reset)
  );

  // Decode the flip into a register, so that each pin sees only one XOR of
  // it. The bit flips in the cycle after the injection pulse. An index beyond
  // the vector matches no bit and flips nothing.
  always_ff @(posedge fclk_core) begin
    for (int k = 0; k < COMPARED_WIDTH; k++) begin
      inject_mask[k] <= main_raw.lockstep_inject && main_raw.lockstep_inject_bit == 11'(k);
    end
  end

  // Flip the chosen compared bit of the main copy
  assign main_compared_raw = to_compared(main_raw);
  assign main_compared = main_compared_raw ^ inject_mask;
  assign main_outputs = from_compared(main_compared);

  // Drive the faults
  assign fault_ecc_corrected = main_outputs.fault_ecc_corrected && fclk_ports_enabled;
  assign fault_ecc_uncorrected = main_outputs.fault_ecc_uncorrected && fclk_ports_enabled;
  assign fault_timeout = main_outputs.fault_timeout && fclk_ports_enabled;
  assign fault_isolated = main_outputs.fault_isolated & {2{fclk_ports_enabled}};
  assign fault_lockstep = lockstep_fault & {2{fclk_ports_enabled}};

  // Drive cluster0
  assign cluster0_awready = main_outputs.i_awready[0] && fclk_ports_enabled;
  assign cluster0_wready = main_outputs.i_wready[0] && fclk_ports_enabled;
  assign cluster0_bid = main_outputs.i_bid[0];
  assign cluster0_bresp = main_outputs.i_bresp[0];
  assign cluster0_bvalid = main_outputs.i_bvalid[0] && fclk_ports_enabled;
  assign cluster0_arready = main_outputs.i_arready[0] && fclk_ports_enabled;
  assign cluster0_rid = main_outputs.i_rid[0];
  assign cluster0_rdata = main_outputs.i_rdata[0];
  assign cluster0_rresp = main_outputs.i_rresp[0];
  assign cluster0_rlast = main_outputs.i_rlast[0];
  assign cluster0_rvalid = main_outputs.i_rvalid[0] && fclk_ports_enabled;

  // Drive cluster1
  assign cluster1_awready = main_outputs.i_awready[1] && fclk_ports_enabled;
  assign cluster1_wready = main_outputs.i_wready[1] && fclk_ports_enabled;
  assign cluster1_bid = main_outputs.i_bid[1];
  assign cluster1_bresp = main_outputs.i_bresp[1];
  assign cluster1_bvalid = main_outputs.i_bvalid[1] && fclk_ports_enabled;
  assign cluster1_arready = main_outputs.i_arready[1] && fclk_ports_enabled;
  assign cluster1_rid = main_outputs.i_rid[1];
  assign cluster1_rdata = main_outputs.i_rdata[1];
  assign cluster1_rresp = main_outputs.i_rresp[1];
  assign cluster1_rlast = main_outputs.i_rlast[1];
  assign cluster1_rvalid = main_outputs.i_rvalid[1] && fclk_ports_enabled;

  // Drive dma
  assign dma_awready = main_outputs.i_awready[2] && fclk_ports_enabled;
  assign dma_wready = main_outputs.i_wready[2] && fclk_ports_enabled;
  assign dma_bid = main_outputs.i_bid[2];
  assign dma_bresp = main_outputs.i_bresp[2];
  assign dma_bvalid = main_outputs.i_bvalid[2] && fclk_ports_enabled;
  assign dma_arready = main_outputs.i_arready[2] && fclk_ports_enabled;
  assign dma_rid = main_outputs.i_rid[2];
  assign dma_rdata = main_outputs.i_rdata[2];
  assign dma_rresp = main_outputs.i_rresp[2];
  assign dma_rlast = main_outputs.i_rlast[2];
  assign dma_rvalid = main_outputs.i_rvalid[2] && fclk_ports_enabled;

  // Drive bridge
  assign bridge_awready = main_outputs.i_awready[3] && fclk_ports_enabled;
  assign bridge_wready = main_outputs.i_wready[3] && fclk_ports_enabled;
  assign bridge_bid = main_outputs.i_bid[3];
  assign bridge_bresp = main_outputs.i_bresp[3];
  assign bridge_bvalid = main_outputs.i_bvalid[3] && fclk_ports_enabled;
  assign bridge_arready = main_outputs.i_arready[3] && fclk_ports_enabled;
  assign bridge_rid = main_outputs.i_rid[3];
  assign bridge_rdata = main_outputs.i_rdata[3];
  assign bridge_rresp = main_outputs.i_rresp[3];
  assign bridge_rlast = main_outputs.i_rlast[3];
  assign bridge_rvalid = main_outputs.i_rvalid[3] && fclk_ports_enabled;

  // Drive ddr
  assign ddr_awid = main_outputs.t_awid[0];
  assign ddr_awaddr = main_outputs.t_awaddr[0];
  assign ddr_awlen = main_outputs.t_awlen[0];
  assign ddr_awsize = main_outputs.t_awsize[0];
  assign ddr_awburst = main_outputs.t_awburst[0];
  assign ddr_awlock = main_outputs.t_awlock[0];
  assign ddr_awcache = main_outputs.t_awcache[0];
  assign ddr_awprot = main_outputs.t_awprot[0];
  assign ddr_awqos = main_outputs.t_awqos[0];
  assign ddr_awvalid = main_outputs.t_awvalid[0] && fclk_ports_enabled;
  assign ddr_wdata = main_outputs.t_wdata[0];
  assign ddr_wstrb = main_outputs.t_wstrb[0];
  assign ddr_wlast = main_outputs.t_wlast[0];
  assign ddr_wvalid = main_outputs.t_wvalid[0] && fclk_ports_enabled;
  assign ddr_bready = main_outputs.t_bready[0] && fclk_ports_enabled;
  assign ddr_arid = main_outputs.t_arid[0];
  assign ddr_araddr = main_outputs.t_araddr[0];
  assign ddr_arlen = main_outputs.t_arlen[0];
  assign ddr_arsize = main_outputs.t_arsize[0];
  assign ddr_arburst = main_outputs.t_arburst[0];
  assign ddr_arlock = main_outputs.t_arlock[0];
  assign ddr_arcache = main_outputs.t_arcache[0];
  assign ddr_arprot = main_outputs.t_arprot[0];
  assign ddr_arqos = main_outputs.t_arqos[0];
  assign ddr_arvalid = main_outputs.t_arvalid[0] && fclk_ports_enabled;
  assign ddr_rready = main_outputs.t_rready[0] && fclk_ports_enabled;

  // Drive sram
  assign sram_awid = main_outputs.t_awid[1];
  assign sram_awaddr = main_outputs.t_awaddr[1];
  assign sram_awlen = main_outputs.t_awlen[1];
  assign sram_awsize = main_outputs.t_awsize[1];
  assign sram_awburst = main_outputs.t_awburst[1];
  assign sram_awlock = main_outputs.t_awlock[1];
  assign sram_awcache = main_outputs.t_awcache[1];
  assign sram_awprot = main_outputs.t_awprot[1];
  assign sram_awqos = main_outputs.t_awqos[1];
  assign sram_awvalid = main_outputs.t_awvalid[1] && fclk_ports_enabled;
  assign sram_wdata = main_outputs.t_wdata[1];
  assign sram_wstrb = main_outputs.t_wstrb[1];
  assign sram_wlast = main_outputs.t_wlast[1];
  assign sram_wvalid = main_outputs.t_wvalid[1] && fclk_ports_enabled;
  assign sram_bready = main_outputs.t_bready[1] && fclk_ports_enabled;
  assign sram_arid = main_outputs.t_arid[1];
  assign sram_araddr = main_outputs.t_araddr[1];
  assign sram_arlen = main_outputs.t_arlen[1];
  assign sram_arsize = main_outputs.t_arsize[1];
  assign sram_arburst = main_outputs.t_arburst[1];
  assign sram_arlock = main_outputs.t_arlock[1];
  assign sram_arcache = main_outputs.t_arcache[1];
  assign sram_arprot = main_outputs.t_arprot[1];
  assign sram_arqos = main_outputs.t_arqos[1];
  assign sram_arvalid = main_outputs.t_arvalid[1] && fclk_ports_enabled;
  assign sram_rready = main_outputs.t_rready[1] && fclk_ports_enabled;
  // Read reorder buffers
  xbar_reorder_buffer #(
    .UNIT(3'd0)
  ) u_reorder_cluster0 (
    .clk(fclk_core),
    .scan_en(scan_en),
    .write(main_outputs.rob_write[0]),
    .write_addr(main_outputs.rob_write_addr[0]),
    .write_data(main_outputs.rob_write_data[0]),
    .write_resp(main_outputs.rob_write_resp[0]),
    .read(main_outputs.rob_read[0]),
    .read_addr(main_outputs.rob_read_addr[0]),
    .read_data(main_inputs.rob_read_data[0]),
    .read_resp(main_inputs.rob_read_resp[0]),
    .read_corrected(main_inputs.rob_read_corrected[0]),
    .read_uncorrected(main_inputs.rob_read_uncorrected[0]),
    .ecc_inject(main_outputs.ecc_inject),
    .inject_done(reorder_inject_done[0])
  );

  xbar_reorder_buffer #(
    .UNIT(3'd1)
  ) u_reorder_cluster1 (
    .clk(fclk_core),
    .scan_en(scan_en),
    .write(main_outputs.rob_write[1]),
    .write_addr(main_outputs.rob_write_addr[1]),
    .write_data(main_outputs.rob_write_data[1]),
    .write_resp(main_outputs.rob_write_resp[1]),
    .read(main_outputs.rob_read[1]),
    .read_addr(main_outputs.rob_read_addr[1]),
    .read_data(main_inputs.rob_read_data[1]),
    .read_resp(main_inputs.rob_read_resp[1]),
    .read_corrected(main_inputs.rob_read_corrected[1]),
    .read_uncorrected(main_inputs.rob_read_uncorrected[1]),
    .ecc_inject(main_outputs.ecc_inject),
    .inject_done(reorder_inject_done[1])
  );

  xbar_reorder_buffer #(
    .UNIT(3'd2)
  ) u_reorder_dma (
    .clk(fclk_core),
    .scan_en(scan_en),
    .write(main_outputs.rob_write[2]),
    .write_addr(main_outputs.rob_write_addr[2]),
    .write_data(main_outputs.rob_write_data[2]),
    .write_resp(main_outputs.rob_write_resp[2]),
    .read(main_outputs.rob_read[2]),
    .read_addr(main_outputs.rob_read_addr[2]),
    .read_data(main_inputs.rob_read_data[2]),
    .read_resp(main_inputs.rob_read_resp[2]),
    .read_corrected(main_inputs.rob_read_corrected[2]),
    .read_uncorrected(main_inputs.rob_read_uncorrected[2]),
    .ecc_inject(main_outputs.ecc_inject),
    .inject_done(reorder_inject_done[2])
  );

  xbar_reorder_buffer #(
    .UNIT(3'd3)
  ) u_reorder_bridge (
    .clk(fclk_core),
    .scan_en(scan_en),
    .write(main_outputs.rob_write[3]),
    .write_addr(main_outputs.rob_write_addr[3]),
    .write_data(main_outputs.rob_write_data[3]),
    .write_resp(main_outputs.rob_write_resp[3]),
    .read(main_outputs.rob_read[3]),
    .read_addr(main_outputs.rob_read_addr[3]),
    .read_data(main_inputs.rob_read_data[3]),
    .read_resp(main_inputs.rob_read_resp[3]),
    .read_corrected(main_inputs.rob_read_corrected[3]),
    .read_uncorrected(main_inputs.rob_read_uncorrected[3]),
    .ecc_inject(main_outputs.ecc_inject),
    .inject_done(reorder_inject_done[3])
  );

  // Write replay buffers
  xbar_replay_buffer #(
    .UNIT(3'd0)
  ) u_replay_ddr (
    .clk(fclk_core),
    .scan_en(scan_en),
    .enable(main_outputs.replay_enable[0]),
    .write(main_outputs.replay_write[0]),
    .addr(main_outputs.replay_addr[0]),
    .write_data(main_outputs.replay_write_data[0]),
    .write_strb(main_outputs.replay_write_strb[0]),
    .read_data(main_inputs.replay_read_data[0]),
    .read_strb(main_inputs.replay_read_strb[0]),
    .read_corrected(main_inputs.replay_read_corrected[0]),
    .read_uncorrected(main_inputs.replay_read_uncorrected[0]),
    .ecc_inject(main_outputs.ecc_inject),
    .inject_done(replay_inject_done[0])
  );

  xbar_replay_buffer #(
    .UNIT(3'd1)
  ) u_replay_sram (
    .clk(fclk_core),
    .scan_en(scan_en),
    .enable(main_outputs.replay_enable[1]),
    .write(main_outputs.replay_write[1]),
    .addr(main_outputs.replay_addr[1]),
    .write_data(main_outputs.replay_write_data[1]),
    .write_strb(main_outputs.replay_write_strb[1]),
    .read_data(main_inputs.replay_read_data[1]),
    .read_strb(main_inputs.replay_read_strb[1]),
    .read_corrected(main_inputs.replay_read_corrected[1]),
    .read_uncorrected(main_inputs.replay_read_uncorrected[1]),
    .ecc_inject(main_outputs.ecc_inject),
    .inject_done(replay_inject_done[1])
  );

  // Shadow copy, one cycle behind on every input
  always_ff @(posedge fclk_core) begin
    shadow_inputs <= main_inputs;
  end

  xbar_core #(
    .FW_REGIONS(FW_REGIONS)
  ) u_shadow (
    .clk(fclk_core),
    .rst_n(shadow_inputs.rst_n),
    .is_shadow(1'b1),
    .i_awid(shadow_inputs.i_awid),
    .i_awaddr(shadow_inputs.i_awaddr),
    .i_awlen(shadow_inputs.i_awlen),
    .i_awsize(shadow_inputs.i_awsize),
    .i_awburst(shadow_inputs.i_awburst),
    .i_awlock(shadow_inputs.i_awlock),
    .i_awcache(shadow_inputs.i_awcache),
    .i_awprot(shadow_inputs.i_awprot),
    .i_awqos(shadow_inputs.i_awqos),
    .i_awvalid(shadow_inputs.i_awvalid),
    .i_awready(shadow_raw.i_awready),
    .i_wdata(shadow_inputs.i_wdata),
    .i_wstrb(shadow_inputs.i_wstrb),
    .i_wlast(shadow_inputs.i_wlast),
    .i_wvalid(shadow_inputs.i_wvalid),
    .i_wready(shadow_raw.i_wready),
    .i_bid(shadow_raw.i_bid),
    .i_bresp(shadow_raw.i_bresp),
    .i_bvalid(shadow_raw.i_bvalid),
    .i_bready(shadow_inputs.i_bready),
    .i_arid(shadow_inputs.i_arid),
    .i_araddr(shadow_inputs.i_araddr),
    .i_arlen(shadow_inputs.i_arlen),
    .i_arsize(shadow_inputs.i_arsize),
    .i_arburst(shadow_inputs.i_arburst),
    .i_arlock(shadow_inputs.i_arlock),
    .i_arcache(shadow_inputs.i_arcache),
    .i_arprot(shadow_inputs.i_arprot),
    .i_arqos(shadow_inputs.i_arqos),
    .i_arvalid(shadow_inputs.i_arvalid),
    .i_arready(shadow_raw.i_arready),
    .i_rid(shadow_raw.i_rid),
    .i_rdata(shadow_raw.i_rdata),
    .i_rresp(shadow_raw.i_rresp),
    .i_rlast(shadow_raw.i_rlast),
    .i_rvalid(shadow_raw.i_rvalid),
    .i_rready(shadow_inputs.i_rready),
    .t_awid(shadow_raw.t_awid),
    .t_awaddr(shadow_raw.t_awaddr),
    .t_awlen(shadow_raw.t_awlen),
    .t_awsize(shadow_raw.t_awsize),
    .t_awburst(shadow_raw.t_awburst),
    .t_awlock(shadow_raw.t_awlock),
    .t_awcache(shadow_raw.t_awcache),
    .t_awprot(shadow_raw.t_awprot),
    .t_awqos(shadow_raw.t_awqos),
    .t_awvalid(shadow_raw.t_awvalid),
    .t_awready(shadow_inputs.t_awready),
    .t_wdata(shadow_raw.t_wdata),
    .t_wstrb(shadow_raw.t_wstrb),
    .t_wlast(shadow_raw.t_wlast),
    .t_wvalid(shadow_raw.t_wvalid),
    .t_wready(shadow_inputs.t_wready),
    .t_bid(shadow_inputs.t_bid),
    .t_bresp(shadow_inputs.t_bresp),
    .t_bvalid(shadow_inputs.t_bvalid),
    .t_bready(shadow_raw.t_bready),
    .t_arid(shadow_raw.t_arid),
    .t_araddr(shadow_raw.t_araddr),
    .t_arlen(shadow_raw.t_arlen),
    .t_arsize(shadow_raw.t_arsize),
    .t_arburst(shadow_raw.t_arburst),
    .t_arlock(shadow_raw.t_arlock),
    .t_arcache(shadow_raw.t_arcache),
    .t_arprot(shadow_raw.t_arprot),
    .t_arqos(shadow_raw.t_arqos),
    .t_arvalid(shadow_raw.t_arvalid),
    .t_arready(shadow_inputs.t_arready),
    .t_rid(shadow_inputs.t_rid),
    .t_rdata(shadow_inputs.t_rdata),
    .t_rresp(shadow_inputs.t_rresp),
    .t_rlast(shadow_inputs.t_rlast),
    .t_rvalid(shadow_inputs.t_rvalid),
    .t_rready(shadow_raw.t_rready),
    .cfg_req(shadow_inputs.cfg_req),
    .cfg_write(shadow_inputs.cfg_write),
    .cfg_addr(shadow_inputs.cfg_addr),
    .cfg_wdata(shadow_inputs.cfg_wdata),
    .cfg_ack(shadow_raw.cfg_ack),
    .cfg_rdata(shadow_raw.cfg_rdata),
    .cfg_error(shadow_raw.cfg_error),
    .cfg_ring_inject(shadow_raw.cfg_ring_inject),
    .rob_write(shadow_raw.rob_write),
    .rob_write_addr(shadow_raw.rob_write_addr),
    .rob_write_data(shadow_raw.rob_write_data),
    .rob_write_resp(shadow_raw.rob_write_resp),
    .rob_read(shadow_raw.rob_read),
    .rob_read_addr(shadow_raw.rob_read_addr),
    .rob_read_data(shadow_inputs.rob_read_data),
    .rob_read_resp(shadow_inputs.rob_read_resp),
    .rob_read_corrected(shadow_inputs.rob_read_corrected),
    .rob_read_uncorrected(shadow_inputs.rob_read_uncorrected),
    .replay_enable(shadow_raw.replay_enable),
    .replay_write(shadow_raw.replay_write),
    .replay_addr(shadow_raw.replay_addr),
    .replay_write_data(shadow_raw.replay_write_data),
    .replay_write_strb(shadow_raw.replay_write_strb),
    .replay_read_data(shadow_inputs.replay_read_data),
    .replay_read_strb(shadow_inputs.replay_read_strb),
    .replay_read_corrected(shadow_inputs.replay_read_corrected),
    .replay_read_uncorrected(shadow_inputs.replay_read_uncorrected),
    .ecc_inject(shadow_raw.ecc_inject),
    .ecc_inject_done(shadow_inputs.ecc_inject_done),
    .lockstep_inject(shadow_raw.lockstep_inject),
    .lockstep_inject_bit(shadow_raw.lockstep_inject_bit),
    .fault_ecc_corrected(shadow_raw.fault_ecc_corrected),
    .fault_ecc_uncorrected(shadow_raw.fault_ecc_uncorrected),
    .fault_timeout(shadow_raw.fault_timeout),
    .fault_isolated(shadow_raw.fault_isolated),
    .in_reset(shadow_raw.in_reset)
  );

  // Compare the delayed main copy with the shadow
  assign shadow_compared = to_compared(shadow_raw);

  always_ff @(posedge fclk_core) begin
    main_delayed <= main_compared;
  end

  xbar_checker #(
    .WIDTH(IN_RESET_BIT),
    .GROUP(32)
  ) u_lockstep_checker0 (
    .clk(fclk_core),
    .rst_n(fclk_rst_sync_n),
    .main_state(main_delayed[IN_RESET_BIT-1:0]),
    .shadow_state(shadow_compared[IN_RESET_BIT-1:0]),
    .main_in_reset(main_delayed[IN_RESET_BIT]),
    .shadow_in_reset(shadow_compared[IN_RESET_BIT]),
    .fault(lockstep_fault[0])
  );

  xbar_checker #(
    .WIDTH(IN_RESET_BIT),
    .GROUP(32)
  ) u_lockstep_checker1 (
    .clk(fclk_core),
    .rst_n(fclk_rst_sync_n),
    .main_state(main_delayed[IN_RESET_BIT-1:0]),
    .shadow_state(shadow_compared[IN_RESET_BIT-1:0]),
    .main_in_reset(main_delayed[IN_RESET_BIT]),
    .shadow_in_reset(shadow_compared[IN_RESET_BIT]),
    .fault(lockstep_fault[1])
  );

endmodule
