F13 and R4: the port hold ECO stage, and a whole sign-off of its layout
=======================================================================

R3 failed ``slack`` on one capture hold path at SS, ``cluster1_awvalid`` into
``shadow_inputs[1260]$_DFF_P_/D``, short by 0.066 ps, and the session's stop
ended it before its constraint audits, goals, faults and record gave a verdict.
Commit 8baae30 adds the third ECO stage, ``port_hold``, on the routed database
of ``capture_hold``. F13 is ``make final`` at 10 threads on commit 510dec3, which
rebuilt only that stage and the GDS from F12's build. R4 is ``signoff run
signoff/teslin_xbar.toml -j 12 --record`` on F13's layout. The own checks ran
with ``make signoff-checks`` beside R4's first half hour, and D2 ran the drc
check with other seeds (record D2) beside R4's constraint audits.

Why a stage of its own
----------------------

``capture_hold`` leaves the input ports' paths alone: its session, with both
corners loaded, reads them tens of picoseconds short, and a buffer at a port's
driver delays every load of the port in func too. The failing path is one load
of ``cluster1_awvalid``'s input buffer, a register of the shadow copy's lag
stage. Timed alone at SS in capture on F12's netlist and the flow's parasitics,
the router's timer read it at -16.24 ps, with the launch and capture clock
latencies at 342.6 and 447.7 ps, where sign-off read 349.8 and 438.2 ps and
-0.066 ps. OpenROAD's timer read it at -0.066 ps on sign-off's parasitics and
at +2.89 ps on the flow's, so the stage times the port paths in OpenROAD, one
mode and one corner a session (``flow/scripts/port_hold_timing.tcl``), and
aims at 10 ps of hold to cover the 3 ps by which the flow's extraction reads
better than sign-off's.

The stage times func and capture at SS and FF, takes every register pin that
an input port reaches with under 10 ps of hold, reads each one's func setup
slack at SS, and puts as many ``BUFx2_ASAP7_75t_R`` cells on that pin's own
branch (``insert_buffer -load_pins``) as its worst deficit needs at 20 ps a
cell at SS and 8 ps at FF, within its setup slack at 25 ps a cell. The router
places and routes the change incrementally (``follow_edits -detailed``), and
the same four sessions time the result; the stage fails if a port hold end or
a padded pin's func setup at SS is under 0.

.. list-table:: The padded pins (F13, ``build/port_hold/reports/plan.tsv``)
   :header-rows: 1

   * - Pin
     - Port
     - Worst hold before, ps
     - Func setup at SS, ps
   * - ``shadow_inputs[1260]$_DFF_P_/D``
     - ``cluster1_awvalid``
     - +5.83 (func, SS); +2.89 in capture at SS
     - 315.72
   * - ``shadow_inputs[964]$_DFF_P_/D``
     - ``cluster1_wvalid``
     - +8.77 (func, FF)
     - 297.74
   * - ``u_main.g_initiator[3].u_write_tracker.i_bvalid$_SDFFE_PP0P_/D``
     - ``bridge_bready``
     - +8.68 (func, FF)
     - 228.01
   * - ``u_main.g_target[1].u_r_skid.skid_data[13]$_SDFFE_PP0P_/D``
     - ``sram_rdata[3]``
     - +8.65 (capture, FF)
     - 105.61

One cell each. In the stage's own timing the worst port hold went from 5.83,
8.68, 2.89 and 6.51 ps to 22.90, 13.74, 19.94 and 11.48 ps (func SS, func FF,
capture SS, capture FF), func setup at SS stayed at 7.31 ps (OpenROAD's
reading), the padded pins keep at least 79.2 ps of func setup at SS, and the
router left no marker. The stage took 942 s, most of it in the three rounds of
four timing sessions. F13 has 123,914 standard cells, four more than F12.

Sign-off
--------

