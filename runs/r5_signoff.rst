F14 to F16 and R5: the W timer mend, shift ports at the pin edge, and a whole sign-off
=====================================================================================

R4 failed ``clocks`` on the ``sclk`` port skew in shift, and ``sdc`` stood open
on the pending shift port windows, which the locked limits read against the
``sclk`` edge at the block's pin while the shift constraints timed each port
against its own register's clock pin. Commit 7670dc0 mends the W timer (beats
behind an address that the target has not accepted no longer count as held),
and the locked limits give ``scan_en`` its own window. The layouts below were
built with ``make final`` at 10 threads on a new machine, from an empty build
folder.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Outcome
   * - F14
     - 9d65c2b
     - The W timer mend, the die two sites wider (263.088 um) and the pin order
       for it
     - Routed to GDS, not signed off. Kept as the fall-back while F15 ran
   * - F15
     - a6c3d06
     - Shift ports against ``-clock sclk`` alone; 16 delay cells of the sclk
       line ahead of each chain's first ``SI`` for each tap step of its group;
       the reset synchronizers' first two stages on group 0
     - Sign-off's netlist reader refused the routed netlist, where each delay
       cell and its output net shared a name; with the nets renamed
       (9f0b578) the repair still reported slew and capacitance missed at
       9 and 7 delay cells that it may not touch, which stood at the port
       buffer and drove the long wire to the chain
   * - F16
     - 0816932
     - The delay cells at the chain's first register, so that the port buffer
       drives the long wire
     - No slew or capacitance warning; R5 ran on it

The scan input delays take the shift hold stage's misses from T2's -1,643 ps
at FF and -2,782 ps at SS, where the generic repair padded every scan input,
to -355 and -649 ps, which the stage pads with 644 buffers:

.. code-block:: text

   Shift before: hold WNS -355.2 ps, TNS -5376.8 ps at FF, hold WNS -649.1 ps at SS, setup WNS 267.4 ps at SS
   Shift after: hold WNS 104.1 ps, TNS 0.0 ps at FF, hold WNS 119.3 ps at SS, setup WNS 12.5 ps at SS

The shift setup at SS is the ``scan_en`` tree into ``SE`` pins of group 0,
which the stage reads 12.5 ps short of its slack before repair; sign-off reads
it at +40.3 ps. The port hold stage padded six input port paths, one
``BUFx2`` each. F16 has 124,656 standard cells.

Sign-off
--------

