Runs
====

Every run that decided something is listed here, failed ones too, with the
commit it ran on. Figures from synthesis and placement are the tools' own
estimates at the slow corner (SS, 0.63 V, 100 C) with the constraints' 5%
derates and 30 ps setup uncertainty, before any clock tree.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - M1
     - 62fcf73
     - protocol models, 15 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Protocol models (doc)
   * - S1
     - 715846b
     - synthesis, ``FW_REGIONS`` 8
     - -59.7 before repair
     - -7,289
     - 
     - 
     - 
     - 112,507
     - :doc:`s1_first_synthesis`
   * - S2
     - a21c634
     - synthesis, ``FW_REGIONS`` 4
     - -64.9 before repair
     - -6,069
     - 
     - 
     - 
     - 101,403
     - :doc:`s1_first_synthesis`
   * - P1
     - 039ef86
     - placement, ``FW_REGIONS`` 8
     - +33.4
     - 0
     - +16.7 (ideal clocks)
     - not routed
     - 
     - 128,367
     - :doc:`p1_placement`
   * - P2
     - 423b3c7
     - placement, ``FW_REGIONS`` 4
     - +30.1
     - 0
     - 
     - not routed
     - 
     - 116,443
     - :doc:`p1_placement`
   * - B1
     - a21c634
     - sign-off bench, 11 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`b1_bench`
   * - B2
     - 715846b
     - testbench in the simulator, 10 of 11 pass
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`b1_bench`
   * - B3
     - 2f22433
     - testbench in the simulator, 11 of 11 pass
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`b1_bench`

   * - B4
     - 0d75bd9
     - sign-off bench and mutants, bench passes, mutants 25 of 30 and 14 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`b1_bench`

   * - C1
     - 59f2046
     - CI (.ci/run) from a clean clone, 7 passed, 0 failed, 35 minutes
     - +30.1
     - 0
     - 
     - not routed
     - 
     - 116,443
     - :doc:`b1_bench`
   * - B5
     - 6cea660
     - sign-off bench and mutants, mutants 28 of 30 and 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`b1_bench`

   * - G1
     - 30de814
     - global route on P2, no detailed route
     - +17.5
     - 0
     - +6.6 at FF
     - 341 tracks
     - 
     - 121,930
     - :doc:`g1_clock_tree`

   * - C2
     - b1c0524
     - CI from a clean clone, 7 passed, 0 failed, 27 minutes, mutants pass
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`b1_bench`

   * - G2 to G5
     - f6b939b, 8f8bdd1
     - shift stagger, routing channel, layer reserve, global route
     - +9.0 (G5)
     - 0
     - +6.9 at FF (G5)
     - 458 (G2) to 22 tracks (G5)
     - 
     - 121,960
     - :doc:`r1_first_route`

   * - R1
     - 8f8bdd1
     - detailed route, does not close
     - 
     - 
     - 
     - 
     - 975 router markers
     - 
     - :doc:`r1_first_route`

   * - R2
     - 918a7bf
     - detailed route, fill, extraction, GDS
     - +34.4
     - 0
     - +2.4 at FF
     - 44 tracks
     - 4 router markers (M9)
     - 121,361
     - :doc:`r1_first_route`

   * - F1
     - 73adde0
     - whole sign-off, stopped after 9 checks; shift hold ECO stage
     - 
     - 
     - shift: -52 ps at SS
     - 
     - 4 router markers (M9)
     - 121,713
     - :doc:`f1_first_signoff`

   * - V1
     - 5ab1607
     - coverage and mutants on the new testbench phases
     - 
     - 
     - 
     - 
     - 
     - 
     - Teslin-XBAR testbench (tb)

   * - C4
     - 718bf1e
     - CI from a clean clone, 11 passed, 0 failed, about 40 minutes beside sign-off run F2
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - F2
     - 5ab1607
     - whole sign-off on the routed, scanned layout
     - see record
     - 
     - 
     - 44 tracks
     - 0 router markers
     - 121,829
     - :doc:`f1_first_signoff`

   * - C5
     - a62945e
     - CI from a clean clone, 12 passed, 0 failed, about 40 minutes beside sign-off run F3
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - F3
     - 21d7e89
     - whole sign-off; every check but the four constraint audits, whose verdicts were lost when the run ran out of memory; port buffers and the capture hold stage
     - +44.5 (func SS)
     - 0
     - +12.1 (capture FF)
     - 
     - DRC passed, 0 router markers
     - 122,470
     - :doc:`f3_signoff`

   * - F3a
     - 0142703
     - the four constraint audits of F3 again on F3's layout; stopped unfinished, no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`f3_signoff`

   * - F4
     - a4f70e6
     - sign-off of the layout, netlist and timing checks on the denser M8 and M9 grid; drop met, timing missed, reverted
     - -21.9 (func SS)
     - -52.7
     - +8.2 (capture FF)
     - 
     - DRC passed, 0 router markers
     - 123,176
     - :doc:`f3_signoff`

   * - F5
     - 5550b21
     - slack, electrical and parasitics on the denser grid with the port buffer and slew mends; all pass
     - +9.6 (func SS)
     - 0
     - +9.5
     - 
     - 
     - 122,791
     - :doc:`f3_signoff`

   * - F5b
     - 5550b21
     - power, IR, DRC, LVS, routing and the netlist checks of F5's layout; all pass, drop 1.32% and 1.06%
     - 
     - 
     - 
     - 
     - DRC passed
     - 
     - :doc:`f3_signoff`
   * - C6
     - c811fe2
     - CI from a clean clone with an empty HOME, 11 passed, 0 failed, 40 minutes; the early sign-off passed with F6's pending rows
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F6
     - 737f880
     - whole sign-off on main's layout (F5's), every check with a verdict: 26 pass; clocks and sdc fail on shift-mode port timing against the staggered groups; record has no recorded figures
     - +9.6
     - 0
     - +9.5
     - 0
     - DRC passed
     - 122,791
     - :doc:`f6_signoff`
   * - F7
     - 6135427
     - whole sign-off with --record, on the same layout, with the shift port registers listed as offsets: 24 pass; the four constraint audits ran past their 180-minute time-out (clocks, sdc, constrained and exceptions without a verdict); 15 figures recorded in runs/signoff.csv
     - +9.6
     - 0
     - +9.5
     - 0
     - DRC passed
     - 122,791
     - :doc:`f7_signoff`
   * - C7
     - dccc645
     - CI from a clean clone with an empty HOME, 11 passed, 0 failed, 40 minutes; the early sign-off passed with the offsets list included
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - T1
     - T1a to T1d (branch probe-shift-inputs, lost with its machine)
     - probe: shift inputs timed against the mean arrival, padded by the shift hold stage, judged by sign-off's slack check alone; with the resets as well, fclk_rst_n misses its func recovery bound by 0.78 ns at SS (T1c); with scan_in alone, all 66 slack items are met (T1d)
     - +9.5 (T1d)
     - 
     - +9.5
     - 
     - 
     - 
     - :doc:`t1_shift_inputs`
   * - F8
     - 80c91cb
     - whole sign-off with --record, alone, on the same layout rebuilt on a new machine (every figure equal to F5 to F7's), with the own checks (make signoff-checks, 378612c, all pass): 27 pass, clocks among them; SIGNOFF OPEN on sdc alone, its two pending shift port items; 19 figures recorded
     - +9.6
     - 0
     - +9.5
     - 0
     - DRC passed
     - 122,791
     - :doc:`f8_signoff`
   * - C8
     - 378612c
     - CI from a clean clone with an empty HOME, beside F8's constraint audits, 11 passed, 0 failed, 32 minutes (function sign-off 1,933 s, early sign-off 1,214 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F9
     - eb06258
     - whole sign-off with --record, alone, on the layout with the scan inputs and rclk_rst_n timed about the mean sclk arrival in shift (558 and 62 shift hold buffers, 122,974 cells), with the own checks (all pass): 27 pass; SIGNOFF OPEN on sdc alone, now fclk_rst_n and the outputs of 195 delay groups in shift
     - +9.4
     - 0
     - +11.3
     - 0
     - DRC passed
     - 122,974
     - :doc:`f9_signoff`
   * - C9
     - eb06258
     - CI from a clean clone with an empty HOME, beside the end of F9, 11 passed, 0 failed, 32 minutes (early sign-off 1,089 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - S3
     - 25f5662
     - synthesis of the frozen RTL with every module kept, in a scratch folder, for the cells by unit: 104,108 cells, 25,524 registers
     - 
     - 
     - 
     - 
     - 
     - 104,108
     - :doc:`s3_cells_by_unit`
   * - E1
     - 68158d8, 1d5b6ad
     - estimate of the peak shift current of one sclk edge in 50 ps bins, staggered against aligned: 59.6 against 184.5 mA on VDD at SS on F9's layout; 59.1 against 186.0 mA on the layout of 1d5b6ad
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`e1_peak_shift_current`
   * - C10
     - 6e3343c
     - CI from a clean clone with the new .ci/run (d30f379), on a loaded machine: 11 passed, 0 failed, 850 s (the old script on 25f5662: 1,771 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F10a
     - fc2968c
     - whole sign-off with --record beside a release run, two CI runs and the own checks: killed for lack of memory in its 20th minute, no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`f10_make_signoff`
   * - R0
     - 7cb9eac
     - release run, stopped in its 42nd minute once a one-corner timing found func setup near -55 ps at SS (capture hold buffers on bridge_wvalid); no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`f10_make_signoff`
   * - F10
     - 1d5b6ad
     - make signoff from a clean clone: layout rebuilt with the same DEF, netlist and SPEF as the working build; own checks all pass (fclk skew 68.9 ps at SS); its sign-off run stopped in its 12th minute for memory, R1 on the same layout in its place
     - 
     - 
     - 
     - 
     - 
     - 123,040
     - :doc:`f10_make_signoff`
   * - R1
     - 1d5b6ad
     - release run, stopped in its 50th minute after electrical failed on one pin (337.5 ps against 320 at SS, the scan_in[11] buffer's wire); slack 66 of 66 passed
     - 
     - 
     - 
     - 
     - 
     - 123,040
     - :doc:`r2_release`
   * - F11
     - 0faf02e
     - make final from a clean clone (5 minutes, same DEF, netlist and SPEF as the working build) and make signoff-checks, all twelve pass
     - 
     - 
     - 
     - 
     - 
     - 123,054
     - :doc:`f10_make_signoff`
   * - R2
     - 0faf02e
     - release run on F11's layout, -j 12, alone but for the own checks and D1: 27 pass; SIGNOFF FAIL on sdc (shift port windows read at the sclk pin edge), faults (one-stage synchronizer's build refused by the die-width check, mended in 3f0a62e) and record (excepted endpoints 25,886 against 25,862)
     - +7.0
     - 0
     - +9.3
     - 0
     - DRC passed
     - 123,054
     - :doc:`r2_release`
   * - T2
     - 0faf02e
     - probe in a scratch clone: shift ports timed at the sclk pin edge; the shift hold stage pads 1,387 buffers and meets shift hold, fclk_rst_n's func recovery bound misses by 3.54 ns at SS. T3, the same with the reset synchronizers on group 0: two scan inputs left 1.8 ns short of hold, a chain path 3.4 ns late in func
     - +3.0 (one corner)
     - 
     - 
     - 
     - 
     - 
     - :doc:`t2_shift_ports_at_pin`
   * - D1
     - 0faf02e
     - drc alone with seeds 1 to 6 on F11's layout: every draw passes; with R2's, 320 of the die's 459 windows (69.7%)
     - 
     - 
     - 
     - 
     - DRC passed
     - 
     - :doc:`d1_drc_coverage`
   * - C11
     - cffe173
     - CI from a clean clone with an empty HOME, alone: 11 passed, 0 failed, 10 min 36 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - T4
     - 54404ff
     - probe: 50 um bump array and scan_en timed in shift and capture on the old RTL; power, ir, slack and electrical: drop 2.29% and 2.15%, slack 66 of 66 with scan_en at 3.3 to 3.9 ns after the fall, scan_en without a port buffer
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`t4_bumps_and_scan_enable`
   * - F12
     - 36c6b4e
     - make final with the mended RTL, 50 um bumps and scan_en timed; die 262.656 by 164.160 um; own checks: floorplan chain tracer mended in 88c4cca, check-views misses by 0.25 ps
     - +3.1
     - 0
     - +6.5 at FF
     - 132 tracks
     - 0
     - 123,910
     - :doc:`r3_signoff`
   * - R3
     - 36c6b4e
     - whole sign-off with --record on F12's layout, -j 12: 22 pass, slack fails on one capture hold path (-0.066 ps at SS); ended by the session's stop after rtl, so the audits, goals, faults and record gave no verdict
     - +12.2
     - 0
     - -0.066 (capture, SS)
     - 
     - DRC passed
     - 123,910
     - :doc:`r3_signoff`
   * - C12
     - 88c4cca
     - CI from a clean clone with an empty HOME, beside R3: 11 passed, 0 failed, 33 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F13
     - 510dec3
     - make final with the port hold ECO stage (8baae30) on F12's build: 4 input-port register pins padded with one BUFx2 each; own checks pass but check-views (the same 0.25 ps miss, cause found)
     - +7.3 (OpenROAD, func SS)
     - 0
     - +11.5 at FF (port paths, capture)
     - 
     - 0
     - 123,914
     - :doc:`r4_signoff`
   * - R4
     - 510dec3
     - whole sign-off with --record on F13's layout, -j 12: SIGNOFF FAIL: 26 pass, slack passes (66 of 66), clocks fails on sclk port skew in shift (1.30 ns at SS against 0.5, 11,992 of 23,874 port registers, the SE pins that scan_en now reaches), sdc open on the pending shift port windows and scan_en's window; record written
     - +12.2
     - 0
     - +11.7 (capture, FF)
     - 
     - DRC passed
     - 123,914
     - :doc:`r4_signoff`
   * - D2
     - 510dec3
     - drc alone with seeds 1 to 12 on F13's layout: every draw passes; with R4's draw 371 of 459 windows (80.8%)
     - 
     - 
     - 
     - 
     - pass
     - 
     - :doc:`d2_drc_coverage`
   * - S4
     - 0816932
     - synthesis of the current RTL (F16's) with every module kept, in a scratch folder, for the cells by unit: 104,928 cells, 25,565 registers
     - 
     - 
     - 
     - 
     - 
     - 104,928
     - :doc:`s4_cells_by_unit`
   * - C13
     - 62d8b02
     - CI from a clean clone with an empty HOME: 11 passed, 0 failed, 23 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F14
     - 9d65c2b
     - make final from an empty build folder on a new machine: the W timer mend and the die two sites wider; routed to GDS, kept as the fall-back, not signed off
     - 
     - 
     - 
     - 
     - 
     - 123,118
     - :doc:`r5_signoff`
   * - F15
     - a6c3d06, 9f0b578
     - make final with the shift ports at the sclk pin edge, scan input delays at the port buffers and the reset synchronizers on group 0: sign-off's netlist reader refused the first (cell and net of one name), and the second left 9 delay cells over their slew and capacitance limits
     - 
     - 
     - 
     - 
     - 
     - 124,638
     - :doc:`r5_signoff`
   * - F16
     - 0816932
     - make final with the scan input delays at the chains' first registers: shift hold -355 and -649 ps before the shift hold stage, +104 and +119 ps after; own checks all pass (run record R5)
     - +19.2 (OpenROAD, func SS)
     - 0
     - +10.6 at FF (port paths, capture)
     - 
     - 0
     - 124,656
     - :doc:`r5_signoff`
   * - R5
     - 0816932 (inputs recorded at 5a46957)
     - whole sign-off with --record on F16's layout, -j 12: SIGNOFF PASS, 28 pass; clocks passes with no port skew item judged (25,565 registers listed as offsets); 109 minutes
     - +24.8
     - 0
     - +9.2 (capture, FF)
     - 
     - DRC passed
     - 124,656
     - :doc:`r5_signoff`
   * - E2
     - cd81c97
     - make shift-current on F16's layout, after scan_en's arcs were cut: 53.4 against 180.4 mA on VDD at SS, staggered against aligned
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r5_signoff`
   * - B2
     - 5a46957
     - signoff run --only bench,mutants -j 4: bench 17 of 17, mutants pass with survivors 22 and 97 (mutant 8 killed by wtimer_presented)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r5_signoff`
   * - C14
     - 0a409e0
     - CI from a clean clone with an empty HOME, beside R5's constraint audits: 11 passed, 0 failed, 10.3 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - D3
     - 0816932
     - drc alone with seeds 1 to 6 on F16's layout: every draw passes; with R5's draw 326 of 459 windows (71.0%)
     - 
     - 
     - 
     - 
     - pass
     - 
     - :doc:`d3_drc_coverage`
   * - C16
     - c77618d
     - CI from a clean clone with an empty HOME on a new machine, held to 5 cores beside F17 and R6: 11 passed, 0 failed, 45 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F17
     - c77618d
     - make final from a clean clone on a new machine, 31 minutes: the same cell count, slack and own check figures as F16; make signoff-checks, all pass
     - 
     - 
     - 
     - 
     - 
     - 124,656
     - :doc:`r6_signoff`
   * - R6
     - c77618d
     - make signoff THREADS=10 from the clean clone: SIGNOFF PASS, 28 pass, every figure equal to R5's; the constraint audits took 5 h 8 min (18,475 s)
     - +24.8
     - 0
     - +9.2 (capture, FF)
     - 
     - DRC passed
     - 124,656
     - :doc:`r6_signoff`

The cell area of P2 is 19,672 um2 at synthesis (S2), of which 4,265 um2 is
macros, on a die of 263.1 by 164.4 um.