R4 took 212 minutes, most of it in the constraint audits (the sdc, clocks,
constrained and exceptions checks ended 12,700 s into the run).

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, bench (17 of 17), coverage, equiv, crossings, lvs
   PASS  macros, electrical (19 of 19), parasitics, slack (66 of 66), corners, power, gatesim (24 of 24), drc
   PASS  routing, mutants, ir, rtl, exceptions, constrained (26 of 26), goals (6 of 6)
   FAIL  clocks       15 of 18 items passed, 12708 s
           fail port_skew/shift/SS/sclk: 1.3038 ns (at most 0.5), main_delayed[41]$_DFF_P_/CLK at 0.2775, mean 1.581;
                11992 of 23874 port registers over
           fail port_skew/shift/TT/sclk: 0.95644 ns (at most 0.5) ...
           fail port_skew/shift/FF/sclk: 0.77067 ns (at most 0.5) ...
           note: 1691 listed registers are not held to the mean arrival
   OPEN  sdc          28 of 31 items passed: input_delay/shift, output_delay/shift, input_delay/capture (pending rows)
   N/A   levels, faults (planted only at a release), record (20 figures written to runs/signoff.csv)
   SIGNOFF FAIL teslin_xbar (not signed off): 26 passed; failed: clocks; open: sdc

The capture hold miss of R3 is gone: every mode and corner meets setup and
hold.

.. list-table:: Worst slack by mode and corner, ps (from R4's path reports)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +12.2
     - +151.8
     - +207.3
     - +17.6
     - +16.9
     - +13.2
   * - shift
     - +85.6
     - +412.9
     - +596.8
     - +35.5
     - +24.4
     - +13.2
   * - capture
     - +38.5
     - +352.0
     - +533.1
     - +15.3
     - +12.8
     - +11.7

The worst func setup path is ``dma_wvalid`` into
``u_main.g_initiator[2].u_w_skid.out_data[11]``; the worst holds are port paths
(``ddr_rvalid`` into the ddr R skid buffer in func at SS and capture at FF).
Power is 86.3 mW at full load with the macros at the specification's estimates,
and the static drop 2.19% on ``VDD`` and 2.36% on ``VSS`` (limit 2.4%), as in
R3.

The new failure is ``clocks``. In shift, sign-off counts 23,874 registers as
port registers of ``sclk``, against the 1,691 shift port registers that
``signoff/teslin_xbar.offsets.toml`` lists as offsets. Since commit 656b429
``scan_en`` carries an input delay in shift and capture, so every scan
flip-flop whose SE pin it reaches becomes a port register, and those of the
four staggered groups take ``sclk`` from 0.28 to 2.9 ns at SS. The skew
about the mean is then that of the stagger. R3 never reached this check (the
session's stop ended it), and probe T4 ran only power, ir, slack and
electrical, so R4 is the first run to show it. The next step is to list the
registers that ``scan_en`` reaches as offsets too (they keep their group's own
clock, as the scan inputs' registers do), by the generator that writes the
offsets list, and to run clocks again.

The one mutant survivor new since F9 (number 8, ``presented_from`` of the sram
write path) is listed in the testbench's known weaknesses.

Own checks
----------

``make signoff-checks`` on F13: the offsets list, pin order, floorplan, fclk
skew (62.4 ps at SS, 37.8 ps at FF), shift offsets (759 to 941 ps at SS, 450 to
554 ps at FF), scan shift (16 chains, 25,561 registers), scan mode switch (at
3.3 and 3.9 ns), reset unknowns, SLVT share (8.46%), hold buffers (2.72%) and
the shift drop (0.48% and 0.39% at 1.25 times) passed. check-views failed on the
same figure as on F12: ``ddr_arready`` setup at SS is -116.28 ps in the Liberty
model and -114.03 ps flat. Flat timing of the falling input
(``report_checks -fall_from``) ends worst at ``u_target_reads.outstanding[1]``
with a slack of 1,114.03 ps and next at ``u_target_reads.entry_discard[2]`` with
1,116.28 ps, the model's figure, so the router's model writer keeps for that arc
an endpoint that is not the worst at zero slew, and the model is 2.25 ps
optimistic there. A model written by OpenROAD's own ``write_timing_model`` from
the same DEF and SPEF was tried and read 29 to 35 ps off at the same ports
(-145.19 ps at ``ddr_arready``), so it was not taken.
