// One copy of the crossbar logic

module xbar_core #(
  parameter int FW_REGIONS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 is_shadow,

  // initiator ports
  input  logic [3:0][7:0]      i_awid,
  input  logic [3:0][39:0]     i_awaddr,
  input  logic [3:0][7:0]      i_awlen,
  input  logic [3:0][2:0]      i_awsize,
  input  logic [3:0][1:0]      i_awburst,
  input  logic [3:0]           i_awlock,
  input  logic [3:0][3:0]      i_awcache,
  input  logic [3:0][2:0]      i_awprot,
  input  logic [3:0][3:0]      i_awqos,
  input  logic [3:0]           i_awvalid,
  output logic [3:0]           i_awready,
  input  logic [3:0][63:0]     i_wdata,
  input  logic [3:0][7:0]      i_wstrb,
  input  logic [3:0]           i_wlast,
  input  logic [3:0]           i_wvalid,
  output logic [3:0]           i_wready,
  output logic [3:0][7:0]      i_bid,
  output logic [3:0][1:0]      i_bresp,
  output logic [3:0]           i_bvalid,
  input  logic [3:0]           i_bready,
  input  logic [3:0][7:0]      i_arid,
  input  logic [3:0][39:0]     i_araddr,
  input  logic [3:0][7:0]      i_arlen,
  input  logic [3:0][2:0]      i_arsize,
  input  logic [3:0][1:0]      i_arburst,
  input  logic [3:0]           i_arlock,
  input  logic [3:0][3:0]      i_arcache,
  input  logic [3:0][2:0]      i_arprot,
  input  logic [3:0][3:0]      i_arqos,
  input  logic [3:0]           i_arvalid,
  output logic [3:0]           i_arready,
  output logic [3:0][7:0]      i_rid,
  output logic [3:0][63:0]     i_rdata,
  output logic [3:0][1:0]      i_rresp,
  output logic [3:0]           i_rlast,
  output logic [3:0]           i_rvalid,
  input  logic [3:0]           i_rready,

  // target ports
  output logic [1:0][9:0]      t_awid,
  output logic [1:0][39:0]     t_awaddr,
  output logic [1:0][7:0]      t_awlen,
  output logic [1:0][2:0]      t_awsize,
  output logic [1:0][1:0]      t_awburst,
  output logic [1:0]           t_awlock,
  output logic [1:0][3:0]      t_awcache,
  output logic [1:0][2:0]      t_awprot,
  output logic [1:0][3:0]      t_awqos,
  output logic [1:0]           t_awvalid,
  input  logic [1:0]           t_awready,
  output logic [1:0][63:0]     t_wdata,
  output logic [1:0][7:0]      t_wstrb,
  output logic [1:0]           t_wlast,
  output logic [1:0]           t_wvalid,
  input  logic [1:0]           t_wready,
  input  logic [1:0][9:0]      t_bid,
  input  logic [1:0][1:0]      t_bresp,
  input  logic [1:0]           t_bvalid,
  output logic [1:0]           t_bready,
  output logic [1:0][9:0]      t_arid,
  output logic [1:0][39:0]     t_araddr,
  output logic [1:0][7:0]      t_arlen,
  output logic [1:0][2:0]      t_arsize,
  output logic [1:0][1:0]      t_arburst,
  output logic [1:0]           t_arlock,
  output logic [1:0][3:0]      t_arcache,
  output logic [1:0][2:0]      t_arprot,
  output logic [1:0][3:0]      t_arqos,
  output logic [1:0]           t_arvalid,
  input  logic [1:0]           t_arready,
  input  logic [1:0][9:0]      t_rid,
  input  logic [1:0][63:0]     t_rdata,
  input  logic [1:0][1:0]      t_rresp,
  input  logic [1:0]           t_rlast,
  input  logic [1:0]           t_rvalid,
  output logic [1:0]           t_rready,

  // configuration access
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [15:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  output logic                 cfg_error,
  output logic                 cfg_ring_inject,

  // read reorder buffers, before encoding
  output logic [3:0]           rob_write,
  output logic [3:0][6:0]      rob_write_addr,
  output logic [3:0][63:0]     rob_write_data,
  output logic [3:0][1:0]      rob_write_resp,
  output logic [3:0]           rob_read,
  output logic [3:0][6:0]      rob_read_addr,
  input  logic [3:0][63:0]     rob_read_data,
  input  logic [3:0][1:0]      rob_read_resp,
  input  logic [3:0]           rob_read_corrected,
  input  logic [3:0]           rob_read_uncorrected,

  // write replay buffers, before encoding
  output logic [1:0]           replay_enable,
  output logic [1:0]           replay_write,
  output logic [1:0][7:0]      replay_addr,
  output logic [1:0][63:0]     replay_write_data,
  output logic [1:0][7:0]      replay_write_strb,
  input  logic [1:0][63:0]     replay_read_data,
  input  logic [1:0][7:0]      replay_read_strb,
  input  logic [1:0]           replay_read_corrected,
  input  logic [1:0]           replay_read_uncorrected,

  // fault injection settings
  output logic [31:0]          ecc_inject,
  input  logic                 ecc_inject_done,
  output logic                 lockstep_inject,
  output logic [10:0]          lockstep_inject_bit,

  // faults and state
  output logic                 fault_ecc_corrected,
  output logic                 fault_ecc_uncorrected,
  output logic                 fault_timeout,
  output logic [1:0]           fault_isolated,
  output logic                 in_reset
);

  // initiator side
  logic [3:0]        ar1_valid;
  logic [3:0]        ar1_ready;
  logic [3:0][72:0]  ar1_request;
  logic [3:0]        aw1_valid;
  logic [3:0]        aw1_ready;
  logic [3:0][72:0]  aw1_request;
  logic [3:0]        w1_valid;
  logic [3:0]        w1_ready;
  logic [3:0][71:0]  w1_beat;
  logic [3:0][63:0]  w1_data;
  logic [3:0][7:0]   w1_strb;

  logic [3:0]        ar2_valid;
  logic [3:0]        ar2_ready;
  logic [3:0][72:0]  ar2_request;
  logic [3:0]        ar2_allowed;
  logic [3:0]        aw2_valid;
  logic [3:0]        aw2_ready;
  logic [3:0][72:0]  aw2_request;
  logic [3:0]        aw2_allowed;

  logic [3:0]        read_allow;
  logic [3:0]        read_take;
  logic [3:0][8:0]   read_beats;
  logic [3:0]        write_allow;
  logic [3:0]        write_take;
  logic [3:0][8:0]   write_beats;

  logic [3:0][1:0]   rd_request;
  logic [3:0][74:0]  rd_payload;
  logic [3:0][6:0]   rd_slot;
  logic [3:0][8:0]   rd_beats;
  logic [3:0][1:0]   rd_grant;
  logic [3:0]        rob_data_valid;

  logic [3:0][1:0]   wr_request;
  logic [3:0][74:0]  wr_payload;
  logic [3:0][1:0]   wr_entry;
  logic [3:0][1:0]   wr_grant;
  logic [3:0][3:0]   wr_complete;
  logic [3:0][3:0][1:0] wr_complete_resp;
  logic [3:0][1:0]   wr_drop_valid;
  logic [3:0][1:0][1:0] wr_drop_index;
  logic [3:0][1:0]   wr_offer;
  logic [3:0]        wr_offer_last;
  logic [3:0][1:0]   wr_take;

  logic [3:0][1:0]   rob_pin_claim;
  logic [3:0][1:0]   rob_flush_claim;
  logic [3:0][1:0]   rob_won;

  // target side
  logic [1:0]        isolated;
  logic [1:0]        blocked;
  logic [1:0]        ar_blocked;
  logic [1:0]        aw_blocked;
  logic [1:0][3:0]   ar_grant;
  logic [1:0][1:0]   ar_grant_index;
  logic [1:0][3:0]   aw_grant;
  logic [1:0][1:0]   aw_grant_index;
  logic [1:0]        read_credit_ok;
  logic [1:0]        write_credit_ok;
  logic [1:0]        write_alloc_index;
  logic [1:0][74:0]  ar_out;
  logic [1:0][74:0]  aw_out;

  logic [1:0]        r1_valid;
  logic [1:0]        r1_pop;
  logic [1:0][76:0]  r1_beat;
  logic [1:0]        b1_valid;
  logic [1:0][11:0]  b1_beat;

  logic [1:0]        pin_claim;
  logic [1:0]        flush_claim;
  logic [1:0][1:0]   flush_initiator;
  logic [1:0]        claim_write;
  logic [1:0][6:0]   claim_addr;
  logic [1:0][63:0]  claim_data;
  logic [1:0][1:0]   claim_resp;
  logic [1:0]        claim_won;
  logic [1:0][3:0]   initiator_busy;

  logic [1:0]        read_owed;
  logic [1:0]        write_owed;
  logic [1:0]        ar_expired;
  logic [1:0]        aw_expired;
  logic [1:0]        w_expired;
  logic [1:0]        response_expired;
  logic [1:0]        handshake;

  logic [1:0]        burst_sent;
  logic [1:0]        sent_index;
  logic [1:0]        burst_error;
  logic [1:0]        error_index;
  logic [1:0][1:0]   write_discard;
  logic [1:0][1:0]   write_accepted;
  logic [1:0][3:0]   abandon;
  logic [1:0][1:0]   abandon_index;
  logic [1:0][3:0]   w_holding;
  logic [1:0]        w_owed;
  logic [1:0][3:0]   tw_offer;
  logic [1:0][3:0]   tw_take;
  logic [1:0][3:0][3:0]      tw_complete;
  logic [1:0][3:0][3:0][1:0] tw_complete_resp;
  logic [1:0]        replay_data_valid;

  // configuration
  logic [3:0][FW_REGIONS-1:0][27:0] region_base;
  logic [3:0][FW_REGIONS-1:0][27:0] region_limit;
  logic [3:0][FW_REGIONS-1:0][3:0]  region_attr;
  logic [3:0][31:0]  read_limit;
  logic [3:0][31:0]  write_limit;
  logic [3:0]        read_limit_load;
  logic [3:0]        write_limit_load;
  logic [1:0][31:0]  timeout;
  logic [5:0]        corrected_events;
  logic [5:0]        uncorrected_events;

  // reset state seen by the lockstep checkers
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  // per-initiator pipeline
  for (genvar i = 0; i < 4; i++) begin : g_initiator

    xbar_skid_buffer #(.WIDTH(73)) u_ar_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (i_arvalid[i]),
      .in_ready  (i_arready[i]),
      .in_data   ({i_arqos[i], i_arprot[i], i_arcache[i], i_arlock[i], i_arburst[i],
                   i_arsize[i], i_arlen[i], i_araddr[i], i_arid[i]}),
      .out_valid (ar1_valid[i]),
      .out_ready (ar1_ready[i]),
      .out_data  (ar1_request[i])
    );

    xbar_skid_buffer #(.WIDTH(73)) u_aw_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (i_awvalid[i]),
      .in_ready  (i_awready[i]),
      .in_data   ({i_awqos[i], i_awprot[i], i_awcache[i], i_awlock[i], i_awburst[i],
                   i_awsize[i], i_awlen[i], i_awaddr[i], i_awid[i]}),
      .out_valid (aw1_valid[i]),
      .out_ready (aw1_ready[i]),
      .out_data  (aw1_request[i])
    );

    xbar_skid_buffer #(.WIDTH(72)) u_w_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (i_wvalid[i]),
      .in_ready  (i_wready[i]),
      .in_data   ({i_wstrb[i], i_wdata[i]}),
      .out_valid (w1_valid[i]),
      .out_ready (w1_ready[i]),
      .out_data  (w1_beat[i])
    );

    assign w1_data[i] = w1_beat[i][63:0];
    assign w1_strb[i] = w1_beat[i][71:64];

    xbar_firewall #(.FW_REGIONS(FW_REGIONS)) u_ar_firewall (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_channel (1'b0),
      .in_valid      (ar1_valid[i]),
      .in_ready      (ar1_ready[i]),
      .in_request    (ar1_request[i]),
      .region_base   (region_base[i]),
      .region_limit  (region_limit[i]),
      .region_attr   (region_attr[i]),
      .out_valid     (ar2_valid[i]),
      .out_ready     (ar2_ready[i]),
      .out_request   (ar2_request[i]),
      .out_allowed   (ar2_allowed[i])
    );

    xbar_firewall #(.FW_REGIONS(FW_REGIONS)) u_aw_firewall (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_channel (1'b1),
      .in_valid      (aw1_valid[i]),
      .in_ready      (aw1_ready[i]),
      .in_request    (aw1_request[i]),
      .region_base   (region_base[i]),
      .region_limit  (region_limit[i]),
      .region_attr   (region_attr[i]),
      .out_valid     (aw2_valid[i]),
      .out_ready     (aw2_ready[i]),
      .out_request   (aw2_request[i]),
      .out_allowed   (aw2_allowed[i])
    );

    xbar_regulator u_read_regulator (
      .clk   (clk),
      .rst_n (rst_n),
      .limit (read_limit[i]),
      .load  (read_limit_load[i]),
      .take  (read_take[i]),
      .beats (read_beats[i]),
      .allow (read_allow[i])
    );

    xbar_regulator u_write_regulator (
      .clk   (clk),
      .rst_n (rst_n),
      .limit (write_limit[i]),
      .load  (write_limit_load[i]),
      .take  (write_take[i]),
      .beats (write_beats[i]),
      .allow (write_allow[i])
    );

    xbar_read_tracker u_read_tracker (
      .clk                  (clk),
      .rst_n                (rst_n),
      .initiator_index      (2'(i)),
      .s2_valid             (ar2_valid[i]),
      .s2_ready             (ar2_ready[i]),
      .s2_request           (ar2_request[i]),
      .s2_allowed           (ar2_allowed[i]),
      .reg_allow            (read_allow[i]),
      .reg_take             (read_take[i]),
      .reg_beats            (read_beats[i]),
      .blocked              (blocked),
      .request              (rd_request[i]),
      .request_payload      (rd_payload[i]),
      .request_slot         (rd_slot[i]),
      .request_beats        (rd_beats[i]),
      .grant                (rd_grant[i]),
      .rob_write            (rob_write[i]),
      .rob_write_addr       (rob_write_addr[i]),
      .rob_read             (rob_read[i]),
      .rob_read_addr        (rob_read_addr[i]),
      .rob_read_data        (rob_read_data[i]),
      .rob_read_resp        (rob_read_resp[i]),
      .rob_read_uncorrected (rob_read_uncorrected[i]),
      .rob_data_valid       (rob_data_valid[i]),
      .i_rid                (i_rid[i]),
      .i_rdata              (i_rdata[i]),
      .i_rresp              (i_rresp[i]),
      .i_rlast              (i_rlast[i]),
      .i_rvalid             (i_rvalid[i]),
      .i_rready             (i_rready[i])
    );

    xbar_write_tracker u_write_tracker (
      .clk             (clk),
      .rst_n           (rst_n),
      .initiator_index (2'(i)),
      .s2_valid        (aw2_valid[i]),
      .s2_ready        (aw2_ready[i]),
      .s2_request      (aw2_request[i]),
      .s2_allowed      (aw2_allowed[i]),
      .reg_allow       (write_allow[i]),
      .reg_take        (write_take[i]),
      .reg_beats       (write_beats[i]),
      .blocked         (blocked),
      .isolated        (isolated),
      .request         (wr_request[i]),
      .request_payload (wr_payload[i]),
      .request_entry   (wr_entry[i]),
      .grant           (wr_grant[i]),
      .complete        (wr_complete[i]),
      .complete_resp   (wr_complete_resp[i]),
      .drop_valid      (wr_drop_valid[i]),
      .drop_index      (wr_drop_index[i]),
      .w_valid         (w1_valid[i]),
      .w_ready         (w1_ready[i]),
      .offer           (wr_offer[i]),
      .offer_last      (wr_offer_last[i]),
      .take            (wr_take[i]),
      .i_bid           (i_bid[i]),
      .i_bresp         (i_bresp[i]),
      .i_bvalid        (i_bvalid[i]),
      .i_bready        (i_bready[i])
    );

    // gather the targets' answers for this initiator
    for (genvar t = 0; t < 2; t++) begin : g_route
      assign rd_grant[i][t] = ar_grant[t][i];
      assign wr_grant[i][t] = aw_grant[t][i];
      assign wr_take[i][t] = tw_take[t][i];
      assign rob_pin_claim[i][t] = pin_claim[t] && (r1_beat[t][9:8] == 2'(i));
      assign rob_flush_claim[i][t] = flush_claim[t] && (flush_initiator[t] == 2'(i));
      assign initiator_busy[t][i] = rob_pin_claim[i][t];
    end

    assign wr_complete[i] = tw_complete[0][i] | tw_complete[1][i];
    assign wr_complete_resp[i] = tw_complete_resp[0][i] | tw_complete_resp[1][i];
    assign wr_drop_valid[i] = {abandon[1][i], abandon[0][i]};
    assign wr_drop_index[i] = abandon_index;

    xbar_rob_writer u_rob_writer (
      .clk            (clk),
      .rst_n          (rst_n),
      .pin_claim      (rob_pin_claim[i]),
      .flush_claim    (rob_flush_claim[i]),
      .claim_write    (claim_write),
      .claim_addr     (claim_addr),
      .claim_data     (claim_data),
      .claim_resp     (claim_resp),
      .won            (rob_won[i]),
      .rob_write      (rob_write[i]),
      .rob_write_addr (rob_write_addr[i]),
      .rob_write_data (rob_write_data[i]),
      .rob_write_resp (rob_write_resp[i])
    );

  end

  // per-target switch and trackers
  for (genvar t = 0; t < 2; t++) begin : g_target

    assign blocked[t] = isolated[t] || ar_blocked[t] || aw_blocked[t];

    for (genvar i = 0; i < 4; i++) begin : g_offer
      assign tw_offer[t][i] = wr_offer[i][t];
    end

    assign claim_won[t] = rob_won[0][t] || rob_won[1][t] || rob_won[2][t] || rob_won[3][t];
    assign claim_data[t] = r1_beat[t][73:10];
    assign claim_resp[t] = r1_beat[t][75:74];

    xbar_arbiter u_ar_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     ({rd_request[3][t], rd_request[2][t], rd_request[1][t], rd_request[0][t]}),
      .payload     (rd_payload),
      .credit_ok   (read_credit_ok[t]),
      .blocked     (blocked[t]),
      .grant       (ar_grant[t]),
      .grant_index (ar_grant_index[t]),
      .out_valid   (t_arvalid[t]),
      .out_ready   (t_arready[t]),
      .out_payload (ar_out[t])
    );

    xbar_arbiter u_aw_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     ({wr_request[3][t], wr_request[2][t], wr_request[1][t], wr_request[0][t]}),
      .payload     (wr_payload),
      .credit_ok   (write_credit_ok[t]),
      .blocked     (blocked[t]),
      .grant       (aw_grant[t]),
      .grant_index (aw_grant_index[t]),
      .out_valid   (t_awvalid[t]),
      .out_ready   (t_awready[t]),
      .out_payload (aw_out[t])
    );

    assign t_arid[t] = ar_out[t][9:0];
    assign t_araddr[t] = ar_out[t][49:10];
    assign t_arlen[t] = ar_out[t][57:50];
    assign t_arsize[t] = ar_out[t][60:58];
    assign t_arburst[t] = ar_out[t][62:61];
    assign t_arlock[t] = ar_out[t][63];
    assign t_arcache[t] = ar_out[t][67:64];
    assign t_arprot[t] = ar_out[t][70:68];
    assign t_arqos[t] = ar_out[t][74:71];

    assign t_awid[t] = aw_out[t][9:0];
    assign t_awaddr[t] = aw_out[t][49:10];
    assign t_awlen[t] = aw_out[t][57:50];
    assign t_awsize[t] = aw_out[t][60:58];
    assign t_awburst[t] = aw_out[t][62:61];
    assign t_awlock[t] = aw_out[t][63];
    assign t_awcache[t] = aw_out[t][67:64];
    assign t_awprot[t] = aw_out[t][70:68];
    assign t_awqos[t] = aw_out[t][74:71];

    xbar_skid_buffer #(.WIDTH(77)) u_r_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (t_rvalid[t]),
      .in_ready  (t_rready[t]),
      .in_data   ({t_rlast[t], t_rresp[t], t_rdata[t], t_rid[t]}),
      .out_valid (r1_valid[t]),
      .out_ready (r1_pop[t]),
      .out_data  (r1_beat[t])
    );

    // responses are taken as they arrive
    xbar_skid_buffer #(.WIDTH(12)) u_b_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (t_bvalid[t]),
      .in_ready  (t_bready[t]),
      .in_data   ({t_bresp[t], t_bid[t]}),
      .out_valid (b1_valid[t]),
      .out_ready (1'b1),
      .out_data  (b1_beat[t])
    );

    xbar_target_reads u_target_reads (
      .clk             (clk),
      .rst_n           (rst_n),
      .grant           (|ar_grant[t]),
      .grant_id        (rd_payload[ar_grant_index[t]][9:0]),
      .grant_slot      (rd_slot[ar_grant_index[t]]),
      .grant_beats     (rd_beats[ar_grant_index[t]]),
      .credit_ok       (read_credit_ok[t]),
      .ar_valid        (t_arvalid[t]),
      .ar_ready        (t_arready[t]),
      .accept_limit    (timeout[t][15:0]),
      .isolated        (isolated[t]),
      .initiator_busy  (initiator_busy[1 - t]),
      .ar_blocked      (ar_blocked[t]),
      .accept_expired  (ar_expired[t]),
      .read_owed       (read_owed[t]),
      .r_pin_valid     (t_rvalid[t]),
      .r_pin_ready     (t_rready[t]),
      .r_pin_last      (t_rlast[t]),
      .r_valid         (r1_valid[t]),
      .r_id            (r1_beat[t][9:0]),
      .r_last          (r1_beat[t][76]),
      .r_pop           (r1_pop[t]),
      .pin_claim       (pin_claim[t]),
      .flush_claim     (flush_claim[t]),
      .flush_initiator (flush_initiator[t]),
      .claim_write     (claim_write[t]),
      .claim_addr      (claim_addr[t]),
      .claim_won       (claim_won[t])
    );

    xbar_target_writes u_target_writes (
      .clk            (clk),
      .rst_n          (rst_n),
      .grant          (|aw_grant[t]),
      .grant_id       (wr_payload[aw_grant_index[t]][9:0]),
      .grant_entry    (wr_entry[aw_grant_index[t]]),
      .credit_ok      (write_credit_ok[t]),
      .alloc_index    (write_alloc_index[t]),
      .aw_valid       (t_awvalid[t]),
      .aw_ready       (t_awready[t]),
      .accept_limit   (timeout[t][15:0]),
      .isolated       (isolated[t]),
      .aw_blocked     (aw_blocked[t]),
      .accept_expired (aw_expired[t]),
      .write_owed     (write_owed[t]),
      .burst_sent     (burst_sent[t]),
      .sent_index     (sent_index[t]),
      .burst_error    (burst_error[t]),
      .error_index    (error_index[t]),
      .discard        (write_discard[t]),
      .address_accepted (write_accepted[t]),
      .b_valid        (b1_valid[t]),
      .b_id           (b1_beat[t][9:0]),
      .b_resp         (b1_beat[t][11:10]),
      .complete       (tw_complete[t]),
      .complete_resp  (tw_complete_resp[t])
    );

    xbar_write_path u_write_path (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .grant                   (|aw_grant[t]),
      .grant_initiator         (aw_grant_index[t]),
      .grant_len               (wr_payload[aw_grant_index[t]][57:50]),
      .grant_target_entry      (write_alloc_index[t]),
      .grant_response_entry    (wr_entry[aw_grant_index[t]]),
      .offer                   (tw_offer[t]),
      .offer_last              (wr_offer_last),
      .offer_data              (w1_data),
      .offer_strb              (w1_strb),
      .take                    (tw_take[t]),
      .isolated                (isolated[t]),
      .response_limit          (timeout[t][31:16]),
      .discard                 (write_discard[t]),
      .address_accepted        (write_accepted[t]),
      .held                    (w1_valid | w_holding[1 - t]),
      .holding                 (w_holding[t]),
      .t_wdata                 (t_wdata[t]),
      .t_wstrb                 (t_wstrb[t]),
      .t_wlast                 (t_wlast[t]),
      .t_wvalid                (t_wvalid[t]),
      .t_wready                (t_wready[t]),
      .w_owed                  (w_owed[t]),
      .replay_enable           (replay_enable[t]),
      .replay_write            (replay_write[t]),
      .replay_addr             (replay_addr[t]),
      .replay_write_data       (replay_write_data[t]),
      .replay_write_strb       (replay_write_strb[t]),
      .replay_read_data        (replay_read_data[t]),
      .replay_read_strb        (replay_read_strb[t]),
      .replay_read_uncorrected (replay_read_uncorrected[t]),
      .replay_data_valid       (replay_data_valid[t]),
      .burst_sent              (burst_sent[t]),
      .sent_index              (sent_index[t]),
      .burst_error             (burst_error[t]),
      .error_index             (error_index[t]),
      .abandon                 (abandon[t]),
      .abandon_index           (abandon_index[t]),
      .w_expired               (w_expired[t])
    );

    // any handshake at the target restarts its response timer
    assign handshake[t] = (t_rvalid[t] && t_rready[t]) || (t_bvalid[t] && t_bready[t])
                          || (t_wvalid[t] && t_wready[t]);

    xbar_target_watchdog u_watchdog (
      .clk              (clk),
      .rst_n            (rst_n),
      .response_limit   (timeout[t][31:16]),
      .owed             (read_owed[t] || write_owed[t] || w_owed[t]),
      .handshake        (handshake[t]),
      .isolated         (isolated[t]),
      .response_expired (response_expired[t])
    );

  end

  // configuration registers
  assign corrected_events = {replay_data_valid & replay_read_corrected,
                             rob_data_valid & rob_read_corrected};
  assign uncorrected_events = {replay_data_valid & replay_read_uncorrected,
                               rob_data_valid & rob_read_uncorrected};

  xbar_config_regs #(.FW_REGIONS(FW_REGIONS)) u_config_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_req               (cfg_req),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .cfg_error             (cfg_error),
    .cfg_ring_inject       (cfg_ring_inject),
    .region_base           (region_base),
    .region_limit          (region_limit),
    .region_attr           (region_attr),
    .read_limit            (read_limit),
    .write_limit           (write_limit),
    .read_limit_load       (read_limit_load),
    .write_limit_load      (write_limit_load),
    .timeout               (timeout),
    .isolated              (isolated),
    .corrected_events      (corrected_events),
    .uncorrected_events    (uncorrected_events),
    .fault_ecc_corrected   (fault_ecc_corrected),
    .fault_ecc_uncorrected (fault_ecc_uncorrected),
    .ecc_inject            (ecc_inject),
    .ecc_inject_done       (ecc_inject_done),
    .lockstep_inject       (lockstep_inject),
    .lockstep_inject_bit   (lockstep_inject_bit)
  );

  // fault outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_timeout <= 1'b0;
    end else begin
      fault_timeout <= (|ar_expired) || (|aw_expired) || (|w_expired) || (|response_expired);
    end
  end

  assign fault_isolated = isolated;

endmodule
