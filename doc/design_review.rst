Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults that they could show
with a failing case. A second reading of the plan added the cases R2-1 to R2-5,
the implementation added the cases marked IMP, and the protocol models found the
counterexamples MC-1 to MC-5. Each row gives the fix that
the plan or the interface took, and the test or run that covers it. Runs named
in the last column are runs of the testbench (Teslin-XBAR testbench, Runs) or
sign-off checks.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two initiators write one ID to both targets in crossed order. Each B
       waits for the other target's B, and with nowhere to hold a B both B
       channels block.
     - high
     - A write-response buffer of four entries per initiator, allocated at
       admission, so every B is taken from its target at once.
     - Protocol model (transactions); run ``ordering``.
   * - DR-2
     - Streaming writes with W sent beside AW store their first beats and then
       alternate between storing and replaying in the single-port macros, which
       halves the W rate.
     - high
     - An eight-beat flop FIFO ahead of each W output register. The macros take
       only the overflow and drain with priority.
     - Run ``workload`` (write_beats_per_cycle); run ``wstall``.
   * - DR-3
     - Region checks by start plus length fail WRAP and FIXED bursts at region
       edges.
     - high
     - Regions are whole 4 KB pages and the start page decides. A burst that
       crosses 4 KB is a miss.
     - Run ``firewall``.
   * - DR-4
     - A reset of fclk in mid-traffic leaves beats owed by the targets, which a
       new same-ID request would then take.
     - high
     - ``fclk_rst_n`` is the AXI reset of the whole fclk system. Isolation ends
       with it.
     - Run ``reset_fclk``.
   * - DR-5
     - In shift, functional paths between staggered groups need about 900 ps of
       hold delay at FF.
     - high
     - Macro clocks stop while ``scan_en`` is 1. The shift constraints cut the
       paths to functional D inputs and clock-gate enables, and a netlist check
       shows that they are held by ``scan_en``.
     - Shift-mode timing at SS and FF; the scan-enable netlist check.
   * - DR-6
     - Double errors in a stored write beat or a stored tag give a silent bad
       write or misplaced RLAST and WLAST.
     - high
     - Framing comes from beat counters. A replay double error sends the beat
       with WSTRB zero and makes the B response SLVERR.
     - Run ``ecc``.
   * - DR-7
     - Two synchronized ring acknowledges resolve a cycle apart and raise false
       faults, and one shared acknowledge hides a read-back fault.
     - high
     - One synchronizer ahead of the rclk split. The shadow's fclk ring outputs
       are compared in fclk. The ring node reports on ``fault_ring``.
     - Run ``lockstep`` (read-back injection, ring injection, no false faults).
   * - DR-8
     - Two write credits and four read credits cannot sustain one beat per
       cycle with short bursts and long latencies.
     - medium
     - Credits return when RLAST or B is registered. Throughput is measured
       with 16-beat bursts at the stated latencies.
     - Run ``workload``.
   * - DR-9
     - RVT delay cells spread too much between SS and FF for a 400 ps to 1 ns
       window.
     - medium
     - SLVT delay cells of about 500 ps at FF, and offsets measured across each
       group's spread.
     - ``make shift-offsets`` on the routed layout: 771 to 999 ps at SS and
       460 to 576 ps at FF, group spreads included (run F16).
   * - DR-10
     - The first band depths overfilled the port and shadow bands.
     - medium
     - Bands sized from their contents at 53%.
     - The floorplan check in CI and the placement's density map.
   * - DR-11
     - Clock pins add about 14 mW, and the macro band reaches 3.9 W/mm2.
     - medium
     - A power estimate of 65 mW, a bump row on the macro band and the densest
       straps there.
     - Sign-off's ``ir`` check and the shift-workload drop script (not yet
       built).
   * - R2-1
     - An initiator that stalls its W beats, or one dead target, gets a healthy
       target isolated by the completion timeout.
     - high
     - The response timer counts only handshakes that the target owes, up to
       the pin handshake of the last R beat or the B. A separate W-beat timeout
       completes the burst with WSTRB zero and answers SLVERR without
       isolation.
     - Protocol model; run ``timeout``, phases ``wtimer_busy`` (case C is this
       case) and ``resp_timer``.
   * - R2-2
     - A write that times out before acceptance is answered before WLAST and
       leaves its beats without an owner.
     - high
     - SLVERR only after WLAST. The beats go on towards the target and are sent
       with WSTRB zero if it accepts the address later.
     - Protocol model; run ``timeout``.
   * - R2-3
     - A change of ``scan_en`` while a delayed group clock is still low gives
       that group an extra edge.
     - medium
     - ``scan_en`` may change only while ``sclk`` has been low for 3 ns, longer
       than the longest delay line.
     - ``make check-scan-mode-switch`` on the routed netlist: shift, capture and
       shift with the delay cells at 50 ps each and every other cell at zero
       delay. Each root rises once for every ``sclk`` pulse with no pulse under
       1 ns, and ``scan_out`` matches a zero-delay copy. With ``scan_en``
       switched 1 ns after ``sclk`` falls, groups 2 and 3 get an extra edge and
       the check fails (``make check-scan-mode-switch-case``).
   * - R2-4
     - A waiting request combines an old region match with new permissions.
     - high
     - Match and permission of each region are registered together.
     - Run ``firewall`` (region changed during a regulator stall).
   * - R2-5
     - A stuck shadow reset masks both checkers and disables the comparison.
     - high
     - The reset state of each copy is compared in every cycle and never
       masked.
     - The project's lockstep reset check (``make check-lockstep-reset``),
       which holds the shadow's reset low and expects ``fault_lockstep``.
   * - IMP-1
     - Both targets return a read beat for one initiator in the same cycle, and
       its reorder buffer has one write port.
     - medium
     - One beat is held in the target's R skid buffer for a cycle.
     - Run ``ordering`` (random traffic).
   * - IMP-2
     - After an acceptance timeout, later requests to that target would wait
       behind the presented request and block the initiator's requests to the
       other target.
     - medium
     - While the timed-out request stays presented, later requests to that
       target are answered with SLVERR at once.
     - Run ``timeout``.
   * - MC-1
     - cluster0 writes to sram and then to ddr while sram holds ``awready``
       low. Without a place for ddr's B response, a healthy ddr owes a
       handshake that the block does not take, and is isolated.
     - high
     - The write-response buffer takes every B at once (as DR-1).
     - Protocol model (``no_*`` run of the buffer); run ``ordering``.
   * - MC-2
     - A W beat presented before its address is accepted counts as owed, so a
       target that accepts late is isolated by the response timer.
     - medium
     - A W beat is owed only once its address is accepted, and the W output
       presents no beat before that, zero-strobe beats of the W timer included.
     - Protocol model; run ``timeout`` (write acceptance timeout, phase
       ``wtimer_address``).
   * - MC-3
     - ddr stalls ``wready`` on a long cluster0 write, and the W timer gives a
       healthy sram write SLVERR and zero strobes.
     - medium
     - The W timer counts only while the initiator that owes the beats
       presents none at its port and the block holds none of its beats that
       can still be sent.
     - Protocol model; run ``timeout`` (stalled initiator, phases
       ``wtimer_busy``, ``wtimer_pair`` and ``wtimer_dead_address``).
   * - MC-4
     - New beats overtake beats stored in the replay buffer when ``wready``
       returns.
     - high
     - Beats leave in order: FIFO, then replay buffer, then new beats.
     - Protocol model; run ``wstall``.
   * - MC-5
     - A write's address times out, the target accepts it late, hangs and is
       isolated. The initiator's remaining beats of that write have no owner,
       and the initiator hangs.
     - high
     - Isolation drops the remaining beats of every open write to the target.
     - Protocol model; run ``timeout``.
