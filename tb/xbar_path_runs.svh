// Teslin-XBAR path and reset phases

  // Reset fclk alone and open every initiator again
  task automatic restart_fclk();
    fclk_reset();
    cycles(10);
    for (int i = 0; i < 4; i++)
      open_window(i);
  endtask

  // Reads accepted after the acceptance limit of 20 cycles
  task automatic phase_late_accept();
    int       delays [8] = '{20, 21, 22, 23, 25, 30, 40, 64};
    read_txn  late;
    read_txn  later [2];
    int       errors_before;
    int       t;
    int       beats;
    int       delay;

    set_phase("late_accept: configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    set_target_timing(1, 1, 4);

    for (int n = 0; n <= 8; n++) begin
      t = (n < 8) ? 1 : 0;
      beats = (n < 8) ? 8 : 16;
      delay = (n < 8) ? delays[n] : 22;
      set_phase($sformatf("late_accept: %s accepts a %0d-beat read after %0d cycles", target_name(t), beats, delay));
      errors_before = error_count;
      cfg_write(16'h0008 + 16'(t), {16'd0, 16'd20});
      targets[t].ar_accept_wait = delay;
      late = read_burst(0, 8'h61, target_base(t) + 40'h60_0000 + 40'(n * 'h100), beats);
      wait_read(late, 300);
      $display("tb: cluster0 got %0d of %0d beats of the late read", late.delivered, beats);
      if (!late.slverr_all)
        fail("late_accept: the bench never saw the acceptance limit reached");

      // Check that cluster0 reads on at both targets
      later[0] = read_burst(0, 8'h62, SRAM_BASE + 40'h61_0000 + 40'(n * 'h100), 4);
      later[1] = read_burst(0, 8'h63, DDR_BASE + 40'h61_0000 + 40'(n * 'h100), 4);
      wait_drained("late_accept: later reads of cluster0", 1000);
      targets[t].ar_accept_wait = -1;
      cfg_write(16'h0008 + 16'(t), 32'h0);

      // Start the next case clean after a failure
      if (error_count != errors_before)
        restart_fclk();
    end
    set_target_timing(40, 10, 4);
  endtask

  // Ring write frames cut by rclk_rst_n after one to seven bytes
  task automatic phase_ring_cut();
    logic [15:0] address;
    longint      cut_edge;

    set_phase("ring_cut: configure");
    address = 16'h0011;
    cfg_write(address, 32'h0A0B_0C0D);

    for (int kept = 1; kept <= 7; kept++) begin
      set_phase($sformatf("ring_cut: rclk_rst_n falls after byte %0d of a write", kept - 1));
      ring.clear_frames();
      ring.send({8'h00, 8'h02, address, 32'hDEAD_0700});
      while (ring.sent_edges.size() == 0)
        @(posedge ring_clk);
      cut_edge = ring.sent_edges[0] + longint'(kept - 1);

      // Drop the reset 0.3 ns after the edge that samples the last kept byte
      #0.3ns;
      while (ring_edge_count < cut_edge) begin
        @(posedge ring_clk);
        #0.3ns;
      end
      rclk_rst_n = 0;
      hold_rclk_reset = 1;
      ring_drive_in_reset = 1;
      ring_cycles(5);
      ring_drive_in_reset = 0;
      @(posedge ring_clk);
      hold_rclk_reset = 0;

      // Wait long enough for a response to the cut frame to show
      ring_cycles(40);
      if (ring.frames.size() != 0) begin
        fail($sformatf("ring_cut: the write cut after %0d bytes was answered with %016h", kept, ring.frames[0]));
        ring.clear_frames();
      end
      cfg_check(address);
    end
    cfg_write(address, 32'h0);
  endtask

  // fclk reset alone while a ring read crosses, one case per start cycle
  task automatic phase_cfg_reset();
    logic [15:0] addresses [3];
    logic [31:0] before_value;
    logic [31:0] value;
    logic [7:0]  status;
    int          old_count;
    int          new_count;

    addresses = '{16'h0200, REG_ID, 16'h0008};
    before_value = 32'h1234_5678;
    foreach (addresses[a]) begin
      set_phase($sformatf("cfg_reset: read of %04h met by a 25-cycle fclk reset", addresses[a]));
      old_count = 0;
      new_count = 0;
      for (int start = 60; start <= 160; start += (addresses[a] == 16'h0008) ? 5 : 1) begin
        if (addresses[a] == 16'h0008)
          cfg_write(16'h0008, before_value);
        ring.send({8'h00, 8'h01, addresses[a], 32'h0});
        while (ring.sent_edges.size() == 0)
          cycles(1);
        cycles(start);
        @(posedge axi_clk);
        hold_fclk_reset = 1;
        cycles(24);
        @(posedge axi_clk);
        hold_fclk_reset = 0;
        ring_wait_response(addresses[a], value, status);
        case (addresses[a])
          16'h0200: begin
            if (status !== 8'h01 || value !== 32'h0)
              fail($sformatf("cfg_reset: reset %0d cycles after the request: unlisted 0200 gave status %02h data %08h, expected 01 and 0",
                             start, status, value));
          end
          REG_ID: begin
            if (status !== 8'h00 || value !== ID_VALUE)
              fail($sformatf("cfg_reset: reset %0d cycles after the request: ID gave status %02h data %08h, expected 00 and %08h",
                             start, status, value, ID_VALUE));
          end
          default: begin
            if (status === 8'h00 && value === before_value)
              old_count++;
            else if (status === 8'h00 && value === 32'h0)
              new_count++;
            else
              fail($sformatf("cfg_reset: reset %0d cycles after the request: TIMEOUT[0] gave status %02h data %08h, expected 00 with %08h or 0",
                             start, status, value, before_value));
          end
        endcase
      end
      if (addresses[a] == 16'h0008)
        $display("tb: TIMEOUT[0] read its value from before the reset %0d times and after it %0d times", old_count, new_count);
    end
  endtask

  // Unaligned INCR read over 128 beats, checked lane by lane against the memory
  function automatic read_txn split_read(int initiator, logic [39:0] address, int beats, int size);
    read_txn x;
    x = read_burst(initiator, 8'(8'h70 + initiator), address, beats, size);
    x.has_expected = 1;
    x.expected = new[beats];
    foreach (x.expected[k])
      x.expected[k] = targets[target_of(address)].peek(beat_address(x.req, k));
    return x;
  endfunction

  task automatic phase_split_align();
    read_txn x [7];

    set_phase("split_align: configure");
    for (int i = 0; i < 4; i++)
      open_window(i);
    set_target_timing(40, 10, 4);

    set_phase("split_align: unaligned reads over 128 beats");
    x[0] = split_read(0, DDR_BASE + 40'h60_0A1D, 229, 2);
    x[1] = split_read(1, SRAM_BASE + 40'h61_0B37, 200, 1);
    x[2] = split_read(2, DDR_BASE + 40'h62_0005, 256, 3);
    x[3] = split_read(3, SRAM_BASE + 40'h63_0713, 141, 3);
    x[4] = split_read(0, SRAM_BASE + 40'h64_0E01, 129, 1);
    x[5] = split_read(1, DDR_BASE + 40'h65_0206, 160, 2);
    x[6] = split_read(2, SRAM_BASE + 40'h66_00FF, 130, 3);
    wait_drained("split_align: unaligned long reads", 8000);
  endtask

  // One request near the end of a page, with strobes on its own lanes only
  task automatic page_case(bit is_write, logic [39:0] address, int beats, int size, bit hit, string label);
    read_txn  r;
    write_txn w;
    bit       allowed;
    longint   present;
    if (is_write) begin
      w = write_burst(0, 8'h7A, address, beats, size);
      foreach (w.strb[k])
        w.strb[k] = beat_lanes(w.req, k);
      wait_write(w, 500);
      allowed = w.allowed;
      present = w.present_edge;
    end else begin
      r = read_burst(0, 8'h7B, address, beats, size);
      wait_read(r, 500);
      allowed = r.allowed;
      present = r.present_edge;
    end
    if (allowed != hit || (present != 0) != hit)
      fail($sformatf("page_end: %s %s at %010h: reference model decided %s, target %s it", label, is_write ? "write" : "read",
                     address, allowed ? "hit" : "miss", present != 0 ? "saw" : "never saw"));
  endtask

  task automatic phase_page_end();
    logic [11:0] offsets [3];
    write_txn    w [3];
    write_txn    single;
    read_txn     r;
    logic [39:0] address;

    set_phase("page_end: configure");
    open_window(0);
    offsets = '{12'hFFC, 12'hFF9, 12'hFFF};

    set_phase("page_end: single 8-byte beats at page offsets FFC, FF9 and FFF");
    foreach (offsets[n]) begin
      page_case(0, SRAM_BASE + 40'h67_0000 + 40'h1000 * n + 40'(offsets[n]), 1, 3, 1, "single 8-byte beat");
      address = DDR_BASE + 40'h67_0000 + 40'h1000 * n + 40'(offsets[n]);
      single = write_burst(0, 8'h7C, address, 1, 3);
      single.strb[0] = beat_lanes(single.req, 0);
      w[n] = single;
      wait_write(single, 500);
      if (!single.allowed || single.present_edge == 0)
        fail($sformatf("page_end: single 8-byte write at %010h not sent to ddr", address));
    end
    wait_drained("page_end: single beats");

    // Read the written lanes back
    foreach (w[n]) begin
      r = read_burst(0, 8'h7D, w[n].req.addr, 1, 3);
      r.has_expected = 1;
      r.expected = new[1];
      r.expected[0] = w[n].data[0];
    end
    wait_drained("page_end: read back");

    set_phase("page_end: bursts that end on or cross the 4 KB boundary");
    page_case(0, SRAM_BASE + 40'h67_3FFA, 2, 2, 1, "2 beats of 4 bytes ending at 4 KB");
    page_case(1, DDR_BASE + 40'h67_3FFF, 1, 1, 1, "1 beat of 2 bytes ending at 4 KB");
    page_case(1, DDR_BASE + 40'h67_4FF9, 2, 2, 1, "2 beats of 4 bytes ending at 4 KB");
    page_case(0, SRAM_BASE + 40'h67_4FFC, 2, 3, 0, "2 beats of 8 bytes crossing 4 KB");
    page_case(1, DDR_BASE + 40'h67_5FF9, 2, 3, 0, "2 beats of 8 bytes crossing 4 KB");
    page_case(0, SRAM_BASE + 40'h67_5FFD, 2, 2, 0, "2 beats of 4 bytes crossing 4 KB");
    page_case(1, DDR_BASE + 40'h67_6FF1, 2, 3, 1, "2 beats of 8 bytes ending at 4 KB");
    page_case(0, SRAM_BASE + 40'h67_6F03, 32, 3, 1, "32 beats of 8 bytes ending at 4 KB");
    page_case(0, SRAM_BASE + 40'h67_7F09, 32, 3, 0, "32 beats of 8 bytes crossing 4 KB");
    wait_drained("page_end: boundary bursts");
  endtask