R5 is ``signoff run signoff/teslin_xbar.toml -j 12 --record`` on F16's layout
(commit 0816932), beside the own checks for its first half hour. It took 109
minutes, 6,570 s of it in the constraint audits, which took 12,700 s in R4:
the shift constraints no longer look up each port's register. Its first
attempt, on the first F15, stopped when sign-off's netlist reader refused that
netlist.

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, bench (17 of 17), coverage, crossings, equiv, lvs
   PASS  parasitics, electrical (19 of 19), slack (66 of 66), corners, macros, power, gatesim (24 of 24), drc
   PASS  ir, routing, mutants, rtl, exceptions, clocks (6 of 6), constrained (26 of 26), sdc (31 of 31), goals (6 of 6)
           note: 25565 listed registers are not held to the mean arrival
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false
                 paths inside one clock, at flow/sdc/teslin_xbar_scan_enable.sdc:28, :29, flow/sdc/teslin_xbar_shift.sdc:56
   N/A   frozen, antenna, rebuilt, levels, faults (planted only at a release), record (20 figures written)
   figures: ... die_area_um2=43260 core_area_um2=41016 cell_area_um2=19216 wire_length_um=1.1952e+06 power_mw=87.4
   SIGNOFF PASS teslin_xbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner, ps (R5's path reports)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +24.8
     - +142.8
     - +195.9
     - +15.5
     - +17.6
     - +12.7
   * - shift
     - +40.3
     - +348.7
     - +517.8
     - +37.1
     - +23.0
     - +13.0
   * - capture
     - +134.9
     - +416.4
     - +570.3
     - +13.7
     - +16.2
     - +9.2

The worst func setup path is ``bridge_arvalid`` into the bridge AR skid
buffer's output register. The shift ports' worst hold ends are the reset
inputs into their synchronizers' first stages, +170 ps at FF, and the
``fclk_rst_n`` func bound into its synchronizer keeps +193.7 ps at SS.

Own checks
----------

``make signoff-checks`` on F16, beside R5, passed all twelve, the hand-off
views among them (every figure within 1.25 ps of flat timing):

.. code-block:: text

   pass: utilization: 53.47% as placement starts, 55.90% placed
   fclk skew at the slow corner: 60.5 ps, limit 80.0 ps
   fclk skew at the fast corner: 21.9 ps, limit 80.0 ps
   Offset group 0 to 1 at the slow corner: 795.8 to 999.3 ps, step 899.6 ps, ok
   SCAN SHIFT PASS: 16 chains, 25561 registers
   SCAN MODE SWITCH PASS: 6 roots, 16 chains, 1662 cycles a shift
   slvt_share_pct 9.09 (11335 of 124656 standard cells), limit 28%
   hold_area_pct 2.59 (5933 hold buffers, 497.21 of 19216.08 um2 in 124656 standard cells), limit under 8%
   ir_shift_VDD: ... at 1.25 times the power 3.18 mV, 0.45%, limit 3.0%
   check-views: PASS, the LEF, Liberty and netlist views agree with the layout

Group 0's upper offset to group 1 at SS, 999.3 ps, lies 0.7 ps inside the
window of 400 ps to 1 ns: group 0 now holds the reset synchronizers, whose
clock arrives up to 57 ps after the group's earliest register.

E2: peak shift current
----------------------

``make shift-current`` stopped at its own check on F16: 1,456 outputs had an
arrival with every group root held low, the ``scan_en`` buffer tree, which
carries an input delay since 656b429. Commit cd81c97 cuts ``scan_en``'s arcs
with the other tester inputs, and the estimate then gives 53.4 mA staggered
against 180.4 mA aligned on ``VDD`` at SS and 140.5 against 477.0 mA at FF;
``make shift-current-case`` still fails as it should.

What the verdict leaves out
---------------------------

``clocks`` passed 6 of 6 items where R4 had 18: the offsets list names all
25,565 registers, since ``scan_en`` reaches every scan flip-flop's ``SE`` pin,
and ``[[timing.offset]]`` holds no mode, so no register is left for the port
skew items in any mode. ``make port-skew`` (commit 6b67a82) stands in for
``func`` and ``capture`` with the same bar of 5% of the period or 30 ps about
the mean:

.. code-block:: text

   port_skew func slow fclk: 5685 registers, mean 405.1 ps, worst 11.5 ps at u_main.g_initiator[3].u_ar_skid.out_data[47]$_SDFFE_PP0P_, limit 50.0 ps
   port_skew func fast fclk: 5685 registers, mean 228.9 ps, worst 7.0 ps at u_main.g_initiator[2].u_ar_skid.skid_data[6]$_SDFFE_PP0P_, limit 50.0 ps
   port_skew capture slow sclk: 5803 registers, mean 380.7 ps, worst 16.3 ps at u_shadow.g_initiator[3].u_read_tracker.q_beat[179]$_SDFFE_PP0P_, limit 500.0 ps
   port_skew capture fast sclk: 5803 registers, mean 215.0 ps, worst 7.0 ps at u_main.g_initiator[2].u_ar_skid.skid_data[6]$_SDFFE_PP0P_, limit 500.0 ps

``make port-skew-case`` fails with one port register's clock behind eight
buffers (194.1 ps from the mean at SS).

The testbench file ``tb/teslin_xbar_tb.sv`` changed in the work tree at about
05:50, while R5's constraint audits ran and after its bench (05:16), coverage,
gatesim and mutant checks (05:41) had used the testbench of 0816932. The
report records the inputs of commit 5a46957, which differs from 0816932 in the
testbench and the documents only, so the results tables name 5a46957. B2 is
``signoff run signoff/teslin_xbar.toml --only bench,mutants -j 4`` on 5a46957
(named M1 in that commit's message, a name that the protocol models' run
already holds): the bench passes 17 of 17, and the mutant check passes with
two survivors, 22 (the macro clock gate's enable) and 97 (the long-read test);
mutant 8 is killed by the ``wtimer_presented`` phases.
