// Pins of teslin_xbar for the project's own checks

`define INITIATOR(p) \
  logic [7:0]  p``_awid = '0; logic [39:0] p``_awaddr = '0; logic [7:0] p``_awlen = '0; logic [2:0] p``_awsize = '0; \
  logic [1:0]  p``_awburst = '0; logic p``_awlock = 0; logic [3:0] p``_awcache = '0; logic [2:0] p``_awprot = '0; \
  logic [3:0]  p``_awqos = '0; logic p``_awvalid = 0; logic p``_awready; \
  logic [63:0] p``_wdata = '0; logic [7:0] p``_wstrb = '0; logic p``_wlast = 0; logic p``_wvalid = 0; logic p``_wready; \
  logic [7:0]  p``_bid; logic [1:0] p``_bresp; logic p``_bvalid; logic p``_bready = 1; \
  logic [7:0]  p``_arid = '0; logic [39:0] p``_araddr = '0; logic [7:0] p``_arlen = '0; logic [2:0] p``_arsize = '0; \
  logic [1:0]  p``_arburst = '0; logic p``_arlock = 0; logic [3:0] p``_arcache = '0; logic [2:0] p``_arprot = '0; \
  logic [3:0]  p``_arqos = '0; logic p``_arvalid = 0; logic p``_arready; \
  logic [7:0]  p``_rid; logic [63:0] p``_rdata; logic [1:0] p``_rresp; logic p``_rlast; logic p``_rvalid; logic p``_rready = 1;

`define TARGET(p) \
  logic [9:0]  p``_awid; logic [39:0] p``_awaddr; logic [7:0] p``_awlen; logic [2:0] p``_awsize; \
  logic [1:0]  p``_awburst; logic p``_awlock; logic [3:0] p``_awcache; logic [2:0] p``_awprot; \
  logic [3:0]  p``_awqos; logic p``_awvalid; logic p``_awready = 1; \
  logic [63:0] p``_wdata; logic [7:0] p``_wstrb; logic p``_wlast; logic p``_wvalid; logic p``_wready = 1; \
  logic [9:0]  p``_bid = '0; logic [1:0] p``_bresp = '0; logic p``_bvalid = 0; logic p``_bready; \
  logic [9:0]  p``_arid; logic [39:0] p``_araddr; logic [7:0] p``_arlen; logic [2:0] p``_arsize; \
  logic [1:0]  p``_arburst; logic p``_arlock; logic [3:0] p``_arcache; logic [2:0] p``_arprot; \
  logic [3:0]  p``_arqos; logic p``_arvalid; logic p``_arready = 1; \
  logic [9:0]  p``_rid = '0; logic [63:0] p``_rdata = '0; logic [1:0] p``_rresp = '0; logic p``_rlast = 0; \
  logic p``_rvalid = 0; logic p``_rready;

`define TESLIN_XBAR_PINS \
  `INITIATOR(cluster0) \
  `INITIATOR(cluster1) \
  `INITIATOR(dma) \
  `INITIATOR(bridge) \
  `TARGET(ddr) \
  `TARGET(sram) \
 \
  logic        fclk = 0; \
  logic        rclk = 0; \
  logic        sclk = 0; \
  logic        fclk_rst_n = 0; \
  logic        rclk_rst_n = 0; \
  logic        test_mode = 0; \
  logic        scan_en = 0; \
  logic [15:0] scan_in = '0; \
  logic [15:0] scan_out; \
  logic [7:0]  ring_in_data = '0; \
  logic        ring_in_valid = 0; \
  logic [7:0]  ring_out_data; \
  logic        ring_out_valid; \
  logic [1:0]  fault_lockstep; \
  logic        fault_ecc_corrected; \
  logic        fault_ecc_uncorrected; \
  logic        fault_timeout; \
  logic [1:0]  fault_isolated; \
  logic        fault_ring;
