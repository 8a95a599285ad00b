F17 and R6: make signoff from a clean checkout
==============================================

The requirements sign a design off on ``make signoff`` from a clean checkout.
R6 is that command, ``make signoff THREADS=10``, run in a fresh clone of
commit c77618d on a new machine, with an empty build folder. It builds the
layout (F17), runs the whole sign-off (``signoff run
signoff/teslin_xbar.toml -j 12``, without ``--record``) and then the own
checks (``make signoff-checks``). The clock tree, routing and ECO stages are
those of F16 (commit 0816932). The commits that follow 0816932 change the
testbench, the documents, the run records and the own checks, but no stage
of the flow.

Layout F17
----------

``make final`` took 31 minutes from an empty build folder: 08:04 to 08:35
UTC, 1,245 s of it in the port hold stage. F17 has the same figures as F16:
124,656 standard cells after the port hold stage, which again padded six
input port paths. Every own check reads the same figure as on F16:

.. code-block:: text

   PASS: signoff/teslin_xbar.offsets.toml lists the final netlist's shift port registers
   pass: utilization: 53.47% as placement starts, 55.90% placed
   fclk skew at the slow corner: 60.5 ps, limit 80.0 ps
   fclk skew at the fast corner: 21.9 ps, limit 80.0 ps
   port_skew func slow fclk: 5685 registers, mean 405.1 ps, worst 11.5 ps ..., limit 50.0 ps
   port_skew func fast fclk: 5685 registers, mean 228.9 ps, worst 7.0 ps ..., limit 50.0 ps
   port_skew capture slow sclk: 5803 registers, mean 380.7 ps, worst 16.3 ps ..., limit 500.0 ps
   port_skew capture fast sclk: 5803 registers, mean 215.0 ps, worst 7.0 ps ..., limit 500.0 ps
   Offset group 0 to 1 at the slow corner: 795.8 to 999.3 ps, step 899.6 ps, ok
   Offset group 0 to 1 at the fast corner: 470.1 to 576.4 ps, step 523.7 ps, ok
   SCAN SHIFT PASS: 16 chains, 25561 registers
   SCAN MODE SWITCH PASS: 6 roots, 16 chains, 1662 cycles a shift
   reset unknowns check: no control output unknown in 400 cycles after reset
   slvt_share_pct 9.09 (11335 of 124656 standard cells), limit 28%
   hold_area_pct 2.59 (5933 hold buffers, 497.21 of 19216.08 um2 in 124656 standard cells), limit under 8%
   ir_shift_VDD: ... at 1.25 times the power 3.18 mV, 0.45%, limit 3.0%
   ir_shift_VSS: ... at 1.25 times the power 2.52 mV, 0.36%, limit 3.0%

The own checks ran by hand (``make signoff-checks THREADS=10`` in the same
clone) while R6's constraint audits were still going. They ended with exit 0
at 12:04 UTC.

Sign-off
--------

R6 started at 08:35 UTC. Its checks:

.. code-block:: text

   PASS  design (14 of 14), size, placement, structure, grid, bench (17 of 17), coverage, crossings (11 of 11), equiv, lvs
   PASS  electrical (19 of 19), parasitics, slack (66 of 66), corners (14 of 14), macros, gatesim (24 of 24), power, drc
   PASS  mutants (survivors 22 and 97), ir, rtl, routing
           note: not a full proof: 2327 of 78942 compare points rest on 20000 random cycles
   N/A   lock (the clone has no locked limits beside it), rebuilt, frozen, antenna
   PASS  exceptions (3 of 3), clocks (6 of 6), constrained (26 of 26), sdc (31 of 31), goals (6 of 6), record (22 of 22)
           note: 25565 listed registers are not held to the mean arrival
   N/A   levels, faults (planted only at a release)
   SIGNOFF PASS teslin_xbar: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The constraint audits started at 09:17 UTC and passed at 13:43 UTC, after
18,475 s in all (5 h 8 min). R5's took 110 minutes and R4's 3 h 32 min; the
cause of the longer run is not known. ``clocks`` again judged no port skew
item, so the `tool:` row stays, and ``make port-skew`` stands in.

The locked limits were compared by ``signoff lock`` in the project's working
checkout, at the same commit: LOCK PASS.

Every worst slack in R6's timing reports equals R5's to 0.1 ps. In ps:

- func setup: +24.8 at SS, +142.8 at TT, +195.9 at FF.
- func hold: +15.5 at SS, +17.6 at TT, +12.7 at FF.
- shift setup: +40.3 at SS. Shift hold: +37.1 at SS and +13.0 at FF.
- capture setup: +134.9 at SS. Capture hold: +13.7 at SS and +9.2 at FF.

Power is 87.4 mW. The static drop is 2.25% on VDD and 2.18% on VSS.

``rtl`` leaves 2,327 compare points to random simulation. In R5 it was 558,
on the same netlist. The count may follow the proof's time budget, which R6
shared with the other checks. No run has separated the two.
