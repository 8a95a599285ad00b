// Teslin-XBAR copy ports and compared vector

package xbar_top_pkg;

  // Inputs of one copy
  typedef struct packed {
    logic                 rst_n;
    logic [3:0][7:0]      i_awid;
    logic [3:0][39:0]     i_awaddr;
    logic [3:0][7:0]      i_awlen;
    logic [3:0][2:0]      i_awsize;
    logic [3:0][1:0]      i_awburst;
    logic [3:0]           i_awlock;
    logic [3:0][3:0]      i_awcache;
    logic [3:0][2:0]      i_awprot;
    logic [3:0][3:0]      i_awqos;
    logic [3:0]           i_awvalid;
    logic [3:0][63:0]     i_wdata;
    logic [3:0][7:0]      i_wstrb;
    logic [3:0]           i_wlast;
    logic [3:0]           i_wvalid;
    logic [3:0]           i_bready;
    logic [3:0][7:0]      i_arid;
    logic [3:0][39:0]     i_araddr;
    logic [3:0][7:0]      i_arlen;
    logic [3:0][2:0]      i_arsize;
    logic [3:0][1:0]      i_arburst;
    logic [3:0]           i_arlock;
    logic [3:0][3:0]      i_arcache;
    logic [3:0][2:0]      i_arprot;
    logic [3:0][3:0]      i_arqos;
    logic [3:0]           i_arvalid;
    logic [3:0]           i_rready;
    logic [1:0]           t_awready;
    logic [1:0]           t_wready;
    logic [1:0][9:0]      t_bid;
    logic [1:0][1:0]      t_bresp;
    logic [1:0]           t_bvalid;
    logic [1:0]           t_arready;
    logic [1:0][9:0]      t_rid;
    logic [1:0][63:0]     t_rdata;
    logic [1:0][1:0]      t_rresp;
    logic [1:0]           t_rlast;
    logic [1:0]           t_rvalid;
    logic                 cfg_req;
    logic                 cfg_write;
    logic [15:0]          cfg_addr;
    logic [31:0]          cfg_wdata;
    logic [3:0][63:0]     rob_read_data;
    logic [3:0][1:0]      rob_read_resp;
    logic [3:0]           rob_read_corrected;
    logic [3:0]           rob_read_uncorrected;
    logic [1:0][63:0]     replay_read_data;
    logic [1:0][7:0]      replay_read_strb;
    logic [1:0]           replay_read_corrected;
    logic [1:0]           replay_read_uncorrected;
    logic                 ecc_inject_done;
  } copy_inputs_t;

  // Outputs of one copy, every one of them compared
  typedef struct packed {
    logic [3:0]           i_awready;
    logic [3:0]           i_wready;
    logic [3:0][7:0]      i_bid;
    logic [3:0][1:0]      i_bresp;
    logic [3:0]           i_bvalid;
    logic [3:0]           i_arready;
    logic [3:0][7:0]      i_rid;
    logic [3:0][63:0]     i_rdata;
    logic [3:0][1:0]      i_rresp;
    logic [3:0]           i_rlast;
    logic [3:0]           i_rvalid;
    logic [1:0][9:0]      t_awid;
    logic [1:0][39:0]     t_awaddr;
    logic [1:0][7:0]      t_awlen;
    logic [1:0][2:0]      t_awsize;
    logic [1:0][1:0]      t_awburst;
    logic [1:0]           t_awlock;
    logic [1:0][3:0]      t_awcache;
    logic [1:0][2:0]      t_awprot;
    logic [1:0][3:0]      t_awqos;
    logic [1:0]           t_awvalid;
    logic [1:0][63:0]     t_wdata;
    logic [1:0][7:0]      t_wstrb;
    logic [1:0]           t_wlast;
    logic [1:0]           t_wvalid;
    logic [1:0]           t_bready;
    logic [1:0][9:0]      t_arid;
    logic [1:0][39:0]     t_araddr;
    logic [1:0][7:0]      t_arlen;
    logic [1:0][2:0]      t_arsize;
    logic [1:0][1:0]      t_arburst;
    logic [1:0]           t_arlock;
    logic [1:0][3:0]      t_arcache;
    logic [1:0][2:0]      t_arprot;
    logic [1:0][3:0]      t_arqos;
    logic [1:0]           t_arvalid;
    logic [1:0]           t_rready;
    logic                 cfg_ack;
    logic [31:0]          cfg_rdata;
    logic                 cfg_error;
    logic                 cfg_ring_inject;
    logic [3:0]           rob_write;
    logic [3:0][6:0]      rob_write_addr;
    logic [3:0][63:0]     rob_write_data;
    logic [3:0][1:0]      rob_write_resp;
    logic [3:0]           rob_read;
    logic [3:0][6:0]      rob_read_addr;
    logic [1:0]           replay_enable;
    logic [1:0]           replay_write;
    logic [1:0][7:0]      replay_addr;
    logic [1:0][63:0]     replay_write_data;
    logic [1:0][7:0]      replay_write_strb;
    logic [31:0]          ecc_inject;
    logic                 lockstep_inject;
    logic [10:0]          lockstep_inject_bit;
    logic                 fault_ecc_corrected;
    logic                 fault_ecc_uncorrected;
    logic                 fault_timeout;
    logic [1:0]           fault_isolated;
    logic                 in_reset;
  } copy_outputs_t;

  // Compared vector layout
  localparam int INITIATOR_BASE = 0;
  localparam int INITIATOR_STRIDE = 90;
  localparam int TARGET_BASE = 360;
  localparam int TARGET_STRIDE = 228;
  localparam int FAULT_BASE = 816;
  localparam int CFG_BASE = 821;
  localparam int ECC_INJECT_BASE = 856;
  localparam int LOCKSTEP_INJECT_BASE = 888;
  localparam int ROB_BASE = 900;
  localparam int ROB_STRIDE = 82;
  localparam int REPLAY_BASE = 1228;
  localparam int REPLAY_STRIDE = 82;
  localparam int IN_RESET_BIT = 1392;
  localparam int COMPARED_WIDTH = 1393;

  typedef logic [COMPARED_WIDTH-1:0] compared_t;

  // Place every output at its compared bit
  function automatic compared_t to_compared(copy_outputs_t copy);
    compared_t bits;
    int base;
    bits = '0;

    for (int i = 0; i < 4; i++) begin
      base = INITIATOR_BASE + INITIATOR_STRIDE * i;
      bits[base +: 64] = copy.i_rdata[i];
      bits[base + 64 +: 8] = copy.i_rid[i];
      bits[base + 72 +: 2] = copy.i_rresp[i];
      bits[base + 74] = copy.i_rlast[i];
      bits[base + 75] = copy.i_rvalid[i];
      bits[base + 76 +: 8] = copy.i_bid[i];
      bits[base + 84 +: 2] = copy.i_bresp[i];
      bits[base + 86] = copy.i_bvalid[i];
      bits[base + 87] = copy.i_awready[i];
      bits[base + 88] = copy.i_wready[i];
      bits[base + 89] = copy.i_arready[i];
    end

    for (int t = 0; t < 2; t++) begin
      base = TARGET_BASE + TARGET_STRIDE * t;
      bits[base +: 10] = copy.t_awid[t];
      bits[base + 10 +: 40] = copy.t_awaddr[t];
      bits[base + 50 +: 8] = copy.t_awlen[t];
      bits[base + 58 +: 3] = copy.t_awsize[t];
      bits[base + 61 +: 2] = copy.t_awburst[t];
      bits[base + 63] = copy.t_awlock[t];
      bits[base + 64 +: 4] = copy.t_awcache[t];
      bits[base + 68 +: 3] = copy.t_awprot[t];
      bits[base + 71 +: 4] = copy.t_awqos[t];
      bits[base + 75] = copy.t_awvalid[t];
      bits[base + 76 +: 64] = copy.t_wdata[t];
      bits[base + 140 +: 8] = copy.t_wstrb[t];
      bits[base + 148] = copy.t_wlast[t];
      bits[base + 149] = copy.t_wvalid[t];
      bits[base + 150] = copy.t_bready[t];
      bits[base + 151 +: 10] = copy.t_arid[t];
      bits[base + 161 +: 40] = copy.t_araddr[t];
      bits[base + 201 +: 8] = copy.t_arlen[t];
      bits[base + 209 +: 3] = copy.t_arsize[t];
      bits[base + 212 +: 2] = copy.t_arburst[t];
      bits[base + 214] = copy.t_arlock[t];
      bits[base + 215 +: 4] = copy.t_arcache[t];
      bits[base + 219 +: 3] = copy.t_arprot[t];
      bits[base + 222 +: 4] = copy.t_arqos[t];
      bits[base + 226] = copy.t_arvalid[t];
      bits[base + 227] = copy.t_rready[t];
    end

    bits[FAULT_BASE] = copy.fault_ecc_corrected;
    bits[FAULT_BASE + 1] = copy.fault_ecc_uncorrected;
    bits[FAULT_BASE + 2] = copy.fault_timeout;
    bits[FAULT_BASE + 3 +: 2] = copy.fault_isolated;
    bits[CFG_BASE] = copy.cfg_ack;
    bits[CFG_BASE + 1 +: 32] = copy.cfg_rdata;
    bits[CFG_BASE + 33] = copy.cfg_error;
    bits[CFG_BASE + 34] = copy.cfg_ring_inject;
    bits[ECC_INJECT_BASE +: 32] = copy.ecc_inject;
    bits[LOCKSTEP_INJECT_BASE] = copy.lockstep_inject;
    bits[LOCKSTEP_INJECT_BASE + 1 +: 11] = copy.lockstep_inject_bit;

    for (int i = 0; i < 4; i++) begin
      base = ROB_BASE + ROB_STRIDE * i;
      bits[base] = copy.rob_write[i];
      bits[base + 1 +: 7] = copy.rob_write_addr[i];
      bits[base + 8 +: 64] = copy.rob_write_data[i];
      bits[base + 72 +: 2] = copy.rob_write_resp[i];
      bits[base + 74] = copy.rob_read[i];
      bits[base + 75 +: 7] = copy.rob_read_addr[i];
    end

    for (int t = 0; t < 2; t++) begin
      base = REPLAY_BASE + REPLAY_STRIDE * t;
      bits[base] = copy.replay_enable[t];
      bits[base + 1] = copy.replay_write[t];
      bits[base + 2 +: 8] = copy.replay_addr[t];
      bits[base + 10 +: 64] = copy.replay_write_data[t];
      bits[base + 74 +: 8] = copy.replay_write_strb[t];
    end

    bits[IN_RESET_BIT] = copy.in_reset;
    return bits;
  endfunction

  // Take every output back from its compared bit
  function automatic copy_outputs_t from_compared(compared_t bits);
    copy_outputs_t copy;
    int base;
    copy = '0;

    for (int i = 0; i < 4; i++) begin
      base = INITIATOR_BASE + INITIATOR_STRIDE * i;
      copy.i_rdata[i] = bits[base +: 64];
      copy.i_rid[i] = bits[base + 64 +: 8];
      copy.i_rresp[i] = bits[base + 72 +: 2];
      copy.i_rlast[i] = bits[base + 74];
      copy.i_rvalid[i] = bits[base + 75];
      copy.i_bid[i] = bits[base + 76 +: 8];
      copy.i_bresp[i] = bits[base + 84 +: 2];
      copy.i_bvalid[i] = bits[base + 86];
      copy.i_awready[i] = bits[base + 87];
      copy.i_wready[i] = bits[base + 88];
      copy.i_arready[i] = bits[base + 89];
    end

    for (int t = 0; t < 2; t++) begin
      base = TARGET_BASE + TARGET_STRIDE * t;
      copy.t_awid[t] = bits[base +: 10];
      copy.t_awaddr[t] = bits[base + 10 +: 40];
      copy.t_awlen[t] = bits[base + 50 +: 8];
      copy.t_awsize[t] = bits[base + 58 +: 3];
      copy.t_awburst[t] = bits[base + 61 +: 2];
      copy.t_awlock[t] = bits[base + 63];
      copy.t_awcache[t] = bits[base + 64 +: 4];
      copy.t_awprot[t] = bits[base + 68 +: 3];
      copy.t_awqos[t] = bits[base + 71 +: 4];
      copy.t_awvalid[t] = bits[base + 75];
      copy.t_wdata[t] = bits[base + 76 +: 64];
      copy.t_wstrb[t] = bits[base + 140 +: 8];
      copy.t_wlast[t] = bits[base + 148];
      copy.t_wvalid[t] = bits[base + 149];
      copy.t_bready[t] = bits[base + 150];
      copy.t_arid[t] = bits[base + 151 +: 10];
      copy.t_araddr[t] = bits[base + 161 +: 40];
      copy.t_arlen[t] = bits[base + 201 +: 8];
      copy.t_arsize[t] = bits[base + 209 +: 3];
      copy.t_arburst[t] = bits[base + 212 +: 2];
      copy.t_arlock[t] = bits[base + 214];
      copy.t_arcache[t] = bits[base + 215 +: 4];
      copy.t_arprot[t] = bits[base + 219 +: 3];
      copy.t_arqos[t] = bits[base + 222 +: 4];
      copy.t_arvalid[t] = bits[base + 226];
      copy.t_rready[t] = bits[base + 227];
    end

    copy.fault_ecc_corrected = bits[FAULT_BASE];
    copy.fault_ecc_uncorrected = bits[FAULT_BASE + 1];
    copy.fault_timeout = bits[FAULT_BASE + 2];
    copy.fault_isolated = bits[FAULT_BASE + 3 +: 2];
    copy.cfg_ack = bits[CFG_BASE];
    copy.cfg_rdata = bits[CFG_BASE + 1 +: 32];
    copy.cfg_error = bits[CFG_BASE + 33];
    copy.cfg_ring_inject = bits[CFG_BASE + 34];
    copy.ecc_inject = bits[ECC_INJECT_BASE +: 32];
    copy.lockstep_inject = bits[LOCKSTEP_INJECT_BASE];
    copy.lockstep_inject_bit = bits[LOCKSTEP_INJECT_BASE + 1 +: 11];

    for (int i = 0; i < 4; i++) begin
      base = ROB_BASE + ROB_STRIDE * i;
      copy.rob_write[i] = bits[base];
      copy.rob_write_addr[i] = bits[base + 1 +: 7];
      copy.rob_write_data[i] = bits[base + 8 +: 64];
      copy.rob_write_resp[i] = bits[base + 72 +: 2];
      copy.rob_read[i] = bits[base + 74];
      copy.rob_read_addr[i] = bits[base + 75 +: 7];
    end

    for (int t = 0; t < 2; t++) begin
      base = REPLAY_BASE + REPLAY_STRIDE * t;
      copy.replay_enable[t] = bits[base];
      copy.replay_write[t] = bits[base + 1];
      copy.replay_addr[t] = bits[base + 2 +: 8];
      copy.replay_write_data[t] = bits[base + 10 +: 64];
      copy.replay_write_strb[t] = bits[base + 74 +: 8];
    end

    copy.in_reset = bits[IN_RESET_BIT];
    return copy;
  endfunction

endpackage
