// Teslin-XBAR W and response timer phases

  int unsigned timer_errors = 0;

  // Open the initiators that a case uses and set both targets' timeouts, after an
  // fclk reset where an isolation or a failure may have left state behind
  task automatic timer_case(logic [31:0] ddr_timeout, logic [31:0] sram_timeout, logic [3:0] users = 4'hF);
    if (model.isolated[0] || model.isolated[1] || error_count != timer_errors) begin
      fclk_reset();
      cycles(10);
    end
    timer_errors = error_count;
    for (int t = 0; t < 2; t++) begin
      targets[t].ar_stall = 0;
      targets[t].aw_stall = 0;
      targets[t].w_stall = 0;
      targets[t].r_dead = 0;
      targets[t].b_dead = 0;
      targets[t].reorder = 0;
      targets[t].arready_percent = 100;
      targets[t].awready_percent = 100;
      targets[t].wready_percent = 100;
      targets[t].r_gap_percent = 0;
      targets[t].wready_needs_address = 0;
    end
    for (int i = 0; i < 4; i++) begin
      initiators[i].rready_percent = 100;
      initiators[i].bready_percent = 100;
      initiators[i].request_gap_percent = 0;
      initiators[i].w_with_aw = 1;
      initiators[i].max_read_beats = 0;
      initiators[i].max_writes_per_target = 0;
      if (users[i] && (model.cfg.region_base[i][0] != 28'h0 || model.cfg.region_limit[i][0] != 28'hFFF_FFFF
          || model.cfg.region_attr[i][0] != 4'h7))
        open_window(i);
    end
    set_target_timing(10, 10, 4);
    if (model.cfg.timeout[0] != ddr_timeout)
      cfg_write(16'h0008, ddr_timeout);
    if (model.cfg.timeout[1] != sram_timeout)
      cfg_write(16'h0009, sram_timeout);
  endtask

  task automatic wait_until_presented(write_txn x, int limit = 500);
    int waited;
    waited = 0;
    while (x.present_edge == 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (x.present_edge == 0)
      fail($sformatf("%s write address not at %s within %0d cycles", initiator_name(x.initiator), target_name(x.target), limit));
  endtask

  task automatic wait_until_sent(write_txn x, int beats, int limit = 1000);
    int waited;
    waited = 0;
    while (x.sent < beats && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (x.sent < beats)
      fail($sformatf("%s write: %0d of %0d beats at %s within %0d cycles", initiator_name(x.initiator), x.sent, beats,
                     target_name(x.target), limit));
  endtask

  // The write reached its target with the initiator's beats and got the target's B
  function automatic void check_target_answered(string what, write_txn x);
    if (x.w_timed_out || x.slverr_early || !x.target_answered || x.sent != x.beats)
      fail($sformatf("%s: %s write to %s ended by the block (%0d of %0d beats sent, W timeout %0d, target answered %0d)",
                     what, initiator_name(x.initiator), target_name(x.target), x.sent, x.beats, x.w_timed_out,
                     x.target_answered));
  endfunction

  // Take a W beat at sram in one cycle of four
  bit sram_w_paced = 0;

  task automatic pace_sram_w();
    sram_w_paced = 1;
    fork
      begin
        while (sram_w_paced) begin
          targets[1].w_stall = (edge_count % 4) != 0;
          cycles(1);
        end
        targets[1].w_stall = 0;
      end
    join_none
  endtask

  // W timer of a write whose initiator is still sending or whose beats the block holds
  task automatic phase_wtimer_busy();
    write_txn long_write;
    write_txn short_write;
    write_txn held;
    write_txn to_sram;
    write_txn to_ddr;
    write_txn stalled [2];
    longint   mark;

    set_phase("wtimer_busy: sram write behind a 200-beat ddr write of cluster0");
    timer_case(32'h0, 32'h003C_0000, 4'b0001);
    long_write = write_burst(0, 8'h11, DDR_BASE + 40'h70_0000, 200, 3, BURST_INCR, 0, 1);
    short_write = write_burst(0, 8'h12, SRAM_BASE + 40'h70_0000, 4, 3, BURST_INCR, 0, 1);
    wait_until_presented(short_write);
    mark = edge_count;
    wait_until_sent(short_write, 1);
    $display("tb: sram W output waited %0d cycles for cluster0's first sram beat", edge_count - mark);
    if (edge_count - mark <= 60)
      fail($sformatf("wtimer_busy: the sram W output waited only %0d cycles", edge_count - mark));
    wait_drained("wtimer_busy: behind a ddr write", 2000);
    check_target_answered("wtimer_busy: behind a ddr write", long_write);
    check_target_answered("wtimer_busy: behind a ddr write", short_write);

    set_phase("wtimer_busy: bridge beats held in the block behind dma's beats at sram");
    timer_case(32'h0028_0000, 32'h0, 4'b1101);
    targets[1].b_dead = 1;
    held = write_burst(0, 8'h21, SRAM_BASE + 40'h71_0000, 1);
    wait_until_sent(held, 1, 100);
    pace_sram_w();
    long_write = write_burst(2, 8'h22, SRAM_BASE + 40'h71_1000, 64, 3, BURST_INCR, 0, 1);
    wait_until_presented(long_write, 100);

    // Both bridge beats are taken while no sram credit is free
    to_sram = write_burst(3, 8'h23, SRAM_BASE + 40'h71_2000, 1, 3, BURST_INCR, 0, 1);
    to_ddr = write_burst(3, 8'h24, DDR_BASE + 40'h71_0000, 1, 3, BURST_INCR, 0, 1);
    mark = 0;
    while ((to_sram.given == 0 || to_ddr.given == 0) && mark < 100) begin
      cycles(1);
      mark++;
    end
    cycles(4);
    if (to_sram.given == 0 || to_ddr.given == 0 || to_sram.present_edge != 0 || to_ddr.present_edge != 0)
      fail($sformatf("wtimer_busy: bridge beats taken %0d and %0d with addresses at the targets %0d and %0d",
                     to_sram.given, to_ddr.given, to_sram.present_edge != 0, to_ddr.present_edge != 0));
    targets[1].b_dead = 0;
    wait_until_presented(to_ddr, 100);
    mark = edge_count;
    wait_until_sent(to_ddr, 1, 1000);
    $display("tb: ddr W output waited %0d cycles for the beat of bridge that the block held", edge_count - mark);
    if (edge_count - mark <= 40)
      fail($sformatf("wtimer_busy: the ddr W output waited only %0d cycles", edge_count - mark));
    wait_drained("wtimer_busy: held beats", 2000);
    sram_w_paced = 0;
    check_target_answered("wtimer_busy: held beats", to_sram);
    check_target_answered("wtimer_busy: held beats", to_ddr);
    cycles(2);

    // ddr stalls W and is isolated, and the sram write still carries its data
    for (int variant = 0; variant < 2; variant++) begin
      set_phase($sformatf("wtimer_busy: sram write behind a ddr W stall that isolates ddr, sram response limit %0d",
                          (variant == 0) ? 80 : 60));
      timer_case({16'd80, 16'd0}, {16'((variant == 0) ? 80 : 60), 16'd0}, 4'b0001);
      targets[0].w_stall = 1;
      stalled[0] = write_burst(0, 8'h31, DDR_BASE + 40'h72_0000, 256);
      stalled[1] = write_burst(0, 8'h32, DDR_BASE + 40'h72_1000, 256);
      short_write = write_burst(0, 8'h33, SRAM_BASE + 40'h72_0000, 4, 3, BURST_INCR, 0, 1);
      wait_isolated(0, 1000);
      wait_drained("wtimer_busy: ddr W stall", 3000, 0);
      check_target_answered("wtimer_busy: ddr W stall", short_write);
      if (!stalled[0].slverr_early || !stalled[1].slverr_early)
        fail("wtimer_busy: the ddr writes were not ended by the isolation");
    end
    timer_case(32'h0, 32'h0, 4'b0000);
  endtask

  // W timer of a write whose initiator's only beat in the block waits at the other target's W output
  task automatic phase_wtimer_presented();
    write_txn to_sram;
    write_txn to_ddr;
    read_txn  check [2];
    longint   mark;
    int       waited;

    for (int variant = 0; variant < 2; variant++) begin
      set_phase($sformatf("wtimer_presented: the last beat of a %0d-beat cluster0 write waits at sram's W output, ddr response limit 30, sram 200",
                          (variant == 0) ? 1 : 4));
      timer_case({16'd30, 16'd0}, {16'd200, 16'd0});

      // Stall sram on the last beat of cluster0's burst
      to_sram = write_burst(0, 8'h81, SRAM_BASE + 40'h79_0000 + 40'(variant * 'h100), (variant == 0) ? 1 : 4);
      to_ddr = write_burst(0, 8'h82, DDR_BASE + 40'h79_0000 + 40'(variant * 'h100), 4);
      to_ddr.hold_after = 0;
      waited = 0;
      while (to_sram.sent < to_sram.beats - 1 && waited < 100) begin
        cycles(1);
        waited++;
      end
      targets[1].w_stall = 1;

      // Wait for ddr to accept its address with that beat alone inside the block
      waited = 0;
      while (!(to_ddr.address_accepted && to_sram.given == to_sram.beats && t_wvalid[1] === 1'b1) && waited < 100) begin
        cycles(1);
        waited++;
      end

      // Read the W output at the falling edge, once the design's registers have moved
      @(negedge axi_clk);
      mark = edge_count;
      if (!to_ddr.address_accepted || to_sram.given != to_sram.beats || to_sram.sent != to_sram.beats - 1
          || t_wvalid[1] !== 1'b1 || t_wlast[1] !== 1'b1 || to_ddr.given != 0 || model.held_beats(0) != 1)
        fail($sformatf("wtimer_presented: no single held beat (ddr address accepted %0d, sram beats %0d given %0d sent, sram wvalid %0d wlast %0d, ddr beats given %0d, beats held %0d)",
                       to_ddr.address_accepted, to_sram.given, to_sram.sent, t_wvalid[1], t_wlast[1], to_ddr.given,
                       model.held_beats(0)));

      // Hold the beat three times ddr's limit, then let cluster0 send its ddr beats
      cycles(90);
      $display("tb: sram W output held cluster0's last beat %0d cycles with ddr's address accepted, %0d ddr beats sent",
               edge_count - mark, to_ddr.sent);
      if (to_ddr.sent != 0 || to_ddr.w_timed_out || to_sram.sent != to_sram.beats - 1 || model.isolated[1])
        fail($sformatf("wtimer_presented: while sram held the beat, %0d ddr beats sent, ddr W timeout %0d, sram beats sent %0d, sram isolated %0d",
                       to_ddr.sent, to_ddr.w_timed_out, to_sram.sent, model.isolated[1]));
      targets[1].w_stall = 0;
      waited = 0;
      while (to_sram.sent < to_sram.beats && waited < 20) begin
        cycles(1);
        waited++;
      end
      to_ddr.hold_after = -1;
      wait_drained("wtimer_presented", 500);
      check_target_answered("wtimer_presented: held at sram", to_sram);
      check_target_answered("wtimer_presented: behind the held beat", to_ddr);

      // Read both bursts back
      check[0] = read_back(to_sram, 0);
      check[1] = read_back(to_ddr, 0);
      wait_read(check[0], 300);
      wait_read(check[1], 300);
      wait_drained("wtimer_presented: read back", 500);
    end
    timer_case(32'h0, 32'h0, 4'b0000);
  endtask

  // W timers of two targets that expire for one initiator in the same cycle
  task automatic phase_wtimer_pair();
    write_txn x [3];
    int       pulses;
    int       waited;
    int       single;
    int       base;

    base = 0;
    for (int shape = 0; shape < 2; shape++) begin
      single = 0;
      for (int sram_limit = 37; sram_limit <= 39; sram_limit++) begin
        set_phase($sformatf("wtimer_pair: third write of %s, ddr response limit 40, sram %0d",
                            (shape == 0) ? "1 beat to sram" : "4 beats to ddr", sram_limit));
        timer_case({16'd40, 16'd0}, {16'(sram_limit), 16'd0}, 4'b0010);
        x[0] = write_burst(1, 8'h41, DDR_BASE + 40'h73_0000 + 40'(base), 2, 3, BURST_INCR, 0, 1);
        x[1] = write_burst(1, 8'h42, SRAM_BASE + 40'h73_0000 + 40'(base), (shape == 0) ? 9 : 2, 3, BURST_INCR, 0, 1);
        if (shape == 0)
          x[2] = write_burst(1, 8'h43, SRAM_BASE + 40'h74_0000 + 40'(base), 1, 3, BURST_INCR, 0, 1);
        else
          x[2] = write_burst(1, 8'h43, DDR_BASE + 40'h74_0000 + 40'(base), 4, 3, BURST_INCR, 0, 1);
        base += 'h100;
        foreach (x[n])
          x[n].hold_after = 0;

        // Count the pulses until ten cycles after both bursts were completed
        pulses = 0;
        waited = 0;
        while (!(x[0].w_timed_out && x[1].w_timed_out) && waited < 200) begin
          @(negedge axi_clk);
          if (fault_timeout === 1'b1)
            pulses++;
          waited++;
        end
        repeat (10) begin
          @(negedge axi_clk);
          if (fault_timeout === 1'b1)
            pulses++;
        end
        $display("tb: W addresses at ddr edge %0d and sram edge %0d, %0d fault_timeout pulses", x[0].present_edge,
                 x[1].present_edge, pulses);
        if (!x[0].w_timed_out || !x[1].w_timed_out)
          fail($sformatf("wtimer_pair: W timeouts seen at ddr %0d and sram %0d", x[0].w_timed_out, x[1].w_timed_out));
        else if (pulses == 1)
          single++;
        foreach (x[n])
          x[n].hold_after = -1;
        wait_drained("wtimer_pair", 1000);
        check_target_answered("wtimer_pair: third write", x[2]);
      end
      if (single == 0)
        fail("wtimer_pair: the two W timers never expired in the same cycle");
    end
    timer_case(32'h0, 32'h0, 4'b0000);
  endtask

  // W timeout of a write whose address the target has not accepted
  task automatic phase_wtimer_address();
    write_txn x;
    read_txn  r;

    for (int variant = 0; variant < 2; variant++) begin
      set_phase($sformatf("wtimer_address: sram holds awready low, acceptance limit %0d, response limit 50",
                          (variant == 0) ? 0 : 30));
      timer_case(32'h0, {16'd50, 16'((variant == 0) ? 0 : 30)}, 4'b0101);
      targets[1].aw_stall = 1;
      targets[1].wready_needs_address = 1;
      x = write_burst(0, 8'h51, SRAM_BASE + 40'h75_0000 + 40'(variant * 'h100), 4);
      x.hold_after = 0;
      wait_until_presented(x, 100);
      cycles(200);
      if (variant == 1 && !x.timed_out)
        fail("wtimer_address: the bench never saw the acceptance limit reached");
      if (model.isolated[1])
        fail("wtimer_address: sram isolated while it held an address that it had not accepted");

      // Accept the address and let cluster0 send its beats
      targets[1].aw_stall = 0;
      wait_until_sent(x, 4, 200);
      if (!x.w_timed_out && !x.zero_strobes)
        fail("wtimer_address: sram took the burst without a W or acceptance timeout");
      x.hold_after = -1;
      r = read_burst(2, 8'h52, SRAM_BASE + 40'h75_1000, 4);
      wait_drained("wtimer_address", 1000);
      targets[1].wready_needs_address = 0;
    end
    timer_case(32'h0, 32'h0, 4'b0000);
  endtask

  // W timeout of a write whose initiator's other beats wait behind a dead address
  task automatic phase_wtimer_dead_address();
    write_txn to_ddr;
    write_txn to_sram;
    write_txn from_dma;
    read_txn  check;
    longint   pulse_edge;
    longint   ended_edge;
    longint   mark_edge;
    int       waited;

    set_phase("wtimer_dead_address: ddr never accepts, cluster0 withholds its sram beats, dma writes sram behind it");
    timer_case(32'h0000_0014, 32'h0028_0000, 4'b0101);
    targets[0].aw_stall = 1;

    // Time out the ddr address with its four beats inside the block
    to_ddr = write_burst(0, 8'h71, DDR_BASE + 40'h77_0000, 4);
    wait_until_presented(to_ddr, 100);
    waited = 0;
    while (!(to_ddr.timed_out && write_answered(to_ddr)) && waited < 60) begin
      cycles(1);
      waited++;
    end
    pulse_edge = 0;
    foreach (model.timeout_pulse_edges[n])
      if (model.timeout_pulse_edges[n] > to_ddr.present_edge)
        pulse_edge = model.timeout_pulse_edges[n];
    $display("tb: ddr address at edge %0d, %0d beats taken, fault_timeout at edge %0d", to_ddr.present_edge,
             to_ddr.given, pulse_edge);
    if (to_ddr.given != 4 || !to_ddr.timed_out || !write_answered(to_ddr) || pulse_edge == 0)
      fail($sformatf("wtimer_dead_address: ddr write not ended by its acceptance timeout (%0d beats taken, timeout %0d, answered %0d, pulse %0d)",
                     to_ddr.given, to_ddr.timed_out, write_answered(to_ddr), pulse_edge != 0));

    // Withhold every sram beat of cluster0, then let dma write behind it
    to_sram = write_burst(0, 8'h72, SRAM_BASE + 40'h77_0000, 4, 3, BURST_INCR, 0, 1);
    to_sram.hold_after = 0;
    wait_until_presented(to_sram, 100);
    cycles(10);
    from_dma = write_burst(2, 8'h73, SRAM_BASE + 40'h77_1000, 4);
    wait_until_presented(from_dma, 100);

    // Wait for sram's W timeout and dma's B
    ended_edge = 0;
    waited = 0;
    while (!write_answered(from_dma) && waited < 200) begin
      cycles(1);
      waited++;
      if (to_sram.w_timed_out && ended_edge == 0) begin
        ended_edge = edge_count;
        to_sram.hold_after = -1;
      end
    end
    if (ended_edge == 0)
      fail($sformatf("wtimer_dead_address: no W timeout at sram within %0d cycles of cluster0's address", edge_count - to_sram.present_edge));
    else
      $display("tb: sram W timeout ended cluster0's burst %0d cycles after its address", ended_edge - to_sram.present_edge);
    if (!write_answered(from_dma)) begin
      fail("wtimer_dead_address: dma's sram write not answered within 200 cycles of its address");
    end else begin
      $display("tb: dma's sram write answered %0d cycles after its address", edge_count - from_dma.present_edge);
      check_target_answered("wtimer_dead_address: dma behind cluster0", from_dma);
    end

    // Read back dma's data, then clear the dead address
    to_sram.hold_after = -1;
    wait_write(to_sram, 200);
    check = read_back(from_dma, 2);
    wait_read(check, 200);
    fclk_reset();
    cycles(10);

    // Keep cluster0's ddr beats in its port behind a dma burst that dma withholds
    set_phase("wtimer_dead_address: cluster0's ddr beats wait in its port behind dma, then behind an address ddr holds");
    timer_case(32'h0, 32'h0028_0000, 4'b0101);
    from_dma = write_burst(2, 8'h74, DDR_BASE + 40'h78_0000, 4);
    from_dma.hold_after = 0;
    wait_until_presented(from_dma, 100);
    cycles(2);
    targets[0].aw_stall = 1;
    to_ddr = write_burst(0, 8'h75, DDR_BASE + 40'h78_1000, 2);
    to_sram = write_burst(0, 8'h76, SRAM_BASE + 40'h78_0000, 4, 3, BURST_INCR, 0, 1);
    to_sram.hold_after = 0;
    wait_until_presented(to_ddr, 100);
    wait_until_presented(to_sram, 100);
    cycles(100);
    if (to_ddr.given != 2 || to_ddr.sent != 0 || to_sram.w_timed_out)
      fail($sformatf("wtimer_dead_address: with cluster0's beats in its port, %0d ddr beats taken, %0d sent, sram W timeout %0d",
                     to_ddr.given, to_ddr.sent, to_sram.w_timed_out));

    // Release dma, so that cluster0's beats move behind the held ddr address
    from_dma.hold_after = -1;
    mark_edge = edge_count;
    waited = 0;
    while (!to_sram.w_timed_out && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (!to_sram.w_timed_out)
      fail("wtimer_dead_address: no W timeout at sram within 200 cycles of dma's release");
    else
      $display("tb: sram W timeout ended cluster0's burst %0d cycles after dma's release", edge_count - mark_edge);
    to_sram.hold_after = -1;
    targets[0].aw_stall = 0;
    wait_drained("wtimer_dead_address: beats in the port", 1000);
    check_target_answered("wtimer_dead_address: dma ahead of cluster0", from_dma);
    check_target_answered("wtimer_dead_address: cluster0's ddr write", to_ddr);
    timer_case(32'h0, 32'h0, 4'b0000);
  endtask

  // Response timer limits of 1 to 3 with a target that answers in every cycle
  task automatic phase_resp_timer();
    read_txn  r [2];
    write_txn w;

    set_phase("resp_timer: limit 1, sram returns 4 read beats in the next four cycles");
    timer_case(32'h0, 32'h0001_0000, 4'b0001);
    set_target_timing(1, 1, 1);
    r[0] = read_burst(0, 8'h61, SRAM_BASE + 40'h76_0000, 4);
    wait_drained("resp_timer: read, limit 1", 500);

    set_phase("resp_timer: limit 1, sram B in the cycle after wlast");
    timer_case(32'h0, 32'h0001_0000, 4'b0001);
    set_target_timing(1, 1, 1);
    w = write_burst(0, 8'h62, SRAM_BASE + 40'h76_1000, 4);
    wait_drained("resp_timer: write, limit 1", 500);

    for (int limit = 3; limit >= 2; limit--) begin
      set_phase($sformatf("resp_timer: limit %0d, sram read behind a 64-beat ddr read of cluster0", limit));
      timer_case(32'h0, {16'(limit), 16'd0}, 4'b0001);
      set_target_timing(1, 1, 1);
      r[0] = read_burst(0, 8'h63, DDR_BASE + 40'h76_0000, 64);
      cycles(6);
      r[1] = read_burst(0, 8'h64, SRAM_BASE + 40'h76_2000, 4);
      wait_drained("resp_timer: behind a ddr read", 1000);
    end
    timer_case(32'h0, 32'h0, 4'b0000);
  endtask

  // Every timer phase in turn
  task automatic run_timer_phases();
    phase_wtimer_busy();
    phase_wtimer_presented();
    phase_wtimer_pair();
    phase_wtimer_address();
    phase_wtimer_dead_address();
    phase_resp_timer();
  endtask
